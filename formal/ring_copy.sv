// the ring node and its mutant with shared inputs, the ring reset through its synchronizer as in the slice
module ring_copy #(
  parameter int COPY     = 1,
  parameter int CLOCKS   = 1,
  parameter bit PROTOCOL = 1,
  parameter bit WINDOW   = 0
) (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        rst_ring_n,
  input  logic        rst_core,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        ring_clock;
  logic        rst_ring;
  logic        design_out_valid;
  logic [7:0]  design_out_data;
  logic        design_acc_valid;
  logic        design_acc_we;
  logic [15:0] design_acc_addr;
  logic [31:0] design_acc_wdata;
  logic        mutant_out_valid;
  logic [7:0]  mutant_out_data;
  logic        mutant_acc_valid;
  logic        mutant_acc_we;
  logic [15:0] mutant_acc_addr;
  logic [31:0] mutant_acc_wdata;

  // in mode shift both sides run on one clock
  assign ring_clock = CLOCKS == 1 ? clk_core : clk_ring;

  reset_sync u_rst_ring (
    .clk   (ring_clock),
    .rst_n (rst_ring_n),
    .rst   (rst_ring)
  );

  ring_node u_design (
    .clk_ring       (ring_clock),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (design_out_valid),
    .ring_out_data  (design_out_data),
    .acc_valid      (design_acc_valid),
    .acc_we         (design_acc_we),
    .acc_addr       (design_acc_addr),
    .acc_wdata      (design_acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  ring_node_mutant #(.COPY(COPY)) u_mutant (
    .clk_ring       (ring_clock),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mutant_out_valid),
    .ring_out_data  (mutant_out_data),
    .acc_valid      (mutant_acc_valid),
    .acc_we         (mutant_acc_we),
    .acc_addr       (mutant_acc_addr),
    .acc_wdata      (mutant_acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  // resets_first: both sides reset first, each for two edges of its clock. The reset synchronizers of the
  // slice give that, and it clears the synchronizers between the two sides.
  logic [1:0] ring_reset_edges = 2'd0;
  logic [1:0] core_reset_edges = 2'd0;
  logic       started;

  always_ff @(posedge ring_clock) begin
    if (rst_ring && ring_reset_edges != 2'd2) begin
      ring_reset_edges <= ring_reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core && core_reset_edges != 2'd2) begin
      core_reset_edges <= core_reset_edges + 2'd1;
    end
  end

  assign started = ring_reset_edges == 2'd2 && core_reset_edges == 2'd2;

  always_comb begin
    if (!started) begin
      assume (!rst_ring_n && rst_core);
    end
  end

  // same_power_up: both copies power up alike. The registers hold their values until the first edge of
  // their clock.
  logic ring_power_up = 1'b1;
  logic core_power_up = 1'b1;
  logic all_equal;
  logic rest_equal;

  always_ff @(posedge ring_clock) begin
    ring_power_up <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    core_power_up <= 1'b0;
  end

  ring_registers u_registers (
    .all_equal  (all_equal),
    .rest_equal (rest_equal)
  );

  always_comb begin
    if (ring_power_up && core_power_up) begin
      assume (all_equal);
    end
  end

  // clock modes. In mode shift both sides run on clk_scan, so CLOCKS 1 gives both clk_core. ring_func: in mode
  // func the ring runs at 20 ns and the core at 1 ns or less, so a ring cycle holds 20 core edges, of which
  // CLOCKS 2 asks for 4. ring_count counts ring edges, core_seen takes it at each core edge, and core_run
  // counts the core edges since the core saw a ring edge. CLOCKS 0 leaves both clocks free.
  logic [1:0] ring_count = 2'd0;
  logic [1:0] core_seen = 2'd0;
  logic [2:0] core_run = 3'd0;

  always_ff @(posedge ring_clock) begin
    ring_count <= ring_count + 2'd1;
  end

  always_ff @(posedge clk_core) begin
    core_seen <= ring_count;
    if (ring_count != core_seen) begin
      core_run <= 3'd1;
    end else if (core_run != 3'd7) begin
      core_run <= core_run + 3'd1;
    end
  end

  if (CLOCKS == 2) begin : g_func
    always_comb begin
      assume (2'(ring_count - core_seen) <= 2'd1);
      if (ring_count != core_seen) begin
        assume (core_run >= 3'd4);
      end
    end
  end

  // reads: cfg_regs takes acc_we and acc_addr in the cycle of acc_valid. It takes acc_wdata two cycles before
  // acc_done, in the cycle of exec for a register and in the cycle of the table's write for a table word,
  // whose acknowledge comes in the next cycle and acc_done in the one after.
  // access_time: acc_done comes at the earliest with the third core edge after the start, and at the latest
  // with the eighth, since a lane's grid fetch holds the table for at most four consecutive cycles. age counts
  // the core edges after the start, and rst_core ends the access, since it clears cfg_regs as well.
  // table_after_reset: for 128 cycles after rst_core the banks clear and the FIFO holds every beat, so no lane
  // fetches, and an access that starts within 15 core edges of the reset ends with the fourth.
  logic [3:0] since_core_reset = 4'd0;
  logic [3:0] age = 4'd0;
  logic       short_access = 1'b0;
  logic [3:0] done_end;
  logic [3:0] read_end;
  logic       read_window;
  logic [1:0] wdata_differ = 2'd0;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      since_core_reset <= 4'd0;
    end else if (since_core_reset != 4'd15) begin
      since_core_reset <= since_core_reset + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    wdata_differ <= {wdata_differ[0], mutant_acc_wdata != design_acc_wdata};
    if (rst_core) begin
      age <= 4'd0;
    end else if (design_acc_valid) begin
      age          <= 4'd1;
      short_access <= PROTOCOL && since_core_reset != 4'd15;
    end else if (age != 4'd0 && age != 4'd15 && !acc_done) begin
      age <= age + 4'd1;
    end else begin
      age <= 4'd0;
    end
  end

  assign done_end = short_access ? 4'd4 : 4'd8;

  // read window: with WINDOW set, acc_we, acc_addr and acc_wdata are also compared in every cycle from
  // acc_valid to the sixth core edge (the second in the short window), which holds each cycle that cfg_regs
  // reads. pdr proves mode func with this stronger check in 6 to 9 minutes, and in 42 without it.
  assign read_end = short_access ? 4'd2 : 4'd6;
  assign read_window = design_acc_valid || (age != 4'd0 && age <= read_end);

  if (PROTOCOL) begin : g_access_time
    always_comb begin
      if (acc_done) begin
        assume (age >= 4'd3 && age <= done_end);
      end
      if (age == done_end) begin
        assume (acc_done);
      end
    end
  end

  // the copy of the write data is the only register that the mutant changes
  logic same;

  always_comb begin
    same = rest_equal && mutant_out_valid == design_out_valid && mutant_out_data == design_out_data
        && mutant_acc_valid == design_acc_valid;
    if (design_acc_valid && (mutant_acc_we != design_acc_we || mutant_acc_addr != design_acc_addr)) begin
      same = 1'b0;
    end
    if (acc_done && age != 4'd0 && wdata_differ[1]) begin
      same = 1'b0;
    end
    if (WINDOW && read_window && (mutant_acc_we != design_acc_we || mutant_acc_addr != design_acc_addr
        || mutant_acc_wdata != design_acc_wdata)) begin
      same = 1'b0;
    end
    if (started) begin
      assert (same);
    end
  end

endmodule
