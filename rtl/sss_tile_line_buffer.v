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

  // STEP CLOCKS
  wire step_clock;
  wire west_clock;
  wire east_clock;
  wire west_load = lane_advance & (step_index[3:0] == 4'd15);
  wire east_load = lane_advance & (step_index[3:0] == 4'd0);

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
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

  // ROWS R AND R-1
  // A shift line of 17 pairs, so that positions 0 and 16 hold the same pair
  // of rows R and R-1.
  reg [(`SSS_SLOT_STEPS+1)*PAIR_BITS-1:0] line;
  reg [`SSS_SLOT_STEPS-1:0] last_slot;  // one-hot pair position of the last step

  always @(posedge step_clock) begin
    line <= {line[`SSS_SLOT_STEPS*PAIR_BITS-1:0], lane_data[47:16]};
    last_slot <= {{(`SSS_SLOT_STEPS-1){1'b0}}, 1'b1} << step_index[3:0];
  end

  // ROW R-2
  // The pair that leaves the line goes to the slot of its position, which is
  // written once a row, where a longer line would clock 512 more registers
  // at every step. After step n the slot of position n mod 16 is read, and
  // it is written at step n+1 with the pair of step n-16. A slot is read by
  // masking every slot with its select bit and ORing them.
  wire [`SSS_SLOT_STEPS*PAIR_BITS-1:0] old_masked;

  genvar position;
  generate
    for (position = 0; position < `SSS_SLOT_STEPS; position = position + 1) begin : pair
      wire slot_clock;
      reg [PAIR_BITS-1:0] old;

      sss_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (lane_advance & last_slot[position]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        old <= line[`SSS_SLOT_STEPS*PAIR_BITS +: PAIR_BITS];
      end

      assign old_masked[PAIR_BITS*position +: PAIR_BITS] = old & {PAIR_BITS{last_slot[position]}};
    end
  endgenerate

  reg [PAIR_BITS-1:0] old_read;
  integer index;

  always @(*) begin
    old_read = {PAIR_BITS{1'b0}};
    for (index = 0; index < `SSS_SLOT_STEPS; index = index + 1) begin
      old_read = old_read | old_masked[PAIR_BITS*index +: PAIR_BITS];
    end
  end

  assign pair_new = line[PAIR_BITS-1:0];
  assign pair_mid = line[`SSS_SLOT_STEPS*PAIR_BITS +: PAIR_BITS];
  assign pair_old = old_read;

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
