// Delay line that aligns the dilated mask with the tile's forward wavefront.

`include "sss_params.vh"

module sss_tile_skew_buffer (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       lane_advance,
  input  wire [1:0] tile_index,
  input  wire [1:0] dilated_mask,
  output reg  [1:0] skewed_mask
);

  localparam DEPTH = 3 * `SSS_WAVEFRONT_STEPS;

  reg [1:0] stage [0:DEPTH-1];

  wire step_clk;

  integer index;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // SHIFT
  always @(posedge step_clk) begin
    stage[0] <= dilated_mask;
    for (index = 1; index < DEPTH; index = index + 1)
      stage[index] <= stage[index-1];
  end

  // TAP BY TILE
  always @(*)
    case (tile_index)
      2'd0:    skewed_mask = dilated_mask;
      2'd1:    skewed_mask = stage[`SSS_WAVEFRONT_STEPS - 1];
      2'd2:    skewed_mask = stage[2 * `SSS_WAVEFRONT_STEPS - 1];
      default: skewed_mask = stage[3 * `SSS_WAVEFRONT_STEPS - 1];
    endcase

endmodule
