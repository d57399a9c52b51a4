// Four tiles with their halo feeder and SRAM models, driven by a random step pattern.

`timescale 1ns/1ps
`include "sss_params.vh"

module tb_tile;

  parameter MAPS = 6;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          lane_advance = 1'b0;
  reg  [63:0]  lane_data = 64'd0;
  reg          lane_config_valid = 1'b0;
  reg  [1:0]   lane_config_index = 2'd0;

  reg  [127:0] mask_rows [0:128*MAPS-1];
  reg  [63:0]  config_words [0:4*MAPS-1];
  integer      map_index = 0;
  integer      map_open = 0;
  integer      log_file;
  integer      seed;

  wire [39:0]  west_out;
  wire [39:0]  east_out;
  reg  [39:0]  west_feed;
  reg  [39:0]  east_feed;
  wire [3:0]   score_valid;
  wire [27:0]  score_row;
  wire [15:0]  score_pair;
  wire [31:0]  score_low;
  wire [31:0]  score_high;

  always #5 clk = ~clk;

  // HALO FEEDER
  always @(posedge clk)
    if (lane_advance) begin
      west_feed <= {east_out[29:0], `SSS_HALO_EDGE};
      east_feed <= {`SSS_HALO_EDGE, west_out[39:10]};
    end

  // TILES AND SRAM MODELS
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : strip
      wire        mem_enable;
      wire        mem_write;
      wire [8:0]  mem_address;
      wire [63:0] mem_write_data;
      reg  [63:0] memory [0:511];
      reg  [63:0] macro_data;
      reg         read_pending = 1'b0;
      reg  [63:0] read_register;
      integer     word;

      initial
        for (word = 0; word < 512; word = word + 1)
          memory[word] = {$random, $random};

      always @(posedge clk) begin
        read_pending <= 1'b0;
        if (lane_advance && mem_enable) begin
          if (mem_write)
            memory[mem_address] <= mem_write_data;
          else begin
            macro_data <= memory[mem_address];
            read_pending <= 1'b1;
          end
        end
        if (read_pending)
          read_register <= macro_data;
      end

      sss_tile u_tile (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (2'b00),
        .scan_out          (),
        .tile_index        (t[1:0]),
        .lane_advance      (lane_advance),
        .lane_data         (lane_data),
        .lane_config_valid (lane_config_valid),
        .lane_config_index (lane_config_index),
        .west_out          (west_out[10*t +: 10]),
        .east_out          (east_out[10*t +: 10]),
        .west_in           (west_feed[10*t +: 10]),
        .east_in           (east_feed[10*t +: 10]),
        .mem_enable        (mem_enable),
        .mem_write         (mem_write),
        .mem_address       (mem_address),
        .mem_write_data    (mem_write_data),
        .mem_read_data     (read_register),
        .score_valid       (score_valid[t]),
        .score_row         (score_row[7*t +: 7]),
        .score_pair        (score_pair[4*t +: 4]),
        .score_low         (score_low[8*t +: 8]),
        .score_high        (score_high[8*t +: 8])
      );

      always @(posedge clk)
        if (score_valid[t]) begin
          if (map_open)
            $fwrite(log_file, "score %0d %0d %0d %0d %0d %0d\n", map_index, t,
                    score_row[7*t +: 7], score_pair[4*t +: 4], score_low[8*t +: 8], score_high[8*t +: 8]);
          else
            $fwrite(log_file, "late %0d %0d\n", map_index, t);
        end
    end
  endgenerate

  // STEP PATTERN
  task idle(input integer cycles);
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        @(negedge clk);
        lane_advance = 1'b0;
        lane_config_valid = 1'b0;
      end
    end
  endtask

  task configure(input integer map);
    integer word;
    begin
      for (word = 0; word < 3; word = word + 1) begin
        @(negedge clk);
        lane_config_valid = 1'b1;
        lane_config_index = word;
        lane_data = config_words[4*map + word];
      end
      idle(2);
    end
  endtask

  task run_map(input integer map);
    integer step;
    integer last;
    begin
      last = config_words[4*map + 3];
      if (last == 0)
        last = `SSS_MAP_STEPS - 1;
      map_open = 1;
      for (step = 0; step <= last; step = step + 1) begin
        if (($random(seed) & 7) < ((step < `SSS_MAP_BEATS) ? 2 : 1))
          idle(1 + ($random(seed) & 3));
        @(negedge clk);
        lane_advance = 1'b1;
        lane_data = {$random(seed), $random(seed)};
      end
      // The last scores leave in the cycle after the last step.
      idle(2);
      map_open = 0;
      idle(3 + ($random(seed) & 15));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("mask.hex", mask_rows);
    $readmemh("config.hex", config_words);
    log_file = $fopen("scores.log", "w");
    idle(10);
    rst_n = 1'b1;
    idle(10);
    for (map_index = 0; map_index < MAPS; map_index = map_index + 1) begin
      configure(map_index);
      run_map(map_index);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
