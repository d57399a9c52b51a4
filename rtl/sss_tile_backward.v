// Backward chamfer pass, east to west and bottom to top.

module sss_tile_backward (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire        lane_first,
  input  wire        start,
  input  wire [63:0] read_data,
  input  wire [7:0]  west_distance,
  input  wire [7:0]  east_distance,
  input  wire [15:0] store_west,       // row store position 13
  input  wire [15:0] store_middle,     // row store position 14
  input  wire [15:0] store_east,       // row store position 15
  output reg  [10:0] lead_position,    // {row, pair} four steps ahead of its compute
  output reg         compute_valid,
  output reg         score_valid,      // scores of the previous compute are loaded now
  output wire [7:0]  even_distance,
  output wire [7:0]  odd_distance,
  output wire        read_request,
  output wire [8:0]  read_address
);

  reg         lead_valid;
  reg         fetch_valid;
  reg  [3:0]  fetch_pair;
  reg         fetch_row_last;
  reg         select_valid;
  reg  [3:0]  select_pair;
  reg         select_row_last;
  reg         precompute_valid;
  reg         precompute_pair_first;
  reg         precompute_pair_last;
  reg         precompute_pair_capture;
  reg         precompute_row_last;
  reg         compute_pair_last;
  reg         compute_pair_capture;
  reg  [15:0] forward_pair;            // f of the pair in precompute
  reg  [15:0] forward_hold;            // f of the word's lowest pair
  reg  [7:0]  odd_bound;
  reg  [7:0]  even_bound;
  reg  [7:0]  carry;
  reg  [7:0]  east_previous;           // d(r+1, 32t+32)
  reg  [7:0]  west_captured;           // d(r+1, 32t-1)

  wire step_clk;
  wire hold_clk;
  wire west_clk;
  wire east_clk;

  // STEP CLOCKS
  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  sss_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (lane_advance & (select_pair[1:0] == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  sss_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (lane_advance & compute_valid & compute_pair_capture),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sss_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (lane_advance & compute_valid & compute_pair_last),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // SEQUENCE
  // Pairs run from {127, 15} down to {0, 0}. The lead stage feeds the fuel
  // pipeline and asks the SRAM for the next pair's word.
  always @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      lead_position    <= 11'd0;
      lead_valid       <= 1'b0;
      fetch_valid      <= 1'b0;
      select_valid     <= 1'b0;
      precompute_valid <= 1'b0;
      compute_valid    <= 1'b0;
      score_valid      <= 1'b0;
    end else begin
      lead_position    <= start ? 11'h7FF : lead_position - 11'd1;
      lead_valid       <= !lane_first && (start || (lead_valid && (lead_position != 11'd0)));
      fetch_valid      <= !lane_first && lead_valid;
      select_valid     <= !lane_first && fetch_valid;
      precompute_valid <= !lane_first && select_valid;
      compute_valid    <= !lane_first && precompute_valid;
      score_valid      <= !lane_first && compute_valid;
    end

  always @(posedge step_clk) begin
    fetch_pair           <= lead_position[3:0];
    fetch_row_last       <= lead_position[10:4] == 7'd127;
    select_pair          <= fetch_pair;
    select_row_last      <= fetch_row_last;
    precompute_pair_first   <= select_pair == 4'd0;
    precompute_pair_last    <= select_pair == 4'd15;
    precompute_pair_capture <= select_pair == 4'd11;
    precompute_row_last     <= select_row_last;
    compute_pair_last       <= precompute_pair_last;
    compute_pair_capture    <= precompute_pair_capture;
  end

  // SRAM READ
  // The word of the next pair in order is read when that pair ends a word.
  // Row 127 is never read, because its f is still in the row store.
  assign read_address = lead_position[10:2] - 9'd1;
  assign read_request = lead_valid && (lead_position[1:0] == 2'd0) && (read_address[8:2] != 7'd127);

  // FORWARD DISTANCE SELECT
  // The wrapper's read register is only certain for three steps of a word,
  // so the lowest pair is held here for the fourth.
  always @(posedge hold_clk)
    forward_hold <= read_data[15:0];

  always @(posedge step_clk)
    case (select_pair[1:0])
      2'd3:    forward_pair <= read_data[63:48];
      2'd2:    forward_pair <= read_data[47:32];
      2'd1:    forward_pair <= read_data[31:16];
      default: forward_pair <= forward_hold;
    endcase

  // SELF AND NEXT ROW TERMS
  // In row 127 the row store still holds f(127, .) from the forward pass.
  wire [15:0] own_turn = precompute_pair_last ? store_east : store_middle;
  wire [15:0] own_pair = precompute_row_last ? own_turn : forward_pair;

  wire [7:0]  below_west = precompute_row_last ? 8'd0 : (precompute_pair_first ? west_captured : store_west[15:8]);
  wire [7:0]  below_even = precompute_row_last ? 8'd0 : store_middle[7:0];
  wire [7:0]  below_odd  = precompute_row_last ? 8'd0 : store_middle[15:8];
  wire [7:0]  below_east = precompute_row_last ? 8'd0 : (precompute_pair_last ? east_previous : store_east[7:0]);

  wire [8:0]  odd_term_east   = {1'b0, below_east} + 9'd4;
  wire [8:0]  odd_term_below  = {1'b0, below_odd} + 9'd3;
  wire [8:0]  odd_term_west   = {1'b0, below_even} + 9'd4;
  wire [8:0]  even_term_east  = {1'b0, below_odd} + 9'd4;
  wire [8:0]  even_term_below = {1'b0, below_even} + 9'd3;
  wire [8:0]  even_term_west  = {1'b0, below_west} + 9'd4;

  // A tree of two minimums on each side keeps this stage short.
  wire [8:0]  odd_diagonal   = (odd_term_east < odd_term_west) ? odd_term_east : odd_term_west;
  wire [8:0]  odd_straight   = (odd_term_below < {1'b0, own_pair[15:8]}) ? odd_term_below : {1'b0, own_pair[15:8]};
  wire [8:0]  even_diagonal  = (even_term_east < even_term_west) ? even_term_east : even_term_west;
  wire [8:0]  even_straight  = (even_term_below < {1'b0, own_pair[7:0]}) ? even_term_below : {1'b0, own_pair[7:0]};

  // The own f bounds the result, so no saturation is needed.
  always @(posedge step_clk) begin
    odd_bound  <= (odd_diagonal < odd_straight) ? odd_diagonal[7:0] : odd_straight[7:0];
    even_bound <= (even_diagonal < even_straight) ? even_diagonal[7:0] : even_straight[7:0];
  end

  // ROW LOOP
  wire [8:0] odd_from_east = {1'b0, carry} + 9'd3;
  assign odd_distance = (odd_from_east < {1'b0, odd_bound}) ? odd_from_east[7:0] : odd_bound;

  wire [8:0] even_from_odd = {1'b0, odd_distance} + 9'd3;
  assign even_distance = (even_from_odd < {1'b0, even_bound}) ? even_from_odd[7:0] : even_bound;

  always @(posedge step_clk)
    carry <= (precompute_valid && precompute_pair_last) ? east_distance : even_distance;

  // HALO CAPTURE
  always @(posedge east_clk)
    east_previous <= carry;

  always @(posedge west_clk)
    west_captured <= west_distance;

endmodule
