// Forward chamfer pass, west to east and top to bottom.

module sss_tile_forward (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire        lane_first,
  input  wire        start,
  input  wire [1:0]  mask,             // M of the pair being precomputed
  input  wire [7:0]  west_distance,
  input  wire [7:0]  east_distance,
  input  wire [15:0] store_low,        // row store position 0
  input  wire [15:0] store_middle,     // row store position 1
  input  wire [15:0] store_high,       // row store position 2
  output reg         compute_valid,
  output wire [7:0]  even_distance,
  output wire [7:0]  odd_distance,
  output wire        write_request,
  output wire [8:0]  write_address,
  output reg  [63:0] write_data
);

  reg  [10:0] pair_count;              // pair in precompute, then one step more
  reg         precompute_valid;
  reg  [7:0]  even_bound;
  reg  [7:0]  odd_bound;
  reg  [7:0]  carry;
  reg  [7:0]  west_previous;           // f(r-1, 32t-1)
  reg  [7:0]  east_captured;           // f(r-1, 32t+32)

  wire step_clk;
  wire west_clk;
  wire east_clk;

  // STEP CLOCKS
  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  sss_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (lane_advance & compute_valid & (pair_count[3:0] == 4'd1)),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sss_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (lane_advance & compute_valid & (pair_count[3:0] == 4'd5)),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // SEQUENCE
  // pair_count keeps counting after the last pair, so in the compute step it
  // is always one ahead of the pair being computed.
  always @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      pair_count       <= 11'd0;
      precompute_valid <= 1'b0;
      compute_valid    <= 1'b0;
    end else begin
      pair_count       <= start ? 11'd0 : pair_count + 11'd1;
      precompute_valid <= !lane_first && (start || (precompute_valid && (pair_count != 11'h7FF)));
      compute_valid    <= !lane_first && precompute_valid;
    end

  // PREVIOUS ROW TERMS
  wire       row_first  = pair_count[10:4] == 7'd0;
  wire       pair_first = pair_count[3:0] == 4'd0;
  wire       pair_last  = pair_count[3:0] == 4'd15;

  wire [7:0] above_west = row_first ? 8'd0 : (pair_first ? west_previous : store_low[15:8]);
  wire [7:0] above_even = row_first ? 8'd0 : store_middle[7:0];
  wire [7:0] above_odd  = row_first ? 8'd0 : store_middle[15:8];
  wire [7:0] above_east = row_first ? 8'd0 : (pair_last ? east_captured : store_high[7:0]);

  wire [8:0] even_term_west  = {1'b0, above_west} + 9'd4;
  wire [8:0] even_term_above = {1'b0, above_even} + 9'd3;
  wire [8:0] even_term_east  = {1'b0, above_odd} + 9'd4;
  wire [8:0] odd_term_west   = {1'b0, above_even} + 9'd4;
  wire [8:0] odd_term_above  = {1'b0, above_odd} + 9'd3;
  wire [8:0] odd_term_east   = {1'b0, above_east} + 9'd4;

  wire [8:0] even_diagonal = (even_term_west < even_term_east) ? even_term_west : even_term_east;
  wire [8:0] even_least    = (even_term_above < even_diagonal) ? even_term_above : even_diagonal;
  wire [8:0] odd_diagonal  = (odd_term_west < odd_term_east) ? odd_term_west : odd_term_east;
  wire [8:0] odd_least     = (odd_term_above < odd_diagonal) ? odd_term_above : odd_diagonal;

  // A masked cell gets bound 0, which forces its distance to 0 in the loop.
  always @(posedge step_clk) begin
    even_bound <= mask[0] ? 8'd0 : (even_least[8] ? 8'hFF : even_least[7:0]);
    odd_bound  <= mask[1] ? 8'd0 : (odd_least[8] ? 8'hFF : odd_least[7:0]);
  end

  // ROW LOOP
  // The bounds never exceed 255, so the minimum also saturates.
  wire [8:0] even_from_west = {1'b0, carry} + 9'd3;
  assign even_distance = (even_from_west < {1'b0, even_bound}) ? even_from_west[7:0] : even_bound;

  wire [8:0] odd_from_even = {1'b0, even_distance} + 9'd3;
  assign odd_distance = (odd_from_even < {1'b0, odd_bound}) ? odd_from_even[7:0] : odd_bound;

  // West input enters the loop from this register at the start of each row.
  always @(posedge step_clk)
    carry <= (precompute_valid && pair_first) ? west_distance : odd_distance;

  // HALO CAPTURE
  always @(posedge west_clk)
    west_previous <= carry;

  always @(posedge east_clk)
    east_captured <= east_distance;

  // SRAM WRITE
  // Four pairs fill a word, and the word is written after its last pair.
  always @(posedge step_clk)
    write_data <= {odd_distance, even_distance, write_data[63:16]};

  assign write_request = compute_valid && (pair_count[1:0] == 2'd0);
  assign write_address = pair_count[10:2] - 9'd1;

endmodule
