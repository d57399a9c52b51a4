// Small stand-in for sss_tile whose clock runs through 36 inverters, so its tree is too deep.

module sss_tile (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire scan_in,
  output reg  scan_out,
  input  wire tile_index,
  input  wire lane_advance,
  input  wire lane_data,
  input  wire lane_config_valid,
  input  wire lane_config_index,
  input  wire west_in,
  input  wire east_in,
  output reg  west_out,
  output reg  east_out,
  output reg  mem_enable,
  input  wire mem_read_data,
  output reg  score_valid
);

  wire [36:0] chain;
  wire tile_clk;

  // CLOCK
  assign chain[0] = clk;
  genvar stage;
  generate
    for (stage = 0; stage < 36; stage = stage + 1) begin : delay
      (* keep *) sg13g2_inv_1 u_inv (.A(chain[stage]), .Y(chain[stage + 1]));
    end
  endgenerate
  assign tile_clk = chain[36];

  reg [3:0] state;

  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
      west_out <= 1'b0;
      east_out <= 1'b0;
      mem_enable <= 1'b0;
      score_valid <= 1'b0;
      scan_out <= 1'b0;
    end else begin
      state <= {state[2:0], lane_data ^ lane_config_valid ^ lane_config_index ^ tile_index};
      west_out <= state[3] ^ east_in;
      east_out <= state[2] & west_in;
      mem_enable <= lane_advance & mem_read_data;
      score_valid <= state[1] | state[0];
      scan_out <= scan_en ? scan_in : test_mode;
    end
  end

endmodule
