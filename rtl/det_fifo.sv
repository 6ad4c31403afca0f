module det_fifo (
  input  logic         clk_det,
  input  logic         rst_det,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic [4:0]   det_beamlet,
  input  logic [7:0]   det_start_x,
  input  logic [11:0]  det_start_y,
  input  logic         det_last,

  input  logic         core_hold,
  output logic         fifo_valid,
  input  logic         fifo_pop,
  output logic [153:0] fifo_beat,
  output logic         det_reset_event
);

  localparam int DEPTH = 8;

  // pointers and halt handshake, write side
  logic       core_rst_seen;
  logic       halt_req_seen;
  logic       write_run;
  logic       write_done;
  logic       write_clear;
  logic       push;
  logic       full;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;

  // pointers and halt handshake, read side
  logic       det_rst_seen;
  logic       det_rst_seen_last;
  logic       write_done_seen;
  logic       hold;
  logic       halt_req;
  logic       read_run;
  logic       read_cause;
  logic       read_clear;
  logic       pop;
  logic       empty;
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;

  logic [153:0] entry [DEPTH];

  // write side views of the core side
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_rst (
    .clk (clk_det),
    .rst (rst_det),
    .d   (rst_core),
    .q   (core_rst_seen)
  );

  sync_bit u_sync_halt_req (
    .clk (clk_det),
    .rst (rst_det),
    .d   (halt_req),
    .q   (halt_req_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_sync_read
    sync_bit u_sync (
      .clk (clk_det),
      .rst (rst_det | write_clear),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  // write side halt states
  // the pointer clears only while the read side requests a halt, so the read side never
  // samples it moving, and write_done tells the read side that this side has cleared
  assign write_clear = !write_run && halt_req_seen;

  always_ff @(posedge clk_det) begin
    if (rst_det) begin
      write_run <= 1'b0;
      write_done <= 1'b0;
    end else if (write_run) begin
      if (core_rst_seen || halt_req_seen) begin
        write_run <= 1'b0;
      end
    end else if (!write_done) begin
      if (halt_req_seen) begin
        write_done <= 1'b1;
      end
    end else if (!halt_req_seen && !core_rst_seen) begin
      write_done <= 1'b0;
      write_run <= 1'b1;
    end
  end

  // write pointer
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign det_ready = write_run && !rst_det && !core_rst_seen && !halt_req_seen && !full;
  assign push = det_valid && det_ready;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge clk_det) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // entries
  // the entries have no reset, so their gates leave rst_det out of the enable, because a write
  // during the reset would overwrite beats that the read side can still pop before it sees rst_det
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [153:0] beat;

    clk_gate u_gate (
      .clk         (clk_det),
      .enable      (push && write_bin[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {det_last, det_start_y, det_start_x, det_beamlet, det_data};
    end

    assign entry[i] = beat;
  end

  // read side views of the write side
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_det_rst (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rst_det),
    .q   (det_rst_seen)
  );

  sync_bit u_sync_write_done (
    .clk (clk_core),
    .rst (rst_core),
    .d   (write_done),
    .q   (write_done_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_sync_write
    sync_bit u_sync (
      .clk (clk_core),
      .rst (rst_core | read_clear),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hold <= 1'b1;
      det_rst_seen_last <= 1'b1;
    end else begin
      hold <= core_hold;
      det_rst_seen_last <= det_rst_seen;
    end
  end

  assign det_reset_event = det_rst_seen && !det_rst_seen_last;

  // read side halt states
  // halt_req stays high until the write side reports its clear, and stays low again until
  // write_done falls, so neither side can miss the other's edge
  assign read_cause = det_rst_seen || hold;
  assign read_clear = halt_req && write_done_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      halt_req <= 1'b1;
      read_run <= 1'b0;
    end else if (read_run) begin
      if (read_cause) begin
        read_run <= 1'b0;
        halt_req <= 1'b1;
      end
    end else if (halt_req) begin
      if (write_done_seen && !read_cause) begin
        halt_req <= 1'b0;
      end
    end else if (!write_done_seen) begin
      if (read_cause) begin
        halt_req <= 1'b1;
      end else begin
        read_run <= 1'b1;
      end
    end
  end

  // read pointer
  assign empty = read_gray == write_gray_seen;
  assign fifo_valid = read_run && !read_cause && !empty;
  assign pop = fifo_pop && fifo_valid;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign fifo_beat = entry[read_bin[2:0]];

endmodule
