// Running best cell of each 16 x 16 block column of one strip.

module sss_selector_block (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  strip_index,
  input  wire        clear,

  input  wire        score_valid,
  input  wire [6:0]  score_row,
  input  wire [3:0]  score_pair,
  input  wire [7:0]  score_low,
  input  wire [7:0]  score_high,

  output wire [43:0] winner,        // block column j at [22j+21:22j] as {score, row, col}
  output wire [1:0]  pending,
  input  wire [1:0]  insert_ack
);

  reg        input_valid;
  reg [6:0]  input_row;
  reg [3:0]  input_pair;
  reg [7:0]  input_low;
  reg [7:0]  input_high;

  reg        pair_valid;
  reg        pair_block;
  reg        pair_band_first;
  reg        pair_band_last;
  reg [7:0]  pair_score;
  reg [6:0]  pair_row;
  reg [6:0]  pair_col;

  // TILE OUTPUT REGISTERS
  wire input_clk;

  sss_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_row <= score_row;
    input_pair <= score_pair;
    input_low <= score_low;
    input_high <= score_high;
  end

  // PAIR WINNER
  // The even column wins a tie within the pair.
  wire odd_wins = (input_high > input_low);
  wire pair_clk;

  sss_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_block <= input_pair[3];
    pair_band_first <= (input_row[3:0] == 4'd15) & (input_pair[2:0] == 3'd7);
    pair_band_last <= (input_row[3:0] == 4'd0) & (input_pair[2:0] == 3'd0);
    pair_score <= odd_wins ? input_high : input_low;
    pair_row <= input_row;
    pair_col <= {strip_index, input_pair, odd_wins};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      input_valid <= score_valid;
      pair_valid <= input_valid;
    end
  end

  // RUNNING BESTS
  // Cells arrive in falling row and column order, so a later cell with an
  // equal score ranks ahead and only the scores are compared.
  genvar j;
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_block
      reg [7:0] best_score;
      reg [6:0] best_row;
      reg [6:0] best_col;
      wire      mine = pair_valid & (pair_block == j);
      wire      best_clk;
      reg       block_pending;

      sss_clock_gate u_gate_best (
        .clk         (clk),
        .enable      (mine & (pair_band_first | (pair_score >= best_score))),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
      );

      always @(posedge best_clk) begin
        best_score <= pair_score;
        best_row <= pair_row;
        best_col <= pair_col;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          block_pending <= 1'b0;
        else if (clear | insert_ack[j])
          block_pending <= 1'b0;
        else if (mine & pair_band_last)
          block_pending <= 1'b1;
      end

      assign pending[j] = block_pending;

      assign winner[22*j+21:22*j] = {best_score, best_row, best_col};
    end
  endgenerate

endmodule
