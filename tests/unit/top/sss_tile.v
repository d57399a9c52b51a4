// Testbench stand-in for the tile: records its lanes and replays a score stream.

`include "sss_params.vh"

module sss_tile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire [1:0]  tile_index,
  input  wire        lane_advance,
  input  wire [63:0] lane_data,
  input  wire        lane_config_valid,
  input  wire [1:0]  lane_config_index,
  output reg  [9:0]  west_out,
  output reg  [9:0]  east_out,
  input  wire [9:0]  west_in,
  input  wire [9:0]  east_in,
  output reg         mem_enable,
  output reg         mem_write,
  output reg  [8:0]  mem_address,
  output reg  [63:0] mem_write_data,
  input  wire [63:0] mem_read_data,
  output reg         score_valid,
  output reg  [6:0]  score_row,
  output reg  [3:0]  score_pair,
  output reg  [7:0]  score_low,
  output reg  [7:0]  score_high
);

  localparam integer BACKWARD_START = `SSS_MAP_STEPS - 2102;

  assign scan_out = 2'b00;

  reg         reset_stage;
  wire        tile_reset_n = test_mode ? rst_n : reset_stage;
  reg [12:0]  step_count;
  reg         lane_first;
  wire [12:0] step_index = lane_first ? 13'd0 : step_count;

  always @(posedge clk or negedge tile_reset_n)
    if (!tile_reset_n)
      lane_first <= 1'b0;
    else if (lane_config_valid && (lane_config_index == 2'd0))
      lane_first <= 1'b1;
    else if (lane_advance)
      lane_first <= 1'b0;
  reg [7:0]   scores [0:4095];
  reg [63:0]  config_word [0:2];
  reg [63:0]  checksum;
  integer     map_count;
  integer     halo_checks;
  integer     halo_errors;
  integer     memory_checks;
  integer     memory_errors;
  reg [63:0]  map_config0 [0:15];
  reg [63:0]  map_config1 [0:15];
  reg [63:0]  map_config2 [0:15];
  reg [63:0]  map_checksum [0:15];

  function [63:0] memory_pattern;
    input [8:0] address;
    begin
      memory_pattern = {tile_index, 5'd0, address, 16'hA5C3, 7'd0, address, 5'd0, tile_index, 7'd0, address};
    end
  endfunction

  integer k;
  initial begin
    map_count = 0;
    halo_checks = 0;
    halo_errors = 0;
    memory_checks = 0;
    memory_errors = 0;
    for (k = 0; k < 16; k = k + 1) begin
      map_config0[k] = 64'd0;
      map_config1[k] = 64'd0;
      map_config2[k] = 64'd0;
      map_checksum[k] = 64'd0;
    end
  end

  always @(posedge clk) begin
    reset_stage <= rst_n;
  end

  // CONFIGURATION
  always @(posedge clk) begin
    if (lane_config_valid)
      config_word[lane_config_index] <= lane_data;
  end

  // STEPS
  integer backward;
  integer row;
  integer pair;
  reg [63:0] next_checksum;

  always @(posedge clk or negedge tile_reset_n) begin
    if (!tile_reset_n) begin
      step_count <= 13'd0;
      score_valid <= 1'b0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      west_out <= 10'd0;
      east_out <= 10'd0;
    end else begin
      score_valid <= 1'b0;
      if (lane_advance) begin
        step_count <= step_index + 13'd1;

        // lanes and configuration
        if (step_index < `SSS_MAP_BEATS) begin
          scores[2 * step_index] <= lane_data[23:16];
          scores[2 * step_index + 1] <= lane_data[39:32];
          next_checksum = (step_index == 0) ? lane_data : (checksum * 31 + lane_data);
          checksum <= next_checksum;
          if (step_index == 0) begin
            map_config0[map_count] <= config_word[0];
            map_config1[map_count] <= config_word[1];
            map_config2[map_count] <= config_word[2];
            map_count = map_count + 1;
          end
          if (step_index == `SSS_MAP_BEATS - 1)
            map_checksum[map_count - 1] <= next_checksum;
        end

        // halo exchange, two steps from a neighbour
        west_out <= {step_index[7:0], tile_index};
        east_out <= {step_index[7:0], tile_index};
        if (step_index >= 2) begin
          halo_checks = halo_checks + 1;
          if (west_in != ((tile_index == 2'd0) ? `SSS_HALO_EDGE : {step_index[7:0] - 8'd2, tile_index - 2'd1}))
            halo_errors = halo_errors + 1;
          if (east_in != ((tile_index == 2'd3) ? `SSS_HALO_EDGE : {step_index[7:0] - 8'd2, tile_index + 2'd1}))
            halo_errors = halo_errors + 1;
        end

        // memory: writes during ingest, reads back in the drain
        mem_enable <= (step_index < 16) | ((step_index >= 2060) & (step_index < 2076));
        mem_write <= (step_index < 16);
        mem_address <= (step_index < 16) ? step_index[8:0] : (step_index[8:0] - 9'd12);
        mem_write_data <= memory_pattern(step_index[8:0]);
        if ((step_index >= 2063) & (step_index < 2079)) begin
          memory_checks = memory_checks + 1;
          if (mem_read_data != memory_pattern(step_index - 13'd2063))
            memory_errors = memory_errors + 1;
        end

        // backward score stream
        backward = step_index - BACKWARD_START - 18 * (3 - tile_index);
        if ((backward >= 0) & (backward < `SSS_MAP_BEATS)) begin
          row = 127 - backward / 16;
          pair = 15 - backward % 16;
          score_valid <= 1'b1;
          score_row <= row;
          score_pair <= pair;
          score_low <= scores[32 * row + 2 * pair];
          score_high <= scores[32 * row + 2 * pair + 1];
        end
      end
    end
  end

endmodule
