module fifo_clear (
  input  logic         clk_det,
  input  logic         rst_det,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         det_valid,
  input  logic [127:0] det_data,
  input  logic [4:0]   det_beamlet,
  input  logic [7:0]   det_start_x,
  input  logic [11:0]  det_start_y,
  input  logic         det_last,
  input  logic         core_hold,
  input  logic         fifo_pop
);

  logic         det_ready;
  logic         fifo_valid;
  logic [153:0] fifo_beat;
  logic         det_reset_event;
  logic         mutant_det_ready;
  logic         mutant_fifo_valid;
  logic [153:0] mutant_fifo_beat;
  logic         mutant_det_reset_event;

  det_fifo u_design (
    .clk_det         (clk_det),
    .rst_det         (rst_det),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .det_beamlet     (det_beamlet),
    .det_start_x     (det_start_x),
    .det_start_y     (det_start_y),
    .det_last        (det_last),
    .core_hold       (core_hold),
    .fifo_valid      (fifo_valid),
    .fifo_pop        (fifo_pop),
    .fifo_beat       (fifo_beat),
    .det_reset_event (det_reset_event)
  );

  det_fifo_mutant u_mutant (
    .clk_det         (clk_det),
    .rst_det         (rst_det),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_ready       (mutant_det_ready),
    .det_data        (det_data),
    .det_beamlet     (det_beamlet),
    .det_start_x     (det_start_x),
    .det_start_y     (det_start_y),
    .det_last        (det_last),
    .core_hold       (core_hold),
    .fifo_valid      (mutant_fifo_valid),
    .fifo_pop        (fifo_pop),
    .fifo_beat       (mutant_fifo_beat),
    .det_reset_event (mutant_det_reset_event)
  );

  // the unpacker reads the beat only when it pops, and it pops only a valid beat. The write sides take the
  // same beats while det_ready agrees, so equal read pointers give equal beats, and the entries stay out
  // of the proof.
  always_comb begin
    assert (mutant_det_ready == det_ready);
    assert (mutant_fifo_valid == fifo_valid);
    assert (mutant_det_reset_event == det_reset_event);
    assert (!fifo_valid || u_mutant.read_bin == u_design.read_bin);
  end

  // the mutant's read pointer leaves the design's
  always_comb begin
    cover (u_mutant.read_gray != u_design.read_gray);
  end

endmodule
