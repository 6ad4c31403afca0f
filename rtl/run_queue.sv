module run_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [11:0] push_line,
  input  logic [2:0]  push_scan,
  input  logic        issue,
  input  logic        land,
  output logic        head_valid,
  output logic [11:0] head_line,
  output logic [2:0]  head_scan,
  output logic        next_valid,
  output logic [2:0]  next_scan
);

  localparam int BITS = $clog2(DEPTH);

  logic [11:0]   entry_line [DEPTH];
  logic [2:0]    entry_scan [DEPTH];
  logic [BITS:0] write_pointer;
  logic [BITS:0] issue_pointer;
  logic [BITS:0] read_pointer;

  // pointers
  // an entry is written at the pop of its beat, passed at the first pixel and freed when the last footprint lands
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (land) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    clk_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer[BITS-1:0] == index)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [11:0] stored_line;
    logic [2:0]  stored_scan;

    always_ff @(posedge entry_clock) begin
      stored_line <= push_line;
      stored_scan <= push_scan;
    end

    assign entry_line[index] = stored_line;
    assign entry_scan[index] = stored_scan;
  end

  assign head_valid = read_pointer != write_pointer;
  assign head_line  = entry_line[read_pointer[BITS-1:0]];
  assign head_scan  = entry_scan[read_pointer[BITS-1:0]];
  assign next_valid = issue_pointer != write_pointer;
  assign next_scan  = entry_scan[issue_pointer[BITS-1:0]];

  // a push into a full queue would lose a run that is still in flight
  always_ff @(posedge clk) begin
    if (!rst && push && !land) begin
      assert (write_pointer != {~read_pointer[BITS], read_pointer[BITS-1:0]})
        else $error("run_queue overflow");
    end
  end

endmodule
