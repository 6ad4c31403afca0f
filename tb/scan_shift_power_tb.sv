`timescale 1ns/1ps

module scan_shift_power_tb;

  logic clk_core = 1'b0;
  logic clk_det = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_det_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic det_valid = 1'b0;
  wire det_ready;
  logic [127:0] det_data = '0;
  logic [4:0] det_beamlet = '0;
  logic [7:0] det_start_x = '0;
  logic [11:0] det_start_y = '0;
  logic det_last = 1'b0;
  wire fs_valid;
  logic fs_ready = 1'b0;
  wire [127:0] fs_data;
  wire [15:0] fs_row;
  wire [1:0] fs_column;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bia_slice_one_lane dut (.*);

  localparam int CHAINS = 16;

  // shift at 100 MHz: the window opens once the longest chain (678 flops) is full and lasts four of its lengths
  real scan_half = 5.0;
  int fill_cycles = 700;
  int window_cycles = 2712;
  int seed = 1;
  string chains_file = "";

  // each chain's length and its parity, length * 2 + inversions % 2, one hex word a chain
  logic [31:0] chain_words [CHAINS];
  logic [15:0] stream [];
  int errors = 0;
  int checked = 0;
  int toggles = 0;

  always #(scan_half) clk_scan = ~clk_scan;

  // scan_in changes and scan_out is read on the falling edge, away from the shift edge. After falling edge
  // n a chain of length L shows the bit that scan_in held before falling edge n + 1 - L.
  initial begin
    int total;
    logic [15:0] expected;
    logic [15:0] last_out;
    void'($value$plusargs("fill_cycles=%d", fill_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chains=%s", chains_file));
    if (chains_file != "") begin
      $readmemh(chains_file, chain_words);
      foreach (chain_words[chain]) begin
        if ($isunknown(chain_words[chain]) || chain_words[chain][31:1] > fill_cycles) begin
          $error("chain %0d: no length in %s, or longer than the %0d cycles of fill", chain, chains_file, fill_cycles);
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
    total = fill_cycles + window_cycles;
    fork
      begin
        #(2.0 * scan_half * (total + 100));
        $error("watchdog: the shift did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // the functional clocks stay low and the resets released, as the tester holds them while it shifts
    void'($urandom(seed));
    stream = new[total + 1];
    foreach (stream[cycle]) stream[cycle] = $urandom();
    scan_in = stream[0];
    last_out = 'x;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk_scan);
      if (cycle == fill_cycles - 1) $display("FIGURE shift_start_ns %.1f", $realtime);
      if (cycle >= fill_cycles) toggles += $countones(scan_out ^ last_out);
      last_out = scan_out;
      if (chains_file != "" && cycle >= fill_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          expected[chain] = stream[cycle + 1 - chain_words[chain][31:1]][chain] ^ chain_words[chain][0];
        end
        checked++;
        if (scan_out !== expected) begin
          errors++;
          if (errors <= 5) $error("scan_out %b after falling edge %0d, expected %b", scan_out, cycle, expected);
        end
      end
      scan_in = stream[cycle + 1];
    end

    $display("FIGURE shift_end_ns %.1f", $realtime);
    $display("FIGURE shift_cycles %0d", window_cycles);
    $display("FIGURE scan_out_toggles %0d", toggles);
    if (chains_file != "") $display("scan_out checked on %0d falling edges, %0d wrong", checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
