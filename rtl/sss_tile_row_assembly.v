// Mask row assembly: the strip's own hazard pairs and seven halo columns from each neighbour.

module sss_tile_row_assembly #(
  parameter [31:0] HAZARD_STEP = 22            // hazard_pair holds pair 1 of row 0
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire [12:0] step_index,
  input  wire [1:0]  hazard_pair,
  input  wire [1:0]  west_in_mask,
  input  wire [1:0]  east_in_mask,
  output wire [45:0] mask_row           // columns 32t-7 to 32t+38, complete in the write step
);

  // The east neighbour's pairs 1 to 3 reach east_sample three steps after
  // its hazard_pair, so they are caught early and held. Its pair 0 comes
  // last of all and is taken straight from east_sample in the write step.
  localparam [31:0] EAST_STEP = HAZARD_STEP + 3;

  wire [3:0] east_offset = step_index[3:0] - EAST_STEP[3:0];
  wire east_load = lane_advance & (east_offset < 4'd3);

  // STEP CLOCKS
  wire step_clock;
  wire east_clock;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  sss_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  // OWN PAIRS
  // Eighteen stages: the row sits in stages 3 to 18 in the write step while
  // stages 1 and 2 already take pairs 1 and 2 of the next row.
  reg [35:0] own_chain;

  always @(posedge step_clock) begin
    own_chain <= {own_chain[33:0], hazard_pair};
  end

  wire [31:0] own_row;

  assign own_row[1:0] = own_chain[5:4];

  genvar pair;
  generate
    for (pair = 1; pair < 16; pair = pair + 1) begin : own
      assign own_row[2*pair +: 2] = own_chain[36-2*pair +: 2];
    end
  endgenerate

  // WEST HALO
  reg [7:0] west_chain;
  reg       west_far;                   // column 32t-7

  always @(posedge step_clock) begin
    west_chain <= {west_chain[5:0], west_in_mask};
    west_far <= west_chain[7];
  end

  wire [6:0] west_row = {west_chain[3:2], west_chain[5:4], west_chain[7:6], west_far};

  // EAST HALO
  reg [1:0] east_sample;
  reg [5:0] east_chain;

  always @(posedge step_clock) begin
    east_sample <= east_in_mask;
  end

  always @(posedge east_clock) begin
    east_chain <= {east_chain[3:0], east_sample};
  end

  wire [6:0] east_row = {east_chain[0], east_chain[3:2], east_chain[5:4], east_sample};

  assign mask_row = {east_row, own_row, west_row};

endmodule
