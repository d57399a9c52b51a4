// Mask front end of the tile: hazard flags, halo exchange, window file and disk dilation.

`include "sss_params.vh"

module sss_tile_mask (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire [12:0] step_index,
  input  wire [63:0] lane_data,
  input  wire [1:0]  west_in_mask,
  input  wire [1:0]  east_in_mask,
  input  wire [15:0] slope_threshold,
  input  wire [15:0] roughness_threshold,
  output wire [1:0]  hazard_pair,
  output wire [1:0]  dilated_mask
);

  // SCHEDULE
  // HAZARD_STEP follows from the line buffer and hazard pipeline. A row is
  // written once the east neighbour's pair 0 has come back through the
  // halo registers, and row r+7 must be in the file before row r is read.
  localparam HAZARD_STEP = 22;
  localparam WRITE_STEP = HAZARD_STEP + 18;
  localparam READ_STEP = `SSS_DILATE_STEP - 2;

  // FRONT END CLOCK
  // The last output of a map, pair 15 of row 127 on dilated_mask, is taken
  // in step LAST_STEP. The front end's clock then stops, and its registers
  // keep their values over the drain and the backward pass, where nothing
  // reads them. The gate's enable comes from the step counter's registers
  // alone, so that lane_advance keeps a single AND to each unit gate's
  // enable; the unit gates sit behind this one.
  localparam [12:0] LAST_STEP = `SSS_DILATE_STEP + `SSS_MAP_BEATS - 1;
  wire front_clk;

  sss_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (step_index <= LAST_STEP),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // LINE BUFFER
  wire [31:0] pair_new;
  wire [31:0] pair_mid;
  wire [31:0] pair_old;
  wire [47:0] west_column;
  wire [47:0] east_column;

  sss_tile_line_buffer u_line_buffer (
    .clk          (front_clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .step_index   (step_index),
    .lane_data    (lane_data),
    .pair_new     (pair_new),
    .pair_mid     (pair_mid),
    .pair_old     (pair_old),
    .west_column  (west_column),
    .east_column  (east_column)
  );

  // HAZARD
  sss_tile_hazard #(
    .HAZARD_STEP (HAZARD_STEP)
  ) u_hazard (
    .clk                 (front_clk),
    .scan_en             (scan_en),
    .lane_advance        (lane_advance),
    .step_index          (step_index),
    .slope_threshold     (slope_threshold),
    .roughness_threshold (roughness_threshold),
    .pair_new            (pair_new),
    .pair_mid            (pair_mid),
    .pair_old            (pair_old),
    .west_column         (west_column),
    .east_column         (east_column),
    .hazard_pair         (hazard_pair)
  );

  // ROW ASSEMBLY
  wire [45:0] mask_row;

  sss_tile_row_assembly #(
    .HAZARD_STEP (HAZARD_STEP)
  ) u_row_assembly (
    .clk          (front_clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .step_index   (step_index),
    .hazard_pair  (hazard_pair),
    .west_in_mask (west_in_mask),
    .east_in_mask (east_in_mask),
    .mask_row     (mask_row)
  );

  // WINDOW FILE
  wire [239:0] window;

  sss_tile_window_file #(
    .WRITE_STEP (WRITE_STEP),
    .READ_STEP  (READ_STEP)
  ) u_window_file (
    .clk          (front_clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .step_index   (step_index),
    .mask_row     (mask_row),
    .window       (window)
  );

  // DILATION
  sss_tile_dilation #(
    .READ_STEP (READ_STEP)
  ) u_dilation (
    .clk          (front_clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .step_index   (step_index),
    .window       (window),
    .dilated_mask (dilated_mask)
  );

endmodule
