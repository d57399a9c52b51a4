// Previous-row distances shared by the forward and backward passes.

module sss_tile_row_store (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire        shift_forward,    // push at position 15, drop position 0
  input  wire        shift_backward,   // push at position 0, drop position 15
  input  wire [15:0] forward_pair,     // {odd, even}
  input  wire [15:0] backward_pair,    // {odd, even}
  output wire [15:0] position0,
  output wire [15:0] position1,
  output wire [15:0] position2,
  output wire [15:0] position13,
  output wire [15:0] position14,
  output wire [15:0] position15
);

  reg [15:0] pair [0:15];

  wire shift_clk;

  integer index;

  sss_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (lane_advance & (shift_forward | shift_backward)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // SHIFT
  // The passes never overlap, so shift_backward alone picks the direction.
  always @(posedge shift_clk)
    if (shift_backward) begin
      pair[0] <= backward_pair;
      for (index = 1; index < 16; index = index + 1)
        pair[index] <= pair[index-1];
    end else begin
      pair[15] <= forward_pair;
      for (index = 0; index < 15; index = index + 1)
        pair[index] <= pair[index+1];
    end

  // TAPS
  assign position0  = pair[0];
  assign position1  = pair[1];
  assign position2  = pair[2];
  assign position13 = pair[13];
  assign position14 = pair[14];
  assign position15 = pair[15];

endmodule
