// Tile netlist in which the window file holds most of the cell area.

module sss_tile_window_file (clk, gated_clk, mask_row, window);
  input clk;
  input gated_clk;
  input [1:0] mask_row;
  output [1:0] window;
  wire step_clk;
  sg13g2_slgcp_1 u_step_gate (.CLK(clk), .GATE(1'b1), .SCE(1'b0), .GCLK(step_clk));
  sg13g2_dfrbp_1 bits_0 (.CLK(gated_clk), .D(mask_row[0]), .RESET_B(1'b1), .Q(window[0]));
  sg13g2_dfrbp_1 bits_1 (.CLK(step_clk), .D(mask_row[1]), .RESET_B(1'b1), .Q(window[1]));
endmodule

module sss_tile_mask (clk, mask_row, window);
  input clk;
  input [1:0] mask_row;
  output [1:0] window;
  wire row_clk;
  wire row_clk_buffered;
  sg13g2_slgcp_1 u_row_gate (.CLK(clk), .GATE(mask_row[1]), .SCE(1'b0), .GCLK(row_clk));
  sg13g2_buf_2 u_row_buffer (.A(row_clk), .X(row_clk_buffered));
  sss_tile_window_file u_window_file (.clk(clk), .gated_clk(row_clk_buffered), .mask_row(mask_row), .window(window));
endmodule

module sss_tile (clk, mask_row, score);
  input clk;
  input [1:0] mask_row;
  output score;
  wire [1:0] window;
  sss_tile_mask u_mask (.clk(clk), .mask_row(mask_row), .window(window));
  sg13g2_and2_1 u_score (.A(window[0]), .B(window[1]), .X(score));
endmodule
