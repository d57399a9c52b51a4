// Testbench stand-in for the mask front end: plays the dilated mask from the testbench's map.

`include "sss_params.vh"

module sss_tile_mask (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire [12:0] step_index,
  input  wire [63:0] lane_data,
  input  wire [1:0]  west_in_mask,
  input  wire [1:0]  east_in_mask,
  input  wire [15:0] slope_threshold,
  input  wire [15:0] roughness_threshold,
  output reg  [1:0]  hazard_pair,
  output reg  [1:0]  dilated_mask
);

  integer beat;
  integer column;
  reg [127:0] row_bits;

  // Outside its schedule the stream carries random values.
  always @(posedge clk)
    if (lane_advance) begin
      beat = step_index + 1 - `SSS_DILATE_STEP;
      hazard_pair <= $random;
      if (beat >= 0 && beat < `SSS_MAP_BEATS) begin
        row_bits = tb_tile.mask_rows[tb_tile.map_index * 128 + beat / 16];
        column = 32 * sss_tile.tile_index + 2 * (beat % 16);
        dilated_mask <= {row_bits[column + 1], row_bits[column]};
      end else begin
        dilated_mask <= $random;
      end
    end

endmodule
