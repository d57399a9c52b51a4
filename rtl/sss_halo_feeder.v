// Halo registers between neighbouring tiles.

`include "sss_params.vh"

module sss_halo_feeder (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [3:0]  lane_advance,  // each tile's own registered step strobe
  input  wire [39:0] west_out,      // tile t at [10t+9:10t]
  input  wire [39:0] east_out,
  output wire [39:0] west_in,
  output wire [39:0] east_in
);

  reg [9:0] west_in_1;
  reg [9:0] west_in_2;
  reg [9:0] west_in_3;
  reg [9:0] east_in_0;
  reg [9:0] east_in_1;
  reg [9:0] east_in_2;

  // GATES PER RECEIVING TILE
  wire [3:0] tile_clk;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_gate
      sss_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_advance[t]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[t])
      );
    end
  endgenerate

  // FEEDER REGISTERS
  always @(posedge tile_clk[0]) begin
    east_in_0 <= west_out[19:10];
  end

  always @(posedge tile_clk[1]) begin
    west_in_1 <= east_out[9:0];
    east_in_1 <= west_out[29:20];
  end

  always @(posedge tile_clk[2]) begin
    west_in_2 <= east_out[19:10];
    east_in_2 <= west_out[39:30];
  end

  always @(posedge tile_clk[3]) begin
    west_in_3 <= east_out[29:20];
  end

  // MAP EDGES
  assign west_in = {west_in_3, west_in_2, west_in_1, `SSS_HALO_EDGE};
  assign east_in = {`SSS_HALO_EDGE, east_in_2, east_in_1, east_in_0};

endmodule
