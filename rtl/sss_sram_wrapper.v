// Forward distance memory of one strip with its read data register.

module sss_sram_wrapper (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire        mem_enable,
  input  wire        mem_write,
  input  wire [8:0]  mem_address,
  input  wire [63:0] mem_write_data,
  output reg  [63:0] mem_read_data
);

  wire [63:0] macro_read_data;
  reg         read_done;

  // MACRO
  // The macro is disabled during scan shift so that shifting never writes it.
  wire access = lane_advance & mem_enable & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (mem_write),
    .A_REN       (~mem_write),
    .A_ADDR      (mem_address),
    .A_DIN       (mem_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ TRACKING
  wire step_clk;

  sss_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= mem_enable & ~mem_write;
  end

  // READ DATA
  // Loaded on the step after the read, so a gap in the steps never lets the
  // next read replace the data before the tile has used it.
  wire data_clk;

  sss_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (lane_advance & read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    mem_read_data <= macro_read_data;
  end

endmodule
