`timescale 1ns/1ps

module sss_xcheck_tb;

  localparam real HALF_PERIOD = 4.3475;
  localparam integer RESET_CYCLES = 8;
  localparam integer IDLE_CYCLES = 64;
  localparam integer MAP_BEATS = 2048;
  localparam integer RECORD_TIMEOUT = 8000;
  localparam integer REPORT_LIMIT = 20;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  reg          site_ready = 1'b1;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         s_axis_tready;
  wire [63:0]  site_data;
  wire         site_valid;
  wire         status_busy;
  wire         status_error;
  wire [7:0]   scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  sss_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .site_data     (site_data),
    .site_valid    (site_valid),
    .site_ready    (site_ready),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TILE CONTROL OUTPUTS
  wire [2:0] tile0 = {dut.g_strip[0].u_tile.score_valid, dut.g_strip[0].u_tile.mem_enable, dut.g_strip[0].u_tile.mem_write};
  wire [2:0] tile1 = {dut.g_strip[1].u_tile.score_valid, dut.g_strip[1].u_tile.mem_enable, dut.g_strip[1].u_tile.mem_write};
  wire [2:0] tile2 = {dut.g_strip[2].u_tile.score_valid, dut.g_strip[2].u_tile.mem_enable, dut.g_strip[2].u_tile.mem_write};
  wire [2:0] tile3 = {dut.g_strip[3].u_tile.score_valid, dut.g_strip[3].u_tile.mem_enable, dut.g_strip[3].u_tile.mem_write};

  wire [3:0] top_control = {s_axis_tready, site_valid, status_busy, status_error};

  // MONITOR
  // Sampled on the falling edge, away from the edge at which the registers change.
  reg     checking = 1'b0;
  integer cycle = 0;
  integer checked = 0;
  integer unknowns = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked = checked + 1;
      if (^{top_control, tile0, tile1, tile2, tile3} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT)
          $display("XCHECK unknown at cycle %0d: s_axis_tready=%b site_valid=%b status_busy=%b status_error=%b tile {score_valid,mem_enable,mem_write} 0=%b 1=%b 2=%b 3=%b",
                   cycle, s_axis_tready, site_valid, status_busy, status_error, tile0, tile1, tile2, tile3);
      end
    end
  end

  // STIMULUS
  function [15:0] elevation;
    input integer row;
    input integer col;
    begin
      elevation = 16'd2000 + row[15:0] + col[15:0] + {15'd0, row[3] ^ col[2]};
    end
  endfunction

  integer beat;
  integer strip;
  integer row;
  integer pair;
  integer records;
  integer wait_cycles;
  reg     last_seen;

  task send_beat;
    input [127:0] data;
    input         user;
    input         last;
    begin
      s_axis_tdata = data;
      s_axis_tuser = user;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (!s_axis_tready)
        @(posedge clk);
      #1;
      s_axis_tvalid = 1'b0;
    end
  endtask

  reg [127:0] map_data;

  initial begin
    records = 0;
    last_seen = 1'b0;

    // RESET
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    checking = 1'b1;
    rst_n = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);
    #1;

    // CONFIGURATION PACKET
    // Slope and roughness thresholds 40, aim point (64, 64), fuel 1, divert 1, radius 12, four sites.
    send_beat({52'd0, 4'd4, 8'd12, 8'd1, 8'd1, 1'b0, 7'd64, 1'b0, 7'd64, 16'd40, 16'd40}, 1'b1, 1'b0);
    send_beat({8'd250, 8'd240, 8'd230, 8'd220, 8'd210, 8'd200, 8'd190, 8'd180,
               8'd170, 8'd160, 8'd150, 8'd140, 8'd130, 8'd120, 8'd110, 8'd100}, 1'b1, 1'b1);

    // MAP PACKET
    for (beat = 0; beat < MAP_BEATS; beat = beat + 1) begin
      row = beat / 16;
      pair = beat % 16;
      for (strip = 0; strip < 4; strip = strip + 1) begin
        map_data[32*strip +: 16] = elevation(row, 32*strip + 2*pair);
        map_data[32*strip+16 +: 16] = elevation(row, 32*strip + 2*pair + 1);
      end
      send_beat(map_data, 1'b0, beat == MAP_BEATS - 1);
    end
    s_axis_tdata = 128'd0;
    s_axis_tlast = 1'b0;

    // RECORDS
    wait_cycles = 0;
    while (!last_seen && wait_cycles < RECORD_TIMEOUT) begin
      @(posedge clk);
      if (site_valid === 1'b1 && site_ready === 1'b1) begin
        records = records + 1;
        last_seen = site_data[32];
      end
      wait_cycles = wait_cycles + 1;
    end
    repeat (16) @(posedge clk);
    #1;

    // VERDICT
    $display("XCHECK checked %0d cycles, %0d records", checked, records);
    if (unknowns != 0)
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknowns);
    else if (!last_seen)
      $display("XCHECK FAIL: no last record within %0d cycles of the map", RECORD_TIMEOUT);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
