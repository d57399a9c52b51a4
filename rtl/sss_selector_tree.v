// Pipelined search for the best remaining candidate by working score.

module sss_selector_tree (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire [15:0]  entry_valid,
  input  wire [351:0] entry_candidate,
  output wire         winner_eligible,
  output wire [21:0]  winner_candidate
);

  // LEAF KEYS
  // {eligible, score, inverted row, inverted column}: the larger key wins.
  wire [367:0] leaf;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_leaf
      wire [21:0] entry = entry_candidate[22*i+21:22*i];
      assign leaf[23*i+22:23*i] = {entry_valid[i] & (entry[21:14] != 8'd0), entry[21:14], ~entry[13:7], ~entry[6:0]};
    end
  endgenerate

  // LEVELS
  wire tree_clk;

  sss_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  wire [183:0] level1;
  wire [91:0]  level2;
  wire [45:0]  level3;
  reg  [22:0]  level4;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_level1
      wire [22:0] left = leaf[46*i+22:46*i];
      wire [22:0] right = leaf[46*i+45:46*i+23];
      reg  [22:0] node;
      always @(posedge tree_clk) begin
        node <= (left > right) ? left : right;
      end
      assign level1[23*i+22:23*i] = node;
    end

    for (i = 0; i < 4; i = i + 1) begin : g_level2
      wire [22:0] left = level1[46*i+22:46*i];
      wire [22:0] right = level1[46*i+45:46*i+23];
      reg  [22:0] node;
      always @(posedge tree_clk) begin
        node <= (left > right) ? left : right;
      end
      assign level2[23*i+22:23*i] = node;
    end

    for (i = 0; i < 2; i = i + 1) begin : g_level3
      wire [22:0] left = level2[46*i+22:46*i];
      wire [22:0] right = level2[46*i+45:46*i+23];
      reg  [22:0] node;
      always @(posedge tree_clk) begin
        node <= (left > right) ? left : right;
      end
      assign level3[23*i+22:23*i] = node;
    end
  endgenerate

  always @(posedge tree_clk) begin
    level4 <= (level3[22:0] > level3[45:23]) ? level3[22:0] : level3[45:23];
  end

  assign winner_eligible = level4[22];
  assign winner_candidate = {level4[21:14], ~level4[13:7], ~level4[6:0]};

endmodule
