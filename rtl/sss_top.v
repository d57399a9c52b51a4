// Safe-site selector top: ingest, tiles, memories and site selection.

`include "sss_params.vh"

module sss_top (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [63:0]  site_data,
  output wire         site_valid,
  input  wire         site_ready,

  output wire         status_busy,
  output wire         status_error,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // RESET
  wire ready_reset_n;
  wire logic_reset_n;

  sss_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ready_reset_n (ready_reset_n),
    .logic_reset_n (logic_reset_n)
  );

  // INGEST
  wire [12:0]  step_count;
  wire         map_done;
  wire         map_beat;
  wire         map_first;
  wire         map_complete;
  wire         map_abort;
  wire [127:0] beat_data;
  wire         config_send;
  wire [1:0]   config_index;
  wire [63:0]  config_word;
  wire [7:0]   divert_coef;
  wire [7:0]   exclusion_radius;
  wire [3:0]   site_count;
  wire         error_pending;
  wire [2:0]   error_cause;
  wire         error_accept;
  wire         fault_seen;
  wire         ingest_busy;

  sss_ingest u_ingest (
    .clk              (clk),
    .rst_n            (logic_reset_n),
    .ready_reset_n    (ready_reset_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .step_count       (step_count),
    .map_done         (map_done),
    .map_beat         (map_beat),
    .map_first        (map_first),
    .map_complete     (map_complete),
    .map_abort        (map_abort),
    .beat_data        (beat_data),
    .config_send      (config_send),
    .config_index     (config_index),
    .config_word      (config_word),
    .divert_coef      (divert_coef),
    .exclusion_radius (exclusion_radius),
    .site_count       (site_count),
    .error_pending    (error_pending),
    .error_cause      (error_cause),
    .error_accept     (error_accept),
    .fault_seen       (fault_seen),
    .ingest_busy      (ingest_busy)
  );

  // PHASE CONTROL
  wire step_strobe;
  wire selector_take;
  wire selector_busy;
  wire map_active;

  sss_phase_control u_phase (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .scan_en       (scan_en),
    .map_beat      (map_beat),
    .map_first     (map_first),
    .map_complete  (map_complete),
    .map_abort     (map_abort),
    .selector_free (~selector_busy & ~site_valid),
    .step_strobe   (step_strobe),
    .step_count    (step_count),
    .map_done      (map_done),
    .selector_take (selector_take),
    .map_active    (map_active)
  );

  // TILES WITH THEIR LANES AND MEMORIES
  wire [3:0]  lane_advance;
  wire [39:0] west_out;
  wire [39:0] east_out;
  wire [39:0] west_in;
  wire [39:0] east_in;
  wire [3:0]  score_valid;
  wire [27:0] score_row;
  wire [15:0] score_pair;
  wire [31:0] score_low;
  wire [31:0] score_high;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_strip
      wire [15:0] east_even;
      wire [15:0] west_odd;
      wire [63:0] lane_data;
      wire        lane_config_valid;
      wire [1:0]  lane_config_index;
      wire        mem_enable;
      wire        mem_write;
      wire [8:0]  mem_address;
      wire [63:0] mem_write_data;
      wire [63:0] mem_read_data;

      // NEIGHBOUR COLUMNS
      if (t == 3) begin : g_east_edge
        assign east_even = `SSS_ELEV_EDGE;
      end else begin : g_east
        assign east_even = beat_data[32*t+47:32*t+32];
      end

      if (t == 0) begin : g_west_edge
        assign west_odd = `SSS_ELEV_EDGE;
      end else begin : g_west
        assign west_odd = beat_data[32*t-1:32*t-16];
      end

      sss_lane u_lane (
        .clk               (clk),
        .rst_n             (logic_reset_n),
        .scan_en           (scan_en),
        .step_strobe       (step_strobe),
        .map_beat          (map_beat),
        .map_slice         ({east_even, beat_data[32*t+31:32*t], west_odd}),
        .config_send       (config_send),
        .config_index      (config_index),
        .config_word       (config_word),
        .lane_advance      (lane_advance[t]),
        .lane_data         (lane_data),
        .lane_config_valid (lane_config_valid),
        .lane_config_index (lane_config_index)
      );

      sss_sram_wrapper u_memory (
        .clk            (clk),
        .rst_n          (logic_reset_n),
        .scan_en        (scan_en),
        .lane_advance   (lane_advance[t]),
        .mem_enable     (mem_enable),
        .mem_write      (mem_write),
        .mem_address    (mem_address),
        .mem_write_data (mem_write_data),
        .mem_read_data  (mem_read_data)
      );

      sss_tile u_tile (
        .clk               (clk),
        .rst_n             (logic_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (2'b00),
        .scan_out          (),
        .tile_index        (t[1:0]),
        .lane_advance      (lane_advance[t]),
        .lane_data         (lane_data),
        .lane_config_valid (lane_config_valid),
        .lane_config_index (lane_config_index),
        .west_out          (west_out[10*t+9:10*t]),
        .east_out          (east_out[10*t+9:10*t]),
        .west_in           (west_in[10*t+9:10*t]),
        .east_in           (east_in[10*t+9:10*t]),
        .mem_enable        (mem_enable),
        .mem_write         (mem_write),
        .mem_address       (mem_address),
        .mem_write_data    (mem_write_data),
        .mem_read_data     (mem_read_data),
        .score_valid       (score_valid[t]),
        .score_row         (score_row[7*t+6:7*t]),
        .score_pair        (score_pair[4*t+3:4*t]),
        .score_low         (score_low[8*t+7:8*t]),
        .score_high        (score_high[8*t+7:8*t])
      );
    end
  endgenerate

  // HALO FEEDER
  sss_halo_feeder u_halo (
    .clk          (clk),
    .scan_en      (scan_en),
    .lane_advance (lane_advance),
    .west_out     (west_out),
    .east_out     (east_out),
    .west_in      (west_in),
    .east_in      (east_in)
  );

  // SELECTOR
  wire        selector_record_valid;
  wire [26:0] selector_record;
  wire        selector_accept;
  wire        pick_adjusted;

  sss_selector u_selector (
    .clk                 (clk),
    .rst_n               (logic_reset_n),
    .scan_en             (scan_en),
    .take                (selector_take),
    .divert_coef_in      (divert_coef),
    .exclusion_radius_in (exclusion_radius),
    .site_count_in       (site_count),
    .score_valid         (score_valid),
    .score_row           (score_row),
    .score_pair          (score_pair),
    .score_low           (score_low),
    .score_high          (score_high),
    .record_valid        (selector_record_valid),
    .record              (selector_record),
    .pick_adjusted       (pick_adjusted),
    .record_accept       (selector_accept),
    .busy                (selector_busy)
  );

  // RECORD OUTPUT
  sss_record_output u_output (
    .clk             (clk),
    .rst_n           (logic_reset_n),
    .scan_en         (scan_en),
    .selector_valid  (selector_record_valid),
    .selector_record (selector_record),
    .pick_adjusted   (pick_adjusted),
    .selector_busy   (selector_busy),
    .selector_accept (selector_accept),
    .error_pending   (error_pending),
    .error_cause     (error_cause),
    .error_accept    (error_accept),
    .site_valid      (site_valid),
    .site_data       (site_data),
    .site_ready      (site_ready)
  );

  // STATUS
  sss_status u_status (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .ingest_busy   (ingest_busy),
    .map_active    (map_active),
    .selector_busy (selector_busy),
    .site_valid    (site_valid),
    .fault_seen    (fault_seen),
    .status_busy   (status_busy),
    .status_error  (status_error)
  );

  // SCAN
  // The chains are inserted and stitched by the flow.
  assign scan_out = 8'd0;

endmodule
