// Window file: sixteen mask rows of 46 bits, one write port and fifteen 16-bit read ports.

module sss_tile_window_file #(
  parameter [31:0] WRITE_STEP = 40,            // mask_row holds row 0
  parameter [31:0] READ_STEP = 153             // ports show pair 0 of output row 0
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         lane_advance,
  input  wire [12:0]  step_index,
  input  wire [45:0]  mask_row,
  output wire [239:0] window            // port i: row r+i-7, columns 2k-7 to 2k+8
);

  localparam [31:0] NEXT_READ_STEP = READ_STEP - 1;
  localparam [31:0] NEXT_WRITE_STEP = WRITE_STEP - 1;

  // STEP CLOCK
  wire step_clock;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  // WRITE
  // Row n goes to slot n mod 16 once a slot, so a row is overwritten
  // only by the row 16 below it, after its last read.
  // The slot is decoded one step ahead, so that the step strobe reaches each
  // row gate through one AND gate in this unit and the gate enables can take
  // hold delay. The mask front end's step limit adds a second one. At the
  // first step of a map the decode may be stale, which can only write a slot
  // that is rewritten before the map reads it or that holds a row above the map.
  wire [7:0] next_write_offset = step_index[7:0] - NEXT_WRITE_STEP[7:0];
  reg [15:0] write_rows;

  always @(posedge step_clock) begin
    write_rows <= (next_write_offset[3:0] == 4'd0) ? (16'd1 << next_write_offset[7:4]) : 16'd0;
  end

  // READ SELECT
  // Loaded one step ahead, since the selects fan out to every read mux.
  reg [3:0] pair_select;
  reg [3:0] first_slot;                 // slot of row r-7

  wire [7:0] next_read_offset = step_index[7:0] - NEXT_READ_STEP[7:0];

  always @(posedge step_clock) begin
    pair_select <= next_read_offset[3:0];
    first_slot <= next_read_offset[7:4] + 4'd9;
  end

  // ROWS AND COLUMN MUXES
  wire [255:0] slot_window;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : row
      wire row_clock;
      reg [45:0] bits;

      sss_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (lane_advance & write_rows[slot]),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always @(posedge row_clock) begin
        bits <= mask_row;
      end

      wire [45:0] shifted = bits >> {pair_select, 1'b0};

      assign slot_window[16*slot +: 16] = shifted[15:0];
    end
  endgenerate

  // ROW MUXES
  genvar port;
  generate
    for (port = 0; port < 15; port = port + 1) begin : read
      wire [3:0] port_slot = first_slot + port;
      wire [255:0] selected = slot_window >> {port_slot, 4'b0000};

      assign window[16*port +: 16] = selected[15:0];
    end
  endgenerate

endmodule
