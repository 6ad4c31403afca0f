module bia_slice_one_lane (
  input  logic         clk_core,
  input  logic         clk_det,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_det_n,
  input  logic         rst_ring_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic [4:0]   det_beamlet,
  input  logic [7:0]   det_start_x,
  input  logic [11:0]  det_start_y,
  input  logic         det_last,

  output logic         fs_valid,
  input  logic         fs_ready,
  output logic [127:0] fs_data,
  output logic [15:0]  fs_row,
  output logic [1:0]   fs_column,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  bia_slice #(
    .LANES     (1),
    .LOW_POWER (1)
  ) u_slice (
    .clk_core       (clk_core),
    .clk_det        (clk_det),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_det_n      (rst_det_n),
    .rst_ring_n     (rst_ring_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_beamlet    (det_beamlet),
    .det_start_x    (det_start_x),
    .det_start_y    (det_start_y),
    .det_last       (det_last),
    .fs_valid       (fs_valid),
    .fs_ready       (fs_ready),
    .fs_data        (fs_data),
    .fs_row         (fs_row),
    .fs_column      (fs_column),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
