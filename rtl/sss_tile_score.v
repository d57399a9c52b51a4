// Cell scores from the backward distances, the safety table and the fuel cost.

module sss_tile_score (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane_advance,
  input  wire         lane_first,
  input  wire [1:0]   tile_index,
  input  wire [6:0]   aim_row,
  input  wire [6:0]   aim_col,
  input  wire [7:0]   fuel_coef,
  input  wire [127:0] safety_table,
  input  wire [10:0]  lead_position,   // {row, pair} four steps before its compute
  input  wire         score_stage,     // distances of the scored pair are in distance_pair
  input  wire [15:0]  distance_pair,   // {odd, even} d
  output reg          score_valid,
  output reg  [6:0]   score_row,
  output reg  [3:0]   score_pair,
  output reg  [7:0]   score_low,
  output reg  [7:0]   score_high
);

  reg  [6:0]  row_offset;
  reg  [6:0]  even_offset;
  reg  [6:0]  odd_offset;
  reg  [13:0] row_square;
  reg  [13:0] even_square;
  reg  [13:0] odd_square;
  reg  [14:0] even_divert;
  reg  [14:0] odd_divert;
  reg  [7:0]  even_product_low;     // bits 15:8 of the low product
  reg  [14:0] even_product_high;
  reg  [7:0]  odd_product_low;
  reg  [14:0] odd_product_high;
  reg  [14:0] even_fuel;
  reg  [14:0] odd_fuel;

  wire step_clk;
  wire index_clk;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  sss_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (lane_advance & (score_stage | lane_first)),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  // OFFSETS FROM THE AIM POINT
  wire [6:0] row        = lead_position[10:4];
  wire [6:0] even_col   = {tile_index, lead_position[3:0], 1'b0};
  wire [6:0] odd_col    = {tile_index, lead_position[3:0], 1'b1};

  always @(posedge step_clk) begin
    row_offset  <= (row >= aim_row) ? row - aim_row : aim_row - row;
    even_offset <= (even_col >= aim_col) ? even_col - aim_col : aim_col - even_col;
    odd_offset  <= (odd_col >= aim_col) ? odd_col - aim_col : aim_col - odd_col;
  end

  // SQUARES
  always @(posedge step_clk) begin
    row_square  <= row_offset * row_offset;
    even_square <= even_offset * even_offset;
    odd_square  <= odd_offset * odd_offset;
  end

  always @(posedge step_clk) begin
    even_divert <= row_square + even_square;
    odd_divert  <= row_square + odd_square;
  end

  // FUEL COST
  // (fuel_coef * q) >> 8 is split at bit 8 of q into two short products,
  // and the low bits of the low product never reach the result.
  wire [15:0] even_low_full = fuel_coef * even_divert[7:0];
  wire [15:0] odd_low_full  = fuel_coef * odd_divert[7:0];

  always @(posedge step_clk) begin
    even_product_low  <= even_low_full[15:8];
    even_product_high <= fuel_coef * even_divert[14:8];
    odd_product_low   <= odd_low_full[15:8];
    odd_product_high  <= fuel_coef * odd_divert[14:8];
  end

  always @(posedge step_clk) begin
    even_fuel <= even_product_high + {7'd0, even_product_low};
    odd_fuel  <= odd_product_high + {7'd0, odd_product_low};
  end

  // SCORE
  wire [7:0] even_safety = safety_table[{distance_pair[7:4], 3'd0} +: 8];
  wire [7:0] odd_safety  = safety_table[{distance_pair[15:12], 3'd0} +: 8];

  wire even_zero = (distance_pair[7:0] == 8'd0) || (even_fuel >= {7'd0, even_safety});
  wire odd_zero  = (distance_pair[15:8] == 8'd0) || (odd_fuel >= {7'd0, odd_safety});

  always @(posedge step_clk) begin
    score_low  <= even_zero ? 8'd0 : even_safety - even_fuel[7:0];
    score_high <= odd_zero ? 8'd0 : odd_safety - odd_fuel[7:0];
  end

  // SCORE INDEX
  // The index counts down from 0 and wraps to {127, 15} on the first score.
  always @(posedge index_clk or negedge rst_n)
    if (!rst_n)
      {score_row, score_pair} <= 11'd0;
    else if (lane_first)
      {score_row, score_pair} <= 11'd0;
    else
      {score_row, score_pair} <= {score_row, score_pair} - 11'd1;

  // Loaded on every cycle, so it drops in cycles without a step.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      score_valid <= 1'b0;
    else
      score_valid <= lane_advance && score_stage && !lane_first;

endmodule
