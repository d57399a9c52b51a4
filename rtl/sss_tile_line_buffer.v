// Elevation line buffer of one strip with the halo columns of its neighbours.

`include "sss_params.vh"

module sss_tile_line_buffer (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire [12:0] step_index,
  input  wire [63:0] lane_data,
  output wire [31:0] pair_new,       // row R, the pair of the previous step
  output wire [31:0] pair_mid,       // same pair of row R-1
  output wire [31:0] pair_old,       // same pair of row R-2
  output wire [47:0] west_column,    // column 32t-1 of the last three rows, newest low
  output wire [47:0] east_column     // column 32t+32 of the last three rows, newest low
);

  localparam PAIR_BITS = 2 * 16;
  localparam LINE_PAIRS = 2 * `SSS_SLOT_STEPS + 1;

  // STEP CLOCKS
  wire line_clock;
  wire west_clock;
  wire east_clock;
  wire west_load = lane_advance & (step_index[3:0] == 4'd15);
  wire east_load = lane_advance & (step_index[3:0] == 4'd0);

  sss_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  sss_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_load),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  sss_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  // OWN COLUMNS
  // A plain shift by one pair a step. Positions 0, 16 and 32 hold the same
  // pair of three consecutive rows, so the buffer needs no read mux.
  reg [LINE_PAIRS*PAIR_BITS-1:0] line;

  always @(posedge line_clock) begin
    line <= {line[(LINE_PAIRS-1)*PAIR_BITS-1:0], lane_data[47:16]};
  end

  assign pair_new = line[PAIR_BITS-1:0];
  assign pair_mid = line[`SSS_SLOT_STEPS*PAIR_BITS +: PAIR_BITS];
  assign pair_old = line[2*`SSS_SLOT_STEPS*PAIR_BITS +: PAIR_BITS];

  // HALO COLUMNS
  reg [47:0] west_rows;
  reg [47:0] east_rows;

  always @(posedge west_clock) begin
    west_rows <= {west_rows[31:0], lane_data[15:0]};
  end

  always @(posedge east_clock) begin
    east_rows <= {east_rows[31:0], lane_data[63:48]};
  end

  assign west_column = west_rows;
  assign east_column = east_rows;

endmodule
