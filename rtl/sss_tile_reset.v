// Tile reset register with its test mode bypass.

module sss_tile_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire tile_rst_n
);

  reg reset_register;

  always @(posedge clk)
    reset_register <= rst_n;

  // In test mode rst_n drives the reset tree directly, so a shifted 0 in
  // this register can never clear the tile's chains.
  assign tile_rst_n = test_mode ? rst_n : reset_register;

endmodule
