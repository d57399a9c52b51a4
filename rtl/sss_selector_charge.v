// One lane of the exclusion test and divert charge after a pick.

module sss_selector_charge (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        issue,
  input  wire [1:0]  issue_group,
  input  wire [6:0]  candidate_row,
  input  wire [6:0]  candidate_col,
  input  wire [6:0]  pick_row,
  input  wire [6:0]  pick_col,
  input  wire [7:0]  divert_coef,
  input  wire [15:0] radius_square,

  output reg         write,
  output reg  [1:0]  write_group,
  input  wire [7:0]  current_score,
  output wire [7:0]  new_score,
  output wire        keep
);

  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg        valid_4;
  reg [1:0]  group_1;
  reg [1:0]  group_2;
  reg [1:0]  group_3;
  reg [1:0]  group_4;
  reg [6:0]  row_distance;
  reg [6:0]  col_distance;
  reg [13:0] row_square;
  reg [13:0] col_square;
  reg [14:0] distance_square;
  reg        inside_4;
  reg        inside_5;
  reg [18:0] product_low;
  reg [18:0] product_high;
  reg [14:0] charge;

  // VALID PIPE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      write <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      write <= valid_4;
    end
  end

  // DISTANCES
  wire [7:0] row_difference = {1'b0, candidate_row} - {1'b0, pick_row};
  wire [7:0] col_difference = {1'b0, candidate_col} - {1'b0, pick_col};

  always @(posedge clk) begin
    group_1 <= issue_group;
    row_distance <= row_difference[7] ? (7'd0 - row_difference[6:0]) : row_difference[6:0];
    col_distance <= col_difference[7] ? (7'd0 - col_difference[6:0]) : col_difference[6:0];
  end

  // SQUARES
  always @(posedge clk) begin
    group_2 <= group_1;
    row_square <= row_distance * row_distance;
    col_square <= col_distance * col_distance;
  end

  always @(posedge clk) begin
    group_3 <= group_2;
    distance_square <= {1'b0, row_square} + {1'b0, col_square};
  end

  // EXCLUSION AND CHARGE
  // The 8 x 15 product is split into two 4-bit halves to keep each stage
  // within the clock period.
  wire [22:0] product_sum = {4'd0, product_low} + {product_high, 4'd0};

  always @(posedge clk) begin
    group_4 <= group_3;
    inside_4 <= ({1'b0, distance_square} <= radius_square);
    product_low <= divert_coef[3:0] * distance_square;
    product_high <= divert_coef[7:4] * distance_square;
  end

  always @(posedge clk) begin
    write_group <= group_4;
    inside_5 <= inside_4;
    charge <= product_sum[22:8];
  end

  // WRITE-BACK
  assign new_score = (charge >= {7'd0, current_score}) ? 8'd0 : (current_score - charge[7:0]);
  assign keep = ~inside_5;

endmodule
