// Small stand-in for sss_top with four tiles and a register on every port, used to exercise the timing scripts.

module sss_top (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] s_axis_tdata,
  input  wire       s_axis_tuser,
  input  wire       s_axis_tlast,
  input  wire       s_axis_tvalid,
  output reg        s_axis_tready,
  output reg  [1:0] site_data,
  output reg        site_valid,
  input  wire       site_ready,
  output reg        status_busy,
  output reg        status_error,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       scan_in,
  output reg        scan_out
);

  reg [1:0] beat;
  reg       beat_valid;
  reg       reset_sync;
  reg       ready_register;

  wire [3:0] west_out;
  wire [3:0] east_out;
  wire [3:0] mem_enable;
  wire [3:0] score_valid;
  wire [3:0] tile_scan;
  reg  [3:0] lane;

  // PORT REGISTERS
  always @(posedge clk) begin
    reset_sync <= rst_n;
  end

  always @(posedge clk or negedge reset_sync) begin
    if (!reset_sync) begin
      beat <= 2'd0;
      beat_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      site_data <= 2'd0;
      site_valid <= 1'b0;
      status_busy <= 1'b0;
      status_error <= 1'b0;
      scan_out <= 1'b0;
      lane <= 4'd0;
    end else begin
      beat <= s_axis_tdata ^ {s_axis_tuser, s_axis_tlast};
      beat_valid <= s_axis_tvalid & s_axis_tready;
      s_axis_tready <= ~beat_valid;
      lane <= {lane[2:0], beat[0] ^ beat[1]};
      site_data <= {^west_out, ^east_out};
      site_valid <= site_valid ? ~site_ready : |score_valid;
      status_busy <= |mem_enable;
      status_error <= status_error | beat_valid;
      scan_out <= scan_en ? scan_in ^ tile_scan[3] : test_mode;
    end
  end

  // TILES
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_strip
      sss_tile u_tile (
        .clk               (clk),
        .rst_n             (reset_sync),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (1'b0),
        .scan_out          (tile_scan[t]),
        .tile_index        (t[0]),
        .lane_advance      (beat_valid),
        .lane_data         (beat[t % 2]),
        .lane_config_valid (lane[3 - t]),
        .lane_config_index (beat_valid),
        .west_in           (t == 0 ? 1'b1 : east_out[t - 1]),
        .east_in           (t == 3 ? 1'b1 : west_out[t + 1]),
        .west_out          (west_out[t]),
        .east_out          (east_out[t]),
        .mem_enable        (mem_enable[t]),
        .mem_read_data     (lane[t]),
        .score_valid       (score_valid[t])
      );
    end
  endgenerate

endmodule
