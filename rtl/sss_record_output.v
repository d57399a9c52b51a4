// Site record register and outcome sequence number.

module sss_record_output (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        selector_valid,
  input  wire [26:0] selector_record,  // {last, no_site, pick, score, row, col}
  input  wire        pick_adjusted,
  input  wire        selector_busy,
  output wire        selector_accept,
  input  wire        error_pending,
  input  wire [2:0]  error_cause,
  output wire        error_accept,

  output reg         site_valid,
  output wire [63:0] site_data,
  input  wire        site_ready
);

  reg [6:0] row;
  reg [6:0] col;
  reg [7:0] score;
  reg [2:0] pick;
  reg       last;
  reg       no_site;
  reg       error;
  reg       adjusted;
  reg [2:0] cause;
  reg [7:0] sequence_number;

  // SOURCES
  // An error record waits until the selector has handed over every record of
  // the map before it. The register is loaded only when empty, so site_ready
  // reaches nothing but the site_valid register.
  wire error_ready = error_pending & ~selector_busy;

  assign selector_accept = ~site_valid & selector_valid;
  assign error_accept = ~site_valid & ~selector_valid & error_ready;

  wire load = selector_accept | error_accept;

  // HANDSHAKE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      site_valid <= 1'b0;
    else
      site_valid <= site_valid ? ~site_ready : load;
  end

  // RECORD FIELDS
  wire record_clk;

  sss_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    if (selector_accept) begin
      last <= selector_record[26];
      no_site <= selector_record[25];
      pick <= selector_record[24:22];
      score <= selector_record[21:14];
      row <= selector_record[13:7];
      col <= selector_record[6:0];
      error <= 1'b0;
      cause <= 3'd0;
    end else begin
      last <= 1'b1;
      no_site <= 1'b0;
      pick <= 3'd0;
      score <= 8'd0;
      row <= 7'd0;
      col <= 7'd0;
      error <= 1'b1;
      cause <= error_cause;
    end
  end

  // Reset, unlike the fields above, since the spare flop that holds it in the
  // metal-only ECO takes the logic reset, and equivalence compares resets.
  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n)
      adjusted <= 1'b0;
    else
      adjusted <= selector_accept & pick_adjusted;
  end

  // SEQUENCE NUMBER
  // Counts outcomes. The field of a record is the count before its own outcome.
  wire outcome_end = load & (selector_accept ? selector_record[26] : 1'b1);
  wire sequence_clk;
  reg [7:0] record_sequence;

  sss_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
      record_sequence <= 8'd0;
    end else begin
      record_sequence <= sequence_number;
      if (outcome_end)
        sequence_number <= sequence_number + 8'd1;
    end
  end

  assign site_data = {13'd0, cause, record_sequence, 4'd0, adjusted, error, no_site, last, 5'd0, pick, score, 1'b0, col, 1'b0, row};

endmodule
