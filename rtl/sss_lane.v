// Lane and configuration word registers in front of one tile.

module sss_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        step_strobe,
  input  wire        map_beat,
  input  wire [63:0] map_slice,     // {east even, own odd, own even, west odd}
  input  wire        config_send,
  input  wire [1:0]  config_index,
  input  wire [63:0] config_word,

  output reg         lane_advance,
  output reg  [63:0] lane_data,
  output reg         lane_config_valid,
  output reg  [1:0]  lane_config_index
);

  // STROBES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_advance <= 1'b0;
      lane_config_valid <= 1'b0;
      lane_config_index <= 2'd0;
    end else begin
      lane_advance <= step_strobe;
      lane_config_valid <= config_send;
      lane_config_index <= config_index;
    end
  end

  // DATA
  wire data_clk;

  sss_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (map_beat | config_send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    lane_data <= config_send ? config_word : map_slice;
  end

endmodule
