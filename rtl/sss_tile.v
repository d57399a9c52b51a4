// One 32-column strip of the safe-site pipeline, hardened once and placed four times.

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
  output wire [63:0] mem_write_data,
  input  wire [63:0] mem_read_data,
  output wire        score_valid,
  output wire [6:0]  score_row,
  output wire [3:0]  score_pair,
  output wire [7:0]  score_low,
  output wire [7:0]  score_high
);

  wire         tile_rst_n;
  wire [12:0]  step_index;
  wire         forward_start;
  wire         backward_start;

  wire [15:0]  slope_threshold;
  wire [15:0]  roughness_threshold;
  wire [6:0]   aim_row;
  wire [6:0]   aim_col;
  wire [7:0]   fuel_coef;
  wire [127:0] safety_table;

  wire [1:0]   hazard_pair;
  wire [1:0]   dilated_mask;
  wire [1:0]   skewed_mask;

  wire [15:0]  position0;
  wire [15:0]  position1;
  wire [15:0]  position2;
  wire [15:0]  position13;
  wire [15:0]  position14;
  wire [15:0]  position15;

  wire         forward_valid;
  wire [7:0]   forward_even;
  wire [7:0]   forward_odd;
  wire         write_request;
  wire [8:0]   write_address;

  wire         backward_valid;
  wire [7:0]   backward_even;
  wire [7:0]   backward_odd;
  wire         read_request;
  wire [8:0]   read_address;
  wire [10:0]  lead_position;
  wire         score_stage;

  wire         step_clk;

  // Chains are inserted and stitched by the flow.
  assign scan_out = 2'b00;

  // RESET AND CONTROL
  sss_tile_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .tile_rst_n (tile_rst_n)
  );

  // FIRST STEP
  // Configuration word 0 comes ahead of every map that reaches the tiles, so
  // the tile marks its next step as step 0 from a register, not from a port.
  reg first_step;

  always @(posedge clk or negedge tile_rst_n)
    if (!tile_rst_n)
      first_step <= 1'b0;
    else if (lane_config_valid && (lane_config_index == 2'd0))
      first_step <= 1'b1;
    else if (lane_advance)
      first_step <= 1'b0;

  sss_tile_control u_control (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .lane_advance   (lane_advance),
    .lane_first     (first_step),
    .tile_index     (tile_index),
    .step_index     (step_index),
    .forward_start  (forward_start),
    .backward_start (backward_start)
  );

  sss_tile_config u_config (
    .clk                 (clk),
    .scan_en             (scan_en),
    .lane_config_valid   (lane_config_valid),
    .lane_config_index   (lane_config_index),
    .lane_data           (lane_data),
    .slope_threshold     (slope_threshold),
    .roughness_threshold (roughness_threshold),
    .aim_row             (aim_row),
    .aim_col             (aim_col),
    .fuel_coef           (fuel_coef),
    .safety_table        (safety_table)
  );

  // MASK FRONT END
  sss_tile_mask u_mask (
    .clk                 (clk),
    .scan_en             (scan_en),
    .lane_advance        (lane_advance),
    .step_index          (step_index),
    .lane_data           (lane_data),
    .west_in_mask        (west_in[1:0]),
    .east_in_mask        (east_in[1:0]),
    .slope_threshold     (slope_threshold),
    .roughness_threshold (roughness_threshold),
    .hazard_pair         (hazard_pair),
    .dilated_mask        (dilated_mask)
  );

  sss_tile_skew_buffer u_skew_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .tile_index   (tile_index),
    .dilated_mask (dilated_mask),
    .skewed_mask  (skewed_mask)
  );

  // DISTANCE PASSES
  sss_tile_row_store u_row_store (
    .clk            (clk),
    .scan_en        (scan_en),
    .lane_advance   (lane_advance),
    .shift_forward  (forward_valid),
    .shift_backward (backward_valid),
    .forward_pair   ({forward_odd, forward_even}),
    .backward_pair  ({backward_odd, backward_even}),
    .position0      (position0),
    .position1      (position1),
    .position2      (position2),
    .position13     (position13),
    .position14     (position14),
    .position15     (position15)
  );

  sss_tile_forward u_forward (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .lane_advance  (lane_advance),
    .lane_first    (first_step),
    .start         (forward_start),
    .mask          (skewed_mask),
    .west_distance (west_in[9:2]),
    .east_distance (east_in[9:2]),
    .store_low     (position0),
    .store_middle  (position1),
    .store_high    (position2),
    .compute_valid (forward_valid),
    .even_distance (forward_even),
    .odd_distance  (forward_odd),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (mem_write_data)
  );

  sss_tile_backward u_backward (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .lane_advance  (lane_advance),
    .lane_first    (first_step),
    .start         (backward_start),
    .read_data     (mem_read_data),
    .west_distance (west_in[9:2]),
    .east_distance (east_in[9:2]),
    .store_west    (position13),
    .store_middle  (position14),
    .store_east    (position15),
    .lead_position (lead_position),
    .compute_valid (backward_valid),
    .score_valid   (score_stage),
    .even_distance (backward_even),
    .odd_distance  (backward_odd),
    .read_request  (read_request),
    .read_address  (read_address)
  );

  sss_tile_score u_score (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .lane_advance  (lane_advance),
    .lane_first    (first_step),
    .tile_index    (tile_index),
    .aim_row       (aim_row),
    .aim_col       (aim_col),
    .fuel_coef     (fuel_coef),
    .safety_table  (safety_table),
    .lead_position (lead_position),
    .score_stage   (score_stage),
    .distance_pair (position0),
    .score_valid   (score_valid),
    .score_row     (score_row),
    .score_pair    (score_pair),
    .score_low     (score_low),
    .score_high    (score_high)
  );

  // HALO AND SRAM PORT REGISTERS
  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always @(posedge step_clk) begin
    west_out    <= {(backward_valid ? backward_even : forward_even), hazard_pair};
    east_out    <= {(backward_valid ? backward_odd : forward_odd), hazard_pair};
    mem_address <= write_request ? write_address : read_address;
  end

  // A request left by an abandoned map is dropped in step 0.
  always @(posedge step_clk or negedge tile_rst_n)
    if (!tile_rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= !first_step && (write_request || read_request);
      mem_write  <= write_request;
    end

endmodule
