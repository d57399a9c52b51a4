// Step sequencing of a map through ingest, drain and backward pass.

`include "sss_params.vh"

module sss_phase_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        map_beat,
  input  wire        map_first,
  input  wire        map_complete,
  input  wire        map_abort,
  input  wire        selector_free,

  output wire        step_strobe,
  output reg  [12:0] step_count,
  output wire        map_done,
  output wire        selector_take,
  output wire        map_active
);

  localparam [1:0] PHASE_IDLE    = 2'd0;
  localparam [1:0] PHASE_INGEST  = 2'd1;
  localparam [1:0] PHASE_WAIT    = 2'd2;
  localparam [1:0] PHASE_RUN     = 2'd3;

  reg [1:0] phase;

  // STEPS
  wire running = (phase == PHASE_RUN);

  assign step_strobe = map_beat | running;
  assign map_done = running & (step_count == (`SSS_MAP_STEPS - 1));

  // The backward pass of this map must not start before the selector has
  // handed over every record of the previous map, so the drain waits here.
  assign selector_take = (phase == PHASE_WAIT) & selector_free;
  assign map_active = (phase != PHASE_IDLE);

  // PHASE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (map_first)
            phase <= PHASE_INGEST;
        end
        PHASE_INGEST: begin
          if (map_abort)
            phase <= PHASE_IDLE;
          else if (map_complete)
            phase <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          if (selector_free)
            phase <= PHASE_RUN;
        end
        default: begin
          if (map_done)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // STEP COUNTER
  wire count_clk;

  sss_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (step_strobe),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      step_count <= 13'd0;
    else if (map_first)
      step_count <= 13'd1;
    else
      step_count <= step_count + 13'd1;
  end

endmodule
