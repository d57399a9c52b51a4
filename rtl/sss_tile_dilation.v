// Disk dilation of the hazard mask, two output cells a step.

module sss_tile_dilation #(
  parameter [31:0] READ_STEP = 153             // window shows pair 0 of output row 0
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         lane_advance,
  input  wire [12:0]  step_index,
  input  wire [239:0] window,
  output reg  [1:0]   dilated_mask
);

  // Half-width of the disk dx^2 + dy^2 <= 56 for |dy| = 7 down to 0.
  localparam [31:0] HALF_WIDTHS = {4'd2, 4'd4, 4'd5, 4'd6, 4'd6, 4'd7, 4'd7, 4'd7};

  // STEP CLOCK
  wire step_clock;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  // READ ROW
  wire [13:0] read_offset = {1'b0, step_index} - READ_STEP[13:0];
  wire [9:0] read_row = read_offset[13:4];

  // ROW PARTIALS
  wire [14:0] even_hit;
  wire [14:0] odd_hit;
  wire [14:0] outside;

  genvar port;
  generate
    for (port = 0; port < 15; port = port + 1) begin : row
      localparam DISTANCE = (port < 7) ? 7 - port : port - 7;
      localparam HALF = HALF_WIDTHS[4*DISTANCE +: 4];
      localparam [10:0] ROW_OFFSET = port - 7;

      wire [15:0] bits = window[16*port +: 16];
      wire [10:0] port_row = {read_row[9], read_row} + ROW_OFFSET;

      assign even_hit[port] = |bits[7+HALF:7-HALF];
      assign odd_hit[port] = |bits[8+HALF:8-HALF];
      assign outside[port] = port_row[10:7] != 4'd0;
    end
  endgenerate

  reg [14:0] even_partial;
  reg [14:0] odd_partial;
  reg [14:0] row_outside;

  always @(posedge step_clock) begin
    even_partial <= even_hit;
    odd_partial <= odd_hit;
    row_outside <= outside;
  end

  // OUTPUT
  // Rows outside the map count as hazards and never use stored bits.
  always @(posedge step_clock) begin
    dilated_mask[0] <= |(even_partial | row_outside);
    dilated_mask[1] <= |(odd_partial | row_outside);
  end

endmodule
