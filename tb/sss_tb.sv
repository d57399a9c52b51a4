`timescale 1ns/1ps

`include "sss_params.vh"

// A copy of the project that is run from the project root names its own case folder.
`ifndef SSS_CASES
`define SSS_CASES "tests/cases"
`endif

module sss_tb;

  // OPCODES AND MARKERS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SETUP = 8'h01;
  localparam logic [7:0] OP_GAPS = 8'h02;
  localparam logic [7:0] OP_READY = 8'h03;
  localparam logic [7:0] OP_READY_LOW = 8'h04;
  localparam logic [7:0] OP_BEATS = 8'h05;
  localparam logic [7:0] OP_MAP = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_SEGMENT = 8'h09;

  localparam logic [63:0] SEGMENT_END = 64'h8000_0000_0000_0000;
  localparam logic [63:0] FILE_END = 64'hC000_0000_0000_0000;
  localparam logic [63:0] RECORD_UNUSED = 64'hFFF8_00F0_F800_8080;

  localparam int MAP_BEATS = 2048;
  localparam int INGEST_BOUND = 2048;
  localparam int SITE_LATENCY_BOUND = 2600;
  localparam int DRAIN_TIMEOUT = 60000;
  localparam int STALL_TIMEOUT = 40000;
  localparam int DRAIN_STEPS = `SSS_MAP_STEPS - MAP_BEATS;

  // DUT SIGNALS
  logic clk;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] site_data;
  logic site_valid;
  logic site_ready;
  logic status_busy;
  logic status_error;
  logic [7:0] scan_out;
  logic test_mode;

  sss_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .site_data(site_data),
    .site_valid(site_valid),
    .site_ready(site_ready),
    .status_busy(status_busy),
    .status_error(status_error),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASE FILES
  logic [127:0] stim [0:8191];
  logic [63:0] expected [0:2047];
  string test_name;

  // SHARED STATE
  int errors;
  int unsigned edge_count;              // rising edges seen by the stream driver
  int unsigned monitor_edge;            // rising edges seen by the monitor
  int unsigned watchdog_limit;
  bit check_timing;

  int reset_left;
  int reset_timer;
  int reset_timer_length;
  int reset_length;
  bit reset_test_mode;
  bit reset_released;
  int resets_started;
  int resets_seen;

  int fault_edge;
  int unsigned progress_edge;
  int unsigned last_beat_queue [$];

  int gap_probability;
  int gap_longest;
  int ready_probability;
  int force_after;
  int unsigned ready_low_until;

  int pointer;
  int segment_taken;
  int records_taken;

  int ingest_worst;
  int latency_worst;
  int period_worst;
  int maps_timed;

  int unsigned stream_random;
  int unsigned ready_random;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t, edge %0d] %s", $realtime, monitor_edge, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("row %0d col %0d score %0d pick %0d last %0d no_site %0d error %0d adjusted %0d seq %0d cause %0d (%016h)",
                     word[6:0], word[14:8], word[23:16], word[26:24], word[32], word[33], word[34], word[35],
                     word[47:40], word[50:48], word);
  endfunction

  // RESET AND CYCLE STEP
  task automatic start_reset(input int cycles);
    rst_n = 1'b0;
    reset_left = cycles;
    reset_length = cycles;
    resets_started++;
    fault_edge = -1;
  endtask

  // The program drives and samples on the falling edge, so that it never races the rising edge.
  task automatic tick();
    @(negedge clk);
    edge_count++;
    if (reset_left > 0) begin
      // Raise test_mode only while every stage is already held in reset, so that it changes nothing.
      test_mode = reset_test_mode && reset_left > 3 && reset_length - reset_left >= 3;
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_released = 1'b1;
      end
    end else if (reset_timer > 0) begin
      reset_timer--;
      if (reset_timer == 0)
        start_reset(reset_timer_length);
    end
  endtask

  // STREAM BEATS
  task automatic offer(input logic [127:0] data, input bit user, input bit last, output bit accepted);
    accepted = 1'b0;
    if (gap_probability > 0 && (next_random(stream_random) & 255) < gap_probability) begin
      int gap;
      gap = 1 + int'(next_random(stream_random) % gap_longest);
      s_axis_tvalid = 1'b0;
      repeat (gap) begin
        tick();
        if (reset_released)
          return;
      end
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      bit ready_now;
      ready_now = s_axis_tready === 1'b1;
      tick();
      if (ready_now) begin
        accepted = 1'b1;
        s_axis_tvalid = 1'b0;
        progress_edge = edge_count;
        return;
      end
      if (reset_released)
        return;
    end
  endtask

  task automatic note_fault(input int beat, input int fault_beat);
    if (beat == fault_beat && fault_edge < 0 && reset_left == 0)
      fault_edge = int'(edge_count);
  endtask

  // MAP EXPANSION
  logic [15:0] elevation [0:16383];

  task automatic build_map(input int at, input int features);
    logic [127:0] header;
    int unsigned checksum;
    header = stim[at];
    checksum = 0;
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        int value;
        int unsigned x;
        value = int'(header[15:0]) + ((int'($signed(header[31:16])) * r + int'($signed(header[47:32])) * c) >>> 4);
        x = ((r << 7) | c) ^ header[95:64];
        x = x * 32'h9E3779B1;
        x = x ^ (x >> 16);
        x = x * 32'h85EBCA6B;
        x = x ^ (x >> 13);
        value = value + int'(x & {16'd0, header[63:48]});
        for (int f = 0; f < features; f++) begin
          logic [127:0] word;
          word = stim[at + 1 + f];
          if (word[127:124] == 4'd1) begin
            int reach;
            int delta;
            reach = int'(word[31:16]) - ((r - int'(word[7:0])) * (r - int'(word[7:0]))
                                         + (c - int'(word[15:8])) * (c - int'(word[15:8])));
            if (reach < 0)
              reach = 0;
            delta = (int'(word[47:32]) * reach) >>> word[59:56];
            value = word[48] ? value - delta : value + delta;
          end else if (r >= int'(word[7:0]) && r <= int'(word[15:8]) && c >= int'(word[23:16])
                       && c <= int'(word[31:24])) begin
            if (word[127:124] == 4'd2)
              value = int'(word[47:32]);
            else
              value = value + int'($signed(word[47:32]));
          end
        end
        if (value < 0)
          value = 0;
        if (value > 65535)
          value = 65535;
        elevation[r * 128 + c] = value[15:0];
        checksum = checksum * 33 + value;
      end
    end
    if (checksum != header[127:96])
      fail($sformatf("map expansion at word %0d gives checksum %08h, the case file says %08h",
                     at, checksum, header[127:96]));
  endtask

  function automatic logic [127:0] map_beat(input int beat);
    logic [127:0] word;
    int row;
    int pair;
    row = (beat % MAP_BEATS) / 16;
    pair = beat % 16;
    for (int strip = 0; strip < 4; strip++) begin
      word[32 * strip +: 16] = elevation[row * 128 + 32 * strip + 2 * pair];
      word[32 * strip + 16 +: 16] = elevation[row * 128 + 32 * strip + 2 * pair + 1];
    end
    return word;
  endfunction

  // COMMANDS
  function automatic int command_length(input int at);
    case (stim[at][127:120])
      OP_BEATS: return 1 + int'(stim[at][7:0]);
      OP_MAP: return 2 + int'(stim[at][39:32]);
      default: return 1;
    endcase
  endfunction

  int unsigned last_map_start;

  task automatic run_beats(input int at, output bit aborted);
    logic [127:0] command;
    int count;
    command = stim[at];
    count = int'(command[7:0]);
    aborted = 1'b0;
    for (int beat = 0; beat < count; beat++) begin
      bit accepted;
      offer(stim[at + 1 + beat], command[8 + beat], command[24 + beat], accepted);
      if (accepted)
        note_fault(beat, int'(command[71:64]));
      if (reset_released) begin
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic run_map(input int at, output bit aborted);
    logic [127:0] command;
    int length;
    int user_beat;
    int reset_after;
    int fault_beat;
    bit well_formed;
    int unsigned first_edge;
    command = stim[at];
    length = int'(command[15:0]);
    user_beat = int'(command[31:16]);
    well_formed = command[40];
    reset_after = int'(command[63:48]);
    fault_beat = int'(command[111:96]);
    aborted = 1'b0;
    build_map(at + 1, int'(command[39:32]));
    for (int beat = 0; beat < length; beat++) begin
      bit accepted;
      bit last;
      last = beat == length - 1;
      offer(map_beat(beat), beat == user_beat, last, accepted);
      if (accepted) begin
        note_fault(beat, fault_beat);
        if (well_formed && beat == 0) begin
          first_edge = edge_count;
          if (maps_timed > 0 && int'(edge_count - last_map_start) > period_worst)
            period_worst = int'(edge_count - last_map_start);
          last_map_start = edge_count;
        end
        if (well_formed && last) begin
          if (int'(edge_count - first_edge + 1) > ingest_worst)
            ingest_worst = int'(edge_count - first_edge + 1);
          last_beat_queue.push_back(edge_count);
          maps_timed++;
        end
        if (beat == reset_after)
          start_reset(int'(command[79:64]));
      end
      if (reset_released) begin
        aborted = 1'b1;
        return;
      end
    end
  endtask

  // STREAM AND RECORD MONITOR
  typedef enum {TAKE_PLAIN, TAKE_CONFIG_FIRST, TAKE_MAP_END, TAKE_ERROR} take_t;

  // Initialized, since gate-level runs start the bench's own variables at all ones too.
  int low_count = 0;
  int high_count = 0;
  logic prev_offered;
  logic [63:0] prev_data;
  bit prev_quiet;
  bit reset_acted = 1'b0;
  logic ready_next;

  // packet parser at the port
  bit in_packet;
  bit packet_config;
  int packet_cause;                     // code of the first faulty beat, 0 while none
  int packet_beat;
  bit config_held;
  logic [3:0] staged_count;             // site_count of a configuration's first beat
  logic [3:0] held_count;               // site_count of the configuration in force
  int outcomes_started;
  int outcomes_done;
  logic [2:0] parsed_cause [0:255];     // by sequence number
  logic parsed_adjusted [0:255];        // by sequence number

  // input register
  bit held_full;
  take_t held_take;
  int held_outcome;

  // rules that hold s_axis_tready low
  bit alternate_on;
  int unsigned alternate_from;
  int unsigned alternate_until;
  int unsigned words_until;
  bit drain_on;
  bit drain_clear;
  int unsigned drain_take_edge;
  int unsigned drain_clear_edge;
  int drain_outcome;
  bit error_on;
  int error_sequence;

  bit idle_history [0:2];
  int ready_reports;
  bit powered;

  // The tiles run step 2047 in the cycle after edge e, and a drain held for a record resumes in the cycle
  // after the take, so the release edge counts from the later of the two.
  function automatic int unsigned drain_release();
    int unsigned start;
    start = drain_take_edge;
    if (drain_clear_edge > start)
      start = drain_clear_edge;
    return start + DRAIN_STEPS + 1;
  endfunction

  task automatic clear_stream_state();
    in_packet = 1'b0;
    packet_beat = 0;
    config_held = 1'b0;
    outcomes_started = 0;
    outcomes_done = 0;
    held_full = 1'b0;
    alternate_on = 1'b0;
    words_until = 0;
    drain_on = 1'b0;
    error_on = 1'b0;
  endtask

  // Rules are tried in code order, so the first faulty beat gives the lowest code that it breaks.
  task automatic mark_cause(input int code);
    if (packet_cause == 0)
      packet_cause = code;
  endtask

  // Classify an accepted beat by the packet rules, and note what its take will start.
  task automatic accept_beat(input bit user, input bit last, input logic [3:0] site_count, input int unsigned at);
    take_t take;
    take = TAKE_PLAIN;
    if (!in_packet) begin
      in_packet = 1'b1;
      packet_config = user;
      packet_cause = 0;
      packet_beat = 0;
      if (!user) begin
        if (!config_held)
          mark_cause(4);
        held_outcome = outcomes_started;
        outcomes_started++;
        parsed_adjusted[held_outcome % 256] = config_held && (held_count == 4'd0 || held_count > 4'd8);
        config_held = 1'b0;
      end
    end else begin
      packet_beat++;
    end

    if (packet_config) begin
      if (packet_beat == 0)
        staged_count = site_count;
      if (packet_beat == 0 && !last)
        take = TAKE_CONFIG_FIRST;
      if (packet_beat == 0 && last)
        mark_cause(1);
      if (packet_beat == 1) begin
        // The register cannot see this acceptance in time, so the pattern still sets the next edge.
        alternate_until = at + 1;
        if (!last)
          mark_cause(2);
        if (!user)
          mark_cause(3);
        if (packet_cause == 0)
          words_until = at + 2;
      end
    end else begin
      if (packet_beat < MAP_BEATS - 1 && last)
        mark_cause(5);
      if (packet_beat == MAP_BEATS - 1 && !last)
        mark_cause(6);
      if (packet_beat > 0 && user)
        mark_cause(7);
    end

    if (last) begin
      in_packet = 1'b0;
      if (packet_config && packet_cause == 0) begin
        config_held = 1'b1;
        held_count = staged_count;
      end else if (packet_cause != 0) begin
        take = TAKE_ERROR;
        if (packet_config) begin
          held_outcome = outcomes_started;
          outcomes_started++;
        end
        parsed_cause[held_outcome % 256] = packet_cause[2:0];
        parsed_adjusted[held_outcome % 256] = 1'b0;
      end else begin
        take = TAKE_MAP_END;
      end
    end

    if (held_full)
      fail("beat accepted while the input register still holds one");
    held_full = 1'b1;
    held_take = take;
  endtask

  always @(posedge clk) begin
    bit quiet;
    bit taken;
    bit accepted;
    bit error_seen;
    bit blocked;
    bit expect_ready;
    bit check_ready;
    bit idle;

    monitor_edge++;

    if (!rst_n) begin
      if (high_count > 0)
        low_count = 0;
      low_count++;
      high_count = 0;
    end else if (high_count < 1000000) begin
      high_count++;
    end
    // Nothing is judged until the first reset has reached the record register (edge n+2).
    if (!rst_n && low_count >= 3)
      reset_acted = 1'b1;
    quiet = rst_n && low_count > 0 && high_count > 6;
    accepted = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    taken = reset_acted && site_valid === 1'b1 && site_ready === 1'b1;

    // reset windows
    if ((!rst_n && low_count >= 4) || (rst_n && high_count <= 4)) begin
      if (site_valid !== 1'b0)
        fail("site_valid not low during or right after reset");
      if (status_busy !== 1'b0 || status_error !== 1'b0)
        fail("status not low during or right after reset");
    end

    // expected s_axis_tready
    error_seen = error_on && site_valid === 1'b1 && site_data[34] && site_data[47:40] == error_sequence[7:0];
    if (error_seen)
      error_on = 1'b0;
    if (drain_on && drain_clear && monitor_edge > drain_release())
      drain_on = 1'b0;
    blocked = drain_on || error_on;
    expect_ready = !blocked && monitor_edge > words_until
                   && !(alternate_on && monitor_edge >= alternate_from && monitor_edge <= alternate_until
                        && (monitor_edge - alternate_from) % 2 == 0);
    if (!rst_n && low_count >= 3)
      powered = 1'b1;
    check_ready = powered;
    if ((!rst_n && low_count >= 3) || (rst_n && high_count <= 5))
      expect_ready = 1'b0;
    if (check_ready && s_axis_tready !== expect_ready) begin
      ready_reports++;
      if (ready_reports <= 4)
        fail($sformatf("s_axis_tready %b, expected %b (drain %0d, error record %0d, configuration words to %0d, alternate %0d from %0d)",
                       s_axis_tready, expect_ready, drain_on, error_on, words_until, alternate_on, alternate_from));
    end

    // segment change after a program reset
    if (rst_n && high_count == 1 && resets_seen < resets_started) begin
      resets_seen++;
      while (expected[pointer] != SEGMENT_END && expected[pointer] != FILE_END)
        pointer++;
      if (expected[pointer] == SEGMENT_END)
        pointer++;
      segment_taken = 0;
      last_beat_queue.delete();
    end

    // no unknown outputs
    if (quiet && ($isunknown(s_axis_tready) || $isunknown(site_valid) || $isunknown(status_busy)
                  || $isunknown(status_error) || (site_valid === 1'b1 && $isunknown(site_data))))
      fail("unknown output after reset");

    // record held until taken
    if (quiet && prev_quiet && prev_offered) begin
      if (site_valid !== 1'b1)
        fail($sformatf("site_valid fell before the record was taken: %s", describe(prev_data)));
      else if (site_data !== prev_data)
        fail($sformatf("site_data changed while waiting: %s became %s", describe(prev_data), describe(site_data)));
    end

    // records in order
    if (taken) begin
      progress_edge = monitor_edge;
      if (expected[pointer][63])
        fail($sformatf("record beyond the expected ones: %s", describe(site_data)));
      else begin
        if (site_data !== expected[pointer])
          fail($sformatf("record %0d of segment: got %s, expected %s", segment_taken, describe(site_data),
                         describe(expected[pointer])));
        if (site_data[34] === 1'b1 && site_data[50:48] !== parsed_cause[site_data[47:40]])
          fail($sformatf("error record with cause %0d, the packet seen at the port gives %0d", site_data[50:48],
                         parsed_cause[site_data[47:40]]));
        if (site_data[35] !== parsed_adjusted[site_data[47:40]])
          fail($sformatf("record with adjusted %b, the configuration seen at the port gives %b: %s", site_data[35],
                         parsed_adjusted[site_data[47:40]], describe(site_data)));
        if ((site_data & RECORD_UNUSED) !== 64'd0)
          fail($sformatf("record sets bits outside its fields: %s", describe(site_data)));
        if (expected[pointer][32] && !expected[pointer][34] && last_beat_queue.size() > 0) begin
          if (int'(monitor_edge - last_beat_queue[0]) > latency_worst)
            latency_worst = int'(monitor_edge - last_beat_queue[0]);
          void'(last_beat_queue.pop_front());
        end
        pointer++;
        segment_taken++;
        records_taken++;
      end
      if (site_data[32] === 1'b1) begin
        outcomes_done++;
        if (drain_on && !drain_clear && outcomes_done >= drain_outcome) begin
          drain_clear = 1'b1;
          drain_clear_edge = monitor_edge;
        end
      end
    end

    // take from the input register, then accept
    if (held_full && !blocked) begin
      held_full = 1'b0;
      case (held_take)
        TAKE_CONFIG_FIRST: begin
          alternate_on = 1'b1;
          alternate_from = monitor_edge + 1;
          alternate_until = '1;
        end
        TAKE_MAP_END: begin
          drain_on = 1'b1;
          drain_take_edge = monitor_edge;
          drain_outcome = held_outcome;
          drain_clear = outcomes_done >= held_outcome;
          drain_clear_edge = 0;
        end
        TAKE_ERROR: begin
          error_on = 1'b1;
          error_sequence = held_outcome;
        end
        default: ;
      endcase
    end
    if (accepted && rst_n)
      accept_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata[75:72], monitor_edge);
    if (!rst_n && low_count >= 2)
      clear_stream_state();

    // status_error
    if (quiet && status_error === 1'b1 && (fault_edge < 0 || int'(monitor_edge) <= fault_edge))
      fail("status_error set with no malformed packet since reset");
    if (quiet && fault_edge >= 0 && int'(monitor_edge) >= fault_edge + 2 && status_error !== 1'b1)
      fail("status_error not set two cycles after the faulty beat");

    // status_busy registers the state of the cycle before, so it lags the parser by two edges
    if (powered && !(!rst_n && low_count == 3) && status_busy !== !idle_history[1])
      fail($sformatf("status_busy %b, expected %b", status_busy, !idle_history[1]));
    idle = !held_full && !in_packet && !config_held && outcomes_done >= outcomes_started;
    idle_history[1] = idle_history[0];
    idle_history[0] = idle;

    // watchdogs
    if (monitor_edge > watchdog_limit) begin
      fail("watchdog: run too long");
      $finish;
    end
    if (quiet && monitor_edge > progress_edge + STALL_TIMEOUT) begin
      fail("watchdog: no beat or record for too long");
      $finish;
    end

    prev_offered = site_valid === 1'b1 && site_ready !== 1'b1;
    prev_data = site_data;
    prev_quiet = quiet;

    if (force_after >= 0 && segment_taken >= force_after)
      ready_next = 1'b0;
    else if (monitor_edge < ready_low_until)
      ready_next = 1'b0;
    else if (ready_probability >= 256)
      ready_next = 1'b1;
    else
      ready_next = (next_random(ready_random) & 255) < ready_probability;
  end

  always @(negedge clk)
    site_ready = ready_next;

  // PROGRAM
  initial begin
    int at;
    bit aborted;
    bit done;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    $readmemh({`SSS_CASES, "/", test_name, ".stim"}, stim);
    $readmemh({`SSS_CASES, "/", test_name, ".exp"}, expected);

    errors = 0;
    pointer = 0;
    force_after = -1;
    fault_edge = -1;
    ready_probability = 256;
    watchdog_limit = 400000;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    test_mode = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    site_ready = 1'b0;
    ready_next = 1'b0;

    if (stim[0][127:120] != OP_SETUP) begin
      $display("BENCH FAIL case file %s/%s.stim not read", `SSS_CASES, test_name);
      $finish;
    end
    check_timing = stim[0][0];
    watchdog_limit = stim[0][63:32];
    stream_random = stim[0][95:64] | 32'h1;
    ready_random = stim[0][95:64] ^ 32'h5A5A_5A5A;

    // power-on reset
    repeat (10) tick();
    rst_n = 1'b1;

    at = 1;
    done = 1'b0;
    while (!done) begin
      logic [127:0] command;
      int next;
      command = stim[at];
      next = at + command_length(at);
      aborted = 1'b0;
      case (command[127:120])
        OP_END: done = 1'b1;
        OP_GAPS: begin
          gap_probability = int'(command[8:0]);
          gap_longest = command[23:16] == 0 ? 1 : int'(command[23:16]);
        end
        OP_READY: ready_probability = int'(command[8:0]);
        OP_READY_LOW: ready_low_until = edge_count + command[31:0];
        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          for (int i = 0; i < int'(command[31:0]) && !reset_released; i++)
            tick();
        end
        OP_BEATS: run_beats(at, aborted);
        OP_MAP: run_map(at, aborted);
        OP_RESET: begin
          reset_test_mode = command[20];
          case (command[17:16])
            2'd0: start_reset(int'(command[15:0]));
            2'd1: begin
              reset_timer = int'(command[63:32]);
              reset_timer_length = int'(command[15:0]);
            end
            default: begin
              // Keep the next record on offer, so that the reset lands in mid-record.
              force_after = int'(command[63:32]);
              while (!(segment_taken >= force_after && site_valid === 1'b1 && ready_next === 1'b0)
                     && segment_taken <= force_after && edge_count < watchdog_limit)
                tick();
              if (segment_taken != force_after)
                fail($sformatf("reset meant for record %0d of the segment came at record %0d", force_after,
                               segment_taken));
              start_reset(int'(command[15:0]));
            end
          endcase
        end
        OP_SEGMENT: begin
          if (reset_left == 0 && reset_timer == 0 && !reset_released)
            fail($sformatf("case file: segment at word %0d without a reset", at));
          else
            while (!reset_released)
              tick();
          reset_released = 1'b0;
          force_after = -1;
        end
        default: begin
          fail($sformatf("case file: unknown command %02h at word %0d", command[127:120], at));
          done = 1'b1;
        end
      endcase

      // a reset abandons the rest of its segment
      if (aborted || (reset_released && command[127:120] != OP_SEGMENT)) begin
        s_axis_tvalid = 1'b0;
        while (stim[next][127:120] != OP_SEGMENT && stim[next][127:120] != OP_END)
          next += command_length(next);
      end
      at = next;
    end

    // drain
    s_axis_tvalid = 1'b0;
    begin
      int unsigned limit;
      limit = edge_count + DRAIN_TIMEOUT;
      while (expected[pointer] != SEGMENT_END && expected[pointer] != FILE_END && edge_count < limit)
        tick();
      if (expected[pointer] != SEGMENT_END)
        fail($sformatf("records missing: waiting for %s", describe(expected[pointer])));
      else if (expected[pointer + 1] != FILE_END)
        fail("case file: segments left over at the end");
    end
    repeat (300) tick();
    if (status_busy !== 1'b0)
      fail("status_busy still high with the block idle");

    if (check_timing) begin
      $display("FIGURE ingest_cycles %0d", ingest_worst);
      $display("FIGURE site_latency_cycles %0d", latency_worst);
      $display("FIGURE map_period_cycles %0d", period_worst);
      if (ingest_worst > INGEST_BOUND)
        fail($sformatf("ingest took %0d cycles, bound %0d", ingest_worst, INGEST_BOUND));
      if (latency_worst > SITE_LATENCY_BOUND)
        fail($sformatf("last record %0d cycles after the last beat, bound %0d", latency_worst,
                       SITE_LATENCY_BOUND));
      if (maps_timed == 0)
        fail("no map was timed");
    end
    $display("records checked %0d, maps timed %0d", records_taken, maps_timed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
