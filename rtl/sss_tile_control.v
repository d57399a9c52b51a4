// Step counter and pass start decodes of one tile.

`include "sss_params.vh"

module sss_tile_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        lane_advance,
  input  wire        lane_first,
  input  wire [1:0]  tile_index,
  output wire [12:0] step_index,
  output reg         forward_start,    // forward pass is loaded at the end of this step
  output reg         backward_start    // backward pass is loaded at the end of this step
);

  reg  [12:0] step_count;
  reg  [12:0] forward_start_step;
  reg  [12:0] backward_start_step;

  wire step_clk;

  sss_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (lane_advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // STEP COUNTER
  assign step_index = lane_first ? 13'd0 : step_count;

  always @(posedge step_clk or negedge rst_n)
    if (!rst_n)
      step_count <= 13'd0;
    else
      step_count <= step_index + 13'd1;

  // WAVEFRONT OFFSETS
  // The decodes fire two steps ahead of the forward pass's first precompute
  // and five steps ahead of the backward pass's first compute.
  always @(*)
    case (tile_index)
      2'd0:    forward_start_step = `SSS_FORWARD_STEP - 3;
      2'd1:    forward_start_step = `SSS_FORWARD_STEP - 3 + `SSS_WAVEFRONT_STEPS;
      2'd2:    forward_start_step = `SSS_FORWARD_STEP - 3 + 2 * `SSS_WAVEFRONT_STEPS;
      default: forward_start_step = `SSS_FORWARD_STEP - 3 + 3 * `SSS_WAVEFRONT_STEPS;
    endcase

  always @(*)
    case (tile_index)
      2'd0:    backward_start_step = `SSS_BACKWARD_STEP - 6 + 3 * `SSS_WAVEFRONT_STEPS;
      2'd1:    backward_start_step = `SSS_BACKWARD_STEP - 6 + 2 * `SSS_WAVEFRONT_STEPS;
      2'd2:    backward_start_step = `SSS_BACKWARD_STEP - 6 + `SSS_WAVEFRONT_STEPS;
      default: backward_start_step = `SSS_BACKWARD_STEP - 6;
    endcase

  // START DECODES
  always @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      forward_start  <= 1'b0;
      backward_start <= 1'b0;
    end else begin
      forward_start  <= !lane_first && (step_index == forward_start_step);
      backward_start <= !lane_first && (step_index == backward_start_step);
    end

endmodule
