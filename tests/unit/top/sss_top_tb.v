// Unit testbench of the top with stand-in tiles.

`timescale 1ns/1ps
`include "counts.vh"

module sss_top_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [127:0] tdata = 128'd0;
  reg          tuser = 1'b0;
  reg          tlast = 1'b0;
  reg          tvalid = 1'b0;
  wire         tready;
  wire [63:0]  site_data;
  wire         site_valid;
  reg          site_ready = 1'b0;
  wire         status_busy;
  wire         status_error;
  wire [7:0]   scan_out;

  always #4.3475 clk = ~clk;

  sss_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (tdata),
    .s_axis_tuser  (tuser),
    .s_axis_tlast  (tlast),
    .s_axis_tvalid (tvalid),
    .s_axis_tready (tready),
    .site_data     (site_data),
    .site_valid    (site_valid),
    .site_ready    (site_ready),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  reg [129:0] stream [0:`TB_BEATS-1];
  reg [63:0]  expected [0:`TB_RECORDS-1];
  reg [63:0]  maps [0:7*`TB_MAPS-1];

  integer cycle = 0;
  integer beat = 0;
  integer received = 0;
  integer errors = 0;
  integer stall_until = 0;
  integer last_score_cycle = 0;
  integer last_beat_cycle = 0;
  integer worst_tail = 0;
  integer worst_bound = 0;
  reg [31:0] lfsr = 32'h1234_5678;

  initial begin
    $readmemh("stream.hex", stream);
    $readmemh("records.hex", expected);
    $readmemh("maps.hex", maps);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  // RESET
  // TREADY must stay low while rst_n is low and for four cycles after.
  integer reset_cycles = 0;
  initial begin
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || reset_cycles < 5) begin
      if (rst_n === 1'b1)
        reset_cycles = reset_cycles + 1;
      if (cycle > 2 && tready !== 1'b0) begin
        $display("FAIL tready %b during reset at cycle %0d", tready, cycle);
        errors = errors + 1;
      end
      if (cycle > 3 && (site_valid !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0)) begin
        $display("FAIL outputs not cleared by reset at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
  end

  // STREAM DRIVER WITH TVALID GAPS
  always @(posedge clk) begin
    if (rst_n) begin
      if (tvalid && tready)
        beat = beat + 1;
      if (beat < `TB_BEATS && (lfsr[2:0] != 3'd0 || (tvalid && !tready))) begin
        tvalid <= 1'b1;
        {tuser, tlast, tdata} <= stream[beat];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

  // RECORD RECEIVER WITH BACK-PRESSURE
  // The first record starts a long stall that spans later maps.
  always @(posedge clk) begin
    if (site_valid && site_ready) begin
      if (received >= `TB_RECORDS) begin
        $display("FAIL extra record %h", site_data);
        errors = errors + 1;
      end else if (site_data !== expected[received]) begin
        $display("FAIL record %0d: got %h expected %h", received, site_data, expected[received]);
        errors = errors + 1;
      end else begin
        $display("record %0d %h at cycle %0d", received, site_data, cycle);
      end
      received = received + 1;
    end
    if (site_valid && stall_until == 0)
      stall_until = cycle + 9000;
    site_ready <= (cycle > stall_until) && (lfsr[5:4] != 2'b00);
  end

  // LATENCY
  // From the last score and from the last map beat to the last record of the
  // map entering the record register.
  reg site_valid_before = 1'b0;
  integer selector_wait_cycles = 0;

  always @(posedge clk) begin
    site_valid_before <= site_valid;
    if (|dut.score_valid)
      last_score_cycle = cycle;
    if (dut.u_phase.phase == 2'd2)
      selector_wait_cycles = selector_wait_cycles + 1;
    if (dut.u_ingest.map_complete)
      last_beat_cycle = cycle;
    if (site_valid && !site_valid_before && site_data[32] && !site_data[34]) begin
      $display("map outcome %0d: %0d cycles after its last score, %0d after its last beat", site_data[47:40], cycle - last_score_cycle, cycle - last_beat_cycle);
      if (cycle - last_score_cycle > worst_tail)
        worst_tail = cycle - last_score_cycle;
      if (last_beat_cycle > stall_until && cycle - last_beat_cycle > worst_bound)
        worst_bound = cycle - last_beat_cycle;
    end
  end

  // END CHECKS
  task check_tile;
    input integer t;
    input integer m;
    input [63:0] word0;
    input [63:0] word1;
    input [63:0] word2;
    input [63:0] checksum;
    begin
      if (word0 !== maps[7*m] || word1 !== maps[7*m+1] || word2 !== maps[7*m+2]) begin
        $display("FAIL tile %0d map %0d configuration %h %h %h", t, m, word0, word1, word2);
        errors = errors + 1;
      end
      if (checksum !== maps[7*m+3+t]) begin
        $display("FAIL tile %0d map %0d lane checksum %h expected %h", t, m, checksum, maps[7*m+3+t]);
        errors = errors + 1;
      end
    end
  endtask

  integer m;
  initial begin
    wait (received == `TB_RECORDS);
    repeat (200) @(posedge clk);
    for (m = 0; m < `TB_MAPS; m = m + 1) begin
      check_tile(0, m, dut.g_strip[0].u_tile.map_config0[m], dut.g_strip[0].u_tile.map_config1[m], dut.g_strip[0].u_tile.map_config2[m], dut.g_strip[0].u_tile.map_checksum[m]);
      check_tile(1, m, dut.g_strip[1].u_tile.map_config0[m], dut.g_strip[1].u_tile.map_config1[m], dut.g_strip[1].u_tile.map_config2[m], dut.g_strip[1].u_tile.map_checksum[m]);
      check_tile(2, m, dut.g_strip[2].u_tile.map_config0[m], dut.g_strip[2].u_tile.map_config1[m], dut.g_strip[2].u_tile.map_config2[m], dut.g_strip[2].u_tile.map_checksum[m]);
      check_tile(3, m, dut.g_strip[3].u_tile.map_config0[m], dut.g_strip[3].u_tile.map_config1[m], dut.g_strip[3].u_tile.map_config2[m], dut.g_strip[3].u_tile.map_checksum[m]);
    end
    if (dut.g_strip[0].u_tile.map_count != `TB_MAPS) begin
      $display("FAIL %0d maps started in tile 0", dut.g_strip[0].u_tile.map_count);
      errors = errors + 1;
    end
    if (dut.g_strip[0].u_tile.halo_errors + dut.g_strip[1].u_tile.halo_errors + dut.g_strip[2].u_tile.halo_errors + dut.g_strip[3].u_tile.halo_errors != 0 || dut.g_strip[1].u_tile.halo_checks == 0) begin
      $display("FAIL halo exchange");
      errors = errors + 1;
    end
    if (dut.g_strip[0].u_tile.memory_errors + dut.g_strip[1].u_tile.memory_errors + dut.g_strip[2].u_tile.memory_errors + dut.g_strip[3].u_tile.memory_errors != 0 || dut.g_strip[3].u_tile.memory_checks == 0) begin
      $display("FAIL memory read back, %0d errors", dut.g_strip[0].u_tile.memory_errors);
      errors = errors + 1;
    end
    if (status_error !== 1'b1 || status_busy !== 1'b0) begin
      $display("FAIL status error %b busy %b", status_error, status_busy);
      errors = errors + 1;
    end
    $display("FIGURE selector_tail_cycles %0d", worst_tail);
    $display("FIGURE site_latency_cycles %0d", worst_bound);
    $display("drain held %0d cycles for the previous map's records", selector_wait_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(8.695 * 200000);
    $display("BENCH FAIL watchdog, %0d records of %0d, %0d beats", received, `TB_RECORDS, beat);
    $finish;
  end

endmodule
