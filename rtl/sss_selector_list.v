// Sorted list of the best 16 block candidates and their working scores.

module sss_selector_list (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         clear,

  input  wire         insert,
  input  wire [21:0]  insert_candidate,  // {score, row, col}

  input  wire [3:0]   charge_write,      // lane l writes entry 4 g + l
  input  wire [7:0]   charge_group,      // g of lane l at [2l+1:2l]
  input  wire [31:0]  charge_score,
  input  wire [3:0]   charge_keep,

  output wire [15:0]  entry_valid,
  output wire [351:0] entry_candidate    // entry i at [22i+21:22i]
);

  wire [15:0]  valid;
  wire [351:0] candidate;

  // ORDER
  // A candidate ranks ahead on a higher score, then a lower row, then a lower
  // column. Invalid entries sit at the tail and rank last.
  function [21:0] rank_key;
    input [21:0] entry;
    begin
      rank_key = {entry[21:14], ~entry[13:7], ~entry[6:0]};
    end
  endfunction

  wire [21:0] insert_key = rank_key(insert_candidate);
  wire [15:0] ahead;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_ahead
      assign ahead[i] = ~valid[i] | (insert_key > rank_key(candidate[22*i+21:22*i]));
    end
  endgenerate

  // ENTRIES
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      localparam LANE = i % 4;
      localparam GROUP = i / 4;

      wire charged = charge_write[LANE] & (charge_group[2*LANE+1:2*LANE] == GROUP);
      wire shift_in = insert & ahead[i];
      wire entry_clk;
      reg  held_valid;
      reg  [21:0] held;
      wire [21:0] above;
      wire above_valid;

      if (i == 0) begin : g_head
        assign above = insert_candidate;
        assign above_valid = 1'b1;
      end else begin : g_body
        assign above = ahead[i-1] ? candidate[22*i-1:22*i-22] : insert_candidate;
        assign above_valid = ahead[i-1] ? valid[i-1] : 1'b1;
      end

      sss_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (clear | shift_in | charged),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          held_valid <= 1'b0;
        else if (clear)
          held_valid <= 1'b0;
        else if (shift_in)
          held_valid <= above_valid;
        else
          held_valid <= held_valid & charge_keep[LANE];
      end

      always @(posedge entry_clk) begin
        if (shift_in)
          held <= above;
        else
          held[21:14] <= charge_score[8*LANE+7:8*LANE];
      end

      assign valid[i] = held_valid;
      assign candidate[22*i+21:22*i] = held;
    end
  endgenerate

  assign entry_valid = valid;
  assign entry_candidate = candidate;

endmodule
