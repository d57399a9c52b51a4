// Per-map configuration registers of one tile.

module sss_tile_config (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         lane_config_valid,
  input  wire [1:0]   lane_config_index,
  input  wire [63:0]  lane_data,
  output reg  [15:0]  slope_threshold,
  output reg  [15:0]  roughness_threshold,
  output reg  [6:0]   aim_row,
  output reg  [6:0]   aim_col,
  output reg  [7:0]   fuel_coef,
  output wire [127:0] safety_table     // safety[i] in bits 8i+7:8i
);

  reg [63:0] safety_low;
  reg [63:0] safety_high;

  wire word0_clk;
  wire word1_clk;
  wire word2_clk;

  // WORD ENABLES
  sss_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (lane_config_valid & (lane_config_index == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  sss_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (lane_config_valid & (lane_config_index == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  sss_clock_gate u_word2_gate (
    .clk         (clk),
    .enable      (lane_config_valid & (lane_config_index == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  // THRESHOLDS AND AIM POINT
  always @(posedge word0_clk) begin
    slope_threshold     <= lane_data[15:0];
    roughness_threshold <= lane_data[31:16];
    aim_row             <= lane_data[38:32];
    aim_col             <= lane_data[46:40];
    fuel_coef           <= lane_data[55:48];
  end

  // SAFETY TABLE
  always @(posedge word1_clk)
    safety_low <= lane_data;

  always @(posedge word2_clk)
    safety_high <= lane_data;

  assign safety_table = {safety_high, safety_low};

endmodule
