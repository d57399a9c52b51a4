// Reset registers of the top with the test mode bypass.

module sss_top_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire ready_reset_n,  // first register, feeds the D input of s_axis_tready
  output wire logic_reset_n   // second register, asynchronous reset of the top and the tiles
);

  reg first_stage;
  reg second_stage;

  // REGISTERS
  // Neither register has a reset pin. rst_n is synchronous, so the first low
  // sample clears both within two cycles.
  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  assign ready_reset_n = first_stage;
  assign logic_reset_n = test_mode ? rst_n : second_stage;

endmodule
