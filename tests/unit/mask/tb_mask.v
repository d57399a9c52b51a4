// Four mask front ends with the halo feeder, checked against the model's hazard and mask files.

`timescale 1ns/1ps
`include "sss_params.vh"

module tb_mask;

  localparam CELLS = 128 * 128;
  localparam MAX_MAPS = 16;
  localparam LAST_STEP = `SSS_DILATE_STEP + `SSS_MAP_BEATS + 8;
  localparam HAZARD_STEP = 22;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg [15:0] elevation [0:MAX_MAPS*CELLS-1];
  reg        hazard [0:MAX_MAPS*CELLS-1];
  reg        mask [0:MAX_MAPS*CELLS-1];
  reg [47:0] config_word [0:MAX_MAPS-1];

  reg        lane_advance = 1'b0;
  reg [12:0] step_index = 13'd0;
  reg [15:0] slope_threshold = 16'd0;
  reg [15:0] roughness_threshold = 16'd0;
  reg [63:0] lane_data [0:3];

  wire [1:0] hazard_pair [0:3];
  wire [1:0] dilated_mask [0:3];
  reg  [1:0] out_mask [0:3];
  reg  [1:0] west_feed [0:3];
  reg  [1:0] east_feed [0:3];

  // TILES AND FEEDER
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : tile
      sss_tile_mask u_mask (
        .clk                 (clk),
        .scan_en             (1'b0),
        .lane_advance        (lane_advance),
        .step_index          (step_index),
        .lane_data           (lane_data[t]),
        .west_in_mask        (west_feed[t]),
        .east_in_mask        (east_feed[t]),
        .slope_threshold     (slope_threshold),
        .roughness_threshold (roughness_threshold),
        .hazard_pair         (hazard_pair[t]),
        .dilated_mask        (dilated_mask[t])
      );

      always @(posedge clk) begin
        if (lane_advance) begin
          out_mask[t] <= hazard_pair[t];
          west_feed[t] <= (t == 0) ? `SSS_HALO_EDGE : out_mask[(t+3)%4];
          east_feed[t] <= (t == 3) ? `SSS_HALO_EDGE : out_mask[(t+1)%4];
        end
      end
    end
  endgenerate

  // FRONT END CLOCK
  // The front end's own gate passes clock edges in steps 0 to SSS_DILATE_STEP + SSS_MAP_BEATS - 1
  // (2,202) and none after, which the outputs alone cannot show: rows 120 to 127 are masked
  // whatever their values. Every tile's gated clock is counted in the last step and after it.
  localparam FRONT_LAST = `SSS_DILATE_STEP + `SSS_MAP_BEATS - 1;
  integer front_late = 0;
  integer front_last_edges = 0;
  generate
    for (t = 0; t < 4; t = t + 1) begin : front
      always @(posedge tile[t].u_mask.front_clk) begin
        if (step_index > FRONT_LAST)
          front_late = front_late + 1;
        if (step_index == FRONT_LAST && lane_advance)
          front_last_edges = front_last_edges + 1;
      end
    end
  endgenerate

  // STIMULUS
  integer seed;
  integer maps;
  integer map;
  integer step;
  integer last;
  integer gap;
  integer pick;
  integer tile_number;
  integer errors = 0;
  integer hazard_checks = 0;
  integer mask_checks = 0;

  function [15:0] cell_value;
    input integer map_number;
    input integer row;
    input integer column;
    begin
      if (column < 0 || column > 127)
        cell_value = `SSS_ELEV_EDGE;
      else
        cell_value = elevation[map_number*CELLS + row*128 + column];
    end
  endfunction

  task drive_beat;
    input integer map_number;
    input integer beat;
    integer row;
    integer pair;
    integer base;
    integer index;
    begin
      row = beat / 16;
      pair = beat % 16;
      for (index = 0; index < 4; index = index + 1) begin
        base = 32 * index + 2 * pair;
        if (beat < `SSS_MAP_BEATS)
          lane_data[index] <= {cell_value(map_number, row, base + 32), cell_value(map_number, row, base + 1),
                               cell_value(map_number, row, base), cell_value(map_number, row, base - 31)};
        else
          lane_data[index] <= {$random(seed), $random(seed)};
      end
    end
  endtask

  // CHECKS
  task check_step;
    input integer map_number;
    input integer s;
    integer index;
    integer row;
    integer pair;
    integer column;
    reg [1:0] expected;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        if (s >= HAZARD_STEP && s < HAZARD_STEP + `SSS_MAP_BEATS) begin
          row = (s - HAZARD_STEP) / 16;
          pair = ((s - HAZARD_STEP) % 16 + 1) % 16;
          column = 32 * index + 2 * pair;
          expected = {hazard[map_number*CELLS + row*128 + column + 1], hazard[map_number*CELLS + row*128 + column]};
          hazard_checks = hazard_checks + 1;
          if (hazard_pair[index] !== expected) begin
            errors = errors + 1;
            if (errors < 20)
              $display("map %0d step %0d tile %0d: hazard (%0d,%0d) is %b, expected %b", map_number, s, index, row, column, hazard_pair[index], expected);
          end
        end
        if (s >= `SSS_DILATE_STEP && s < `SSS_DILATE_STEP + `SSS_MAP_BEATS) begin
          row = (s - `SSS_DILATE_STEP) / 16;
          pair = (s - `SSS_DILATE_STEP) % 16;
          column = 32 * index + 2 * pair;
          expected = {mask[map_number*CELLS + row*128 + column + 1], mask[map_number*CELLS + row*128 + column]};
          mask_checks = mask_checks + 1;
          if (dilated_mask[index] !== expected) begin
            errors = errors + 1;
            if (errors < 20)
              $display("map %0d step %0d tile %0d: mask (%0d,%0d) is %b, expected %b", map_number, s, index, row, column, dilated_mask[index], expected);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("maps=%d", maps))
      maps = 1;
    $readmemh("map.hex", elevation, 0, maps*CELLS-1);
    $readmemb("hazard.hex", hazard, 0, maps*CELLS-1);
    $readmemb("mask.hex", mask, 0, maps*CELLS-1);
    $readmemh("config.hex", config_word, 0, maps-1);
    for (tile_number = 0; tile_number < 4; tile_number = tile_number + 1)
      lane_data[tile_number] = {$random(seed), $random(seed)};

    for (map = 0; map < maps; map = map + 1) begin
      slope_threshold <= config_word[map][31:16];
      roughness_threshold <= config_word[map][15:0];
      last = (config_word[map][47:32] != 0) ? config_word[map][47:32] - 1 : LAST_STEP;
      for (step = 0; step <= last; step = step + 1) begin
        pick = {$random(seed)} % 100;
        gap = (pick < 70) ? 0 : (pick < 97) ? 1 + {$random(seed)} % 3 : 10 + {$random(seed)} % 40;
        repeat (gap) begin
          @(posedge clk);
          lane_advance <= 1'b0;
          lane_data[0] <= {$random(seed), $random(seed)};
        end
        @(posedge clk);
        lane_advance <= 1'b1;
        step_index <= step;
        drive_beat(map, step);
        @(negedge clk);
        check_step(map, step);
      end
      @(posedge clk);
      lane_advance <= 1'b0;
      repeat ({$random(seed)} % 20) @(posedge clk);
    end

    $display("maps %0d, hazard pairs checked %0d, mask pairs checked %0d, errors %0d", maps, hazard_checks, mask_checks, errors);
    $display("front end clock: %0d edges after step %0d, %0d edges with lane_advance in it", front_late, FRONT_LAST, front_last_edges);
    if (front_late != 0 || front_last_edges == 0)
      errors = errors + 1;
    if (errors == 0 && mask_checks > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
