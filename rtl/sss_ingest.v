// Stream port registers and packet parser.

`include "sss_params.vh"

module sss_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_reset_n,
  input  wire         scan_en,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,

  input  wire [12:0]  step_count,      // beat index while a map streams in
  input  wire         map_done,        // last step of the map issued
  output wire         map_beat,
  output wire         map_first,
  output wire         map_complete,
  output wire         map_abort,
  output wire [127:0] beat_data,

  output wire         config_send,
  output reg  [1:0]   config_index,
  output reg  [63:0]  config_word,
  output wire [7:0]   divert_coef,
  output wire [7:0]   exclusion_radius,
  output wire [3:0]   site_count,

  output reg          error_pending,
  output reg  [2:0]   error_cause,     // malformed-packet code of the pending error
  input  wire         error_accept,
  output wire         fault_seen,
  output wire         ingest_busy
);

  localparam [2:0] PACKET_IDLE   = 3'd0;
  localparam [2:0] CONFIG_SECOND = 3'd1;
  localparam [2:0] CONFIG_WORD1  = 3'd2;
  localparam [2:0] CONFIG_WORD2  = 3'd3;
  localparam [2:0] MAP_BEATS     = 3'd4;
  localparam [2:0] DROP_BEATS    = 3'd5;

  reg         ready;           // internal copy of s_axis_tready
  reg         wake_first;
  reg         wake_second;
  reg         beat_valid;
  reg [127:0] beat_tdata;
  reg         beat_tuser;
  reg         beat_tlast;
  reg [2:0]   state;
  reg [2:0]   state_next;
  reg         map_hold;
  reg         config_valid;
  reg [53:0]  staged_tile_word;  // beat 0 fields for configuration word 0
  reg [19:0]  staged_selector;   // beat 0 divert_coef, exclusion_radius, site_count
  reg [19:0]  committed_selector;
  reg         fault;
  reg [2:0]   fault_cause;

  // INPUT REGISTERS
  wire accept = s_axis_tvalid & ready;
  wire beat_clk;

  sss_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_tdata <= s_axis_tdata;
    beat_tuser <= s_axis_tuser;
    beat_tlast <= s_axis_tlast;
  end

  assign beat_data = beat_tdata;

  // BEAT CHECKS
  wire final_beat = (step_count[10:0] == (`SSS_MAP_BEATS - 1));

  always @(*) begin
    case (state)
      PACKET_IDLE:   fault = beat_tuser ? beat_tlast : (~config_valid | beat_tlast);
      CONFIG_SECOND: fault = ~(beat_tuser & beat_tlast);
      MAP_BEATS:     fault = beat_tuser | (beat_tlast ^ final_beat);
      default:       fault = 1'b0;
    endcase
  end

  assign fault_seen = beat_valid & fault;

  // FAULT CAUSE
  // A beat that breaks two rules gets the lower code. The value is used only
  // while fault is high.
  always @(*) begin
    case (state)
      PACKET_IDLE:   fault_cause = beat_tuser ? 3'd1 : (config_valid ? 3'd5 : 3'd4);
      CONFIG_SECOND: fault_cause = beat_tlast ? 3'd3 : 3'd2;
      MAP_BEATS:     fault_cause = (beat_tlast ^ final_beat) ? (final_beat ? 3'd6 : 3'd5) : 3'd7;
      default:       fault_cause = 3'd0;
    endcase
  end

  // PARSER
  wire can_process = beat_valid & ~map_hold & ~error_pending;
  wire config_hold = (state == CONFIG_SECOND) & ~fault;
  wire consume = can_process & ~config_hold & (state != CONFIG_WORD1);

  wire first_beat = consume & (state == PACKET_IDLE);
  wire config_first = first_beat & beat_tuser & ~beat_tlast;
  wire error_end = consume & beat_tlast & (fault | (state == DROP_BEATS));
  wire drop_start = consume & fault & ~beat_tlast;
  wire fault_taken = consume & fault;
  wire commit = consume & (state == CONFIG_WORD2);

  assign map_first = first_beat & ~beat_tuser & ~fault;
  assign map_beat = map_first | (consume & (state == MAP_BEATS) & ~fault);
  assign map_complete = consume & (state == MAP_BEATS) & ~fault & final_beat;
  assign map_abort = consume & (state == MAP_BEATS) & fault;

  always @(*) begin
    state_next = state;
    if (drop_start)
      state_next = DROP_BEATS;
    else if (error_end | map_complete | commit)
      state_next = PACKET_IDLE;
    else if (config_first)
      state_next = CONFIG_SECOND;
    else if (map_first)
      state_next = MAP_BEATS;
    else if (can_process & config_hold)
      state_next = CONFIG_WORD1;
    else if (state == CONFIG_WORD1)
      state_next = CONFIG_WORD2;
  end

  // TREADY
  // The D input never sees s_axis_tvalid. A beat accepted in the cycle where
  // TREADY is still high waits in the input register until the hold ends.
  wire map_hold_next = (map_hold & ~map_done) | map_complete;
  wire error_pending_next = (error_pending & ~error_accept) | error_end;
  wire second_beat_stall = (state_next == CONFIG_SECOND) & ready;
  wire ready_next = ready_reset_n & wake_second & ~map_hold_next & ~error_pending_next & ~second_beat_stall & (state_next != CONFIG_WORD1);

  always @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

  // CONTROL REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      wake_first <= 1'b0;
      wake_second <= 1'b0;
      beat_valid <= 1'b0;
      state <= PACKET_IDLE;
      map_hold <= 1'b0;
      error_pending <= 1'b0;
      error_cause <= 3'd0;
      config_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      wake_first <= 1'b1;
      wake_second <= wake_first;
      beat_valid <= accept | (beat_valid & ~consume);
      state <= state_next;
      map_hold <= map_hold_next;
      error_pending <= error_pending_next;
      if (fault_taken)
        error_cause <= fault_cause;
      if (commit)
        config_valid <= 1'b1;
      else if (first_beat & ~beat_tuser)
        config_valid <= 1'b0;
    end
  end

  // CONFIGURATION STAGING
  wire staging_clk;
  wire commit_clk;

  sss_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (config_first),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk) begin
    staged_tile_word <= {beat_tdata[55:48], beat_tdata[46:40], beat_tdata[38:0]};
    staged_selector <= beat_tdata[75:56];
  end

  sss_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge commit_clk) begin
    committed_selector <= staged_selector;
  end

  assign divert_coef = committed_selector[7:0];
  assign exclusion_radius = committed_selector[15:8];
  assign site_count = committed_selector[19:16];

  // CONFIGURATION WORDS
  assign config_send = (can_process & config_hold) | (state == CONFIG_WORD1) | (state == CONFIG_WORD2);

  always @(*) begin
    case (state)
      CONFIG_WORD1: begin
        config_index = 2'd1;
        config_word = beat_tdata[63:0];
      end
      CONFIG_WORD2: begin
        config_index = 2'd2;
        config_word = beat_tdata[127:64];
      end
      default: begin
        config_index = 2'd0;
        config_word = {8'h00, staged_tile_word[53:46], 1'b0, staged_tile_word[45:39], 1'b0, staged_tile_word[38:0]};
      end
    endcase
  end

  assign ingest_busy = beat_valid | (state != PACKET_IDLE) | config_valid | map_hold | error_pending;

endmodule
