// Hazard flags of one strip, two cells a step, from the Sobel slope, roughness and no-data.

module sss_tile_hazard #(
  parameter [31:0] HAZARD_STEP = 22            // hazard_pair holds pair 1 of row 0
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         lane_advance,
  input  wire [12:0]  step_index,
  input  wire [15:0]  slope_threshold,
  input  wire [15:0]  roughness_threshold,
  input  wire [31:0]  pair_new,
  input  wire [31:0]  pair_mid,
  input  wire [31:0]  pair_old,
  input  wire [47:0]  west_column,
  input  wire [47:0]  east_column,
  output reg  [1:0]   hazard_pair
);

  // Row R pair k enters the column stage in step 16 R + k + 1. The edge
  // pairs of row R-2 (15 and 0) use the halo columns and run in the phases
  // below, so the output order in a row is pairs 1 to 15, then 0.
  localparam [3:0] EAST_TERMS_PHASE = 4'd0;
  localparam [3:0] WEST_EDGE_PHASE = 4'd3;
  localparam [3:0] SWAP_PHASE = 4'd4;
  localparam [31:0] OUTPUT_OFFSET = HAZARD_STEP - 1;

  // STEP CLOCKS
  wire step_clock;
  wire halo_clock;
  wire hold_clock;
  wire swap_clock;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  sss_clock_gate u_halo_gate (
    .clk         (clk),
    .enable      (lane_advance & (step_index[3:0] == EAST_TERMS_PHASE)),
    .test_enable (scan_en),
    .gated_clk   (halo_clock)
  );

  sss_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (lane_advance & (step_index[3:0] == WEST_EDGE_PHASE)),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  sss_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (lane_advance & (step_index[3:0] == SWAP_PHASE)),
    .test_enable (scan_en),
    .gated_clk   (swap_clock)
  );

  // PHASE FLAGS
  // Decoded a step ahead, since they drive the wide edge muxes. They are
  // wrong only in step 0 of a map, which no kept output uses.
  reg phase_2;
  reg phase_3;
  reg phase_4;

  always @(posedge step_clock) begin
    phase_2 <= step_index[3:0] == 4'd1;
    phase_3 <= step_index[3:0] == 4'd2;
    phase_4 <= step_index[3:0] == 4'd3;
  end

  wire west_terms = phase_2;
  wire east_edge = phase_2;
  wire west_edge = phase_3;
  wire swap = phase_4;

  // COLUMN STAGE
  wire [67:0] even_column_terms;
  wire [67:0] odd_column_terms;
  wire [67:0] halo_column_terms;

  sss_tile_mask_column u_even_column (
    .elevation_old (pair_old[15:0]),
    .elevation_mid (pair_mid[15:0]),
    .elevation_new (pair_new[15:0]),
    .column_terms  (even_column_terms)
  );

  sss_tile_mask_column u_odd_column (
    .elevation_old (pair_old[31:16]),
    .elevation_mid (pair_mid[31:16]),
    .elevation_new (pair_new[31:16]),
    .column_terms  (odd_column_terms)
  );

  sss_tile_mask_column u_halo_column (
    .elevation_old (west_terms ? west_column[47:32] : east_column[47:32]),
    .elevation_mid (west_terms ? west_column[31:16] : east_column[31:16]),
    .elevation_new (west_terms ? west_column[15:0] : east_column[15:0]),
    .column_terms  (halo_column_terms)
  );

  reg [135:0] terms_new;                // {odd, even} of the last pair
  reg [135:0] terms_previous;
  reg [67:0]  terms_west;               // odd column of the pair before, or column 32t-1
  reg [67:0]  terms_east;               // column 32t+32
  reg [117:0] terms_hold;               // pair 0 of the next row, sums of column 0 left out

  always @(posedge step_clock) begin
    terms_new <= {odd_column_terms, even_column_terms};
    terms_previous <= terms_new;
    terms_west <= west_terms ? halo_column_terms : terms_previous[135:68];
  end

  always @(posedge halo_clock) begin
    terms_east <= halo_column_terms;
  end

  // Pair 0 has its west halo only a slot later. Its terms are held and its
  // even cell is finished in the west edge phase of the next row.
  always @(posedge hold_clock) begin
    terms_hold <= {terms_previous[135:68], terms_previous[67:18]};
  end

  // CELL STAGE
  wire [67:0] even_centre = west_edge ? {terms_hold[49:0], terms_previous[17:0]} : terms_previous[67:0];
  wire [67:0] even_east = west_edge ? terms_hold[117:50] : terms_previous[135:68];
  wire [67:0] odd_east = east_edge ? terms_east : terms_new[67:0];
  wire [70:0] even_cell_terms;
  wire [70:0] odd_cell_terms;

  sss_tile_mask_cell u_even_cell (
    .west_terms   (terms_west),
    .centre_terms (even_centre),
    .east_terms   (even_east),
    .cell_terms   (even_cell_terms)
  );

  sss_tile_mask_cell u_odd_cell (
    .west_terms   (terms_previous[67:0]),
    .centre_terms (terms_previous[135:68]),
    .east_terms   (odd_east),
    .cell_terms   (odd_cell_terms)
  );

  reg [141:0] cell_terms;               // {odd, even}

  always @(posedge step_clock) begin
    cell_terms <= {odd_cell_terms, even_cell_terms};
  end

  // THRESHOLD STAGE
  // Each compare is the carry out of one three-operand sum. The slope sum
  // adds the complemented threshold (2^20 - 1 - T), the roughness sum
  // adds max + ~min + ~T + 1, which reaches 2^17 exactly when max - min > T.
  wire [1:0] over_threshold;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : threshold
      wire [70:0] terms = cell_terms[71*side +: 71];
      wire sign_x = terms[18];
      wire sign_y = terms[37];
      wire [17:0] magnitude_x = terms[17:0] ^ {18{sign_x}};
      wire [17:0] magnitude_y = terms[36:19] ^ {18{sign_y}};
      wire [20:0] slope_margin = {3'b000, magnitude_x} + {3'b000, magnitude_y} + {5'b01111, ~slope_threshold} + {20'd0, sign_x} + {20'd0, sign_y};
      wire [17:0] rough_margin = {2'b00, terms[53:38]} + {2'b00, ~terms[69:54]} + {2'b00, ~roughness_threshold} + 18'd1;
      assign over_threshold[side] = terms[70] | slope_margin[20] | rough_margin[17];
    end
  endgenerate

  // BORDER ROWS
  wire [12:0] output_offset = step_index - OUTPUT_OFFSET[12:0];
  wire border_row = (output_offset[12:4] == 9'd0) | (output_offset[12:4] == 9'd127);

  // OUTPUT
  // In the swap phase the odd cell just computed is cell 1 of the next row.
  // It is held for a slot and the one held before goes out.
  reg hold_odd;

  always @(posedge swap_clock) begin
    hold_odd <= over_threshold[1];
  end

  always @(posedge step_clock) begin
    hazard_pair[0] <= over_threshold[0] | border_row;
    hazard_pair[1] <= (swap ? hold_odd : over_threshold[1]) | border_row;
  end

endmodule
