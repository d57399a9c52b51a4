diff --git a/designs/sss_top.json b/designs/sss_top.json
index 13143a6..d877b96 100644
--- a/designs/sss_top.json
+++ b/designs/sss_top.json
@@ -47,6 +47,7 @@
       "+test=extremes_a",
       "+test=extremes_b",
       "+test=malformed",
+      "+test=error_cause",
       "+test=backpressure",
       "+test=reset_a",
       "+test=reset_b"
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 76033fe..98af14b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -694,6 +694,66 @@ def run_backpressure():
     return run
 
 
+def run_error_cause():
+    run = Run("error_cause", 111)
+    rng = run.rng
+    run.gaps(24, 2)
+    run.ready(230)
+    good_beats = list(random_config(rng).beats())
+    terrain = random_terrain(rng)
+
+    # one packet for each rule, in code order
+    run.beats([(1, 1)], good_beats[:1], fault_beat=0)
+    random_map(run, least_sites=1)
+    run.beats([(1, 0), (1, 0), (1, 1)], good_beats + good_beats[:1], fault_beat=1)
+    random_map(run, least_sites=1)
+    run.beats([(1, 0), (0, 1)], good_beats, fault_beat=1)
+    random_map(run, least_sites=1)
+    run.map(terrain, fault_beat=0, configured=False)
+    random_map(run, least_sites=1)
+    run.config(random_config(rng))
+    run.map(terrain, length=300, fault_beat=299)
+    random_map(run, least_sites=1)
+    run.config(random_config(rng))
+    run.map(terrain, length=model.MAP_BEATS + 2, fault_beat=model.MAP_BEATS - 1)
+    random_map(run, least_sites=1)
+    run.config(random_config(rng))
+    run.map(terrain, user_beat=1499, fault_beat=1499)
+    random_map(run, least_sites=1)
+
+    # one beat that breaks two rules gives the lower code
+    run.beats([(1, 0), (0, 0), (0, 0), (1, 1)], good_beats * 2, fault_beat=1)
+    random_map(run, least_sites=1)
+    run.map(terrain, length=1, fault_beat=0, configured=False)
+    random_map(run, least_sites=1)
+    run.config(random_config(rng))
+    run.map(terrain, length=900, user_beat=899, fault_beat=899)
+    random_map(run, least_sites=1)
+    run.config(random_config(rng))
+    run.map(terrain, length=model.MAP_BEATS + 3, user_beat=model.MAP_BEATS - 1, fault_beat=model.MAP_BEATS - 1)
+    random_map(run, least_sites=1)
+
+    # faults in the dropped rest of a packet leave its code
+    run.config(random_config(rng))
+    run.map(terrain, length=1000, user_beat=399, fault_beat=399)
+    random_map(run, least_sites=1)
+    run.map(terrain, length=50, user_beat=9, fault_beat=0, configured=False)
+    random_map(run, least_sites=1)
+
+    # a malformed configuration is no configuration for the map after it
+    run.beats([(1, 0), (0, 1)], good_beats, fault_beat=1)
+    run.map(terrain, fault_beat=0, configured=False)
+    random_map(run, least_sites=1)
+
+    records = run._records()
+    causes = sorted({word >> 48 & 7 for word in records if word >> 34 & 1})
+    assert causes == list(range(1, 8)), causes
+    for variant in ("highest_cause", "latest_fault"):
+        if model.stream_records(run.packets, variant) == records:
+            raise SystemExit("error_cause: the case does not tell %s from the reference" % variant)
+    return run
+
+
 def run_reset_a():
     run = Run("reset_a", 81)
     rng = run.rng
@@ -740,6 +800,7 @@ RUNS = {
     "extremes_b": run_extremes_b,
     "malformed": run_malformed,
     "backpressure": run_backpressure,
+    "error_cause": run_error_cause,
     "reset_a": run_reset_a,
     "reset_b": run_reset_b,
 }
diff --git a/model/sss_model.py b/model/sss_model.py
index 32bb9d7..4bca5c1 100644
--- a/model/sss_model.py
+++ b/model/sss_model.py
@@ -19,7 +19,16 @@ LIST_SIZE = 16
 MAX_PICKS = 8
 
 # Broken variants, used only to show that a check or a test case catches the fault.
-VARIANTS = ("min_passes", "stale_boundary", "halo_zero", "top16_cells")
+VARIANTS = ("min_passes", "stale_boundary", "halo_zero", "top16_cells", "highest_cause", "latest_fault")
+
+# ERROR CAUSES
+CONFIG_LAST_FIRST = 1
+CONFIG_LAST_MISSING = 2
+CONFIG_USER_LOW = 3
+MAP_UNCONFIGURED = 4
+MAP_LAST_EARLY = 5
+MAP_LAST_MISSING = 6
+MAP_USER_HIGH = 7
 
 DISK = [(dy, dx) for dy in range(-7, 8) for dx in range(-7, 8) if dx * dx + dy * dy <= DISK_LIMIT]
 
@@ -289,9 +298,9 @@ def map_sites(elevation, config, variant=None):
 
 
 # RECORDS
-def record(row=0, col=0, score=0, pick=0, last=0, no_site=0, error=0, sequence=0):
+def record(row=0, col=0, score=0, pick=0, last=0, no_site=0, error=0, sequence=0, cause=0):
     return (row | (col << 8) | (score << 16) | (pick << 24) | (last << 32) | (no_site << 33)
-            | (error << 34) | ((sequence & 0xFF) << 40))
+            | (error << 34) | ((sequence & 0xFF) << 40) | (cause << 48))
 
 
 def outcome_records(sites, sequence):
@@ -315,11 +324,41 @@ class Packet:
     def is_config(self):
         return bool(self.flags[0][0])
 
-    def well_formed(self):
-        users = [user for user, _ in self.flags]
+    def beat_causes(self, beat, configured):
+        user, last = self.flags[beat]
+        causes = []
         if self.is_config:
-            return len(self.flags) == 2 and users[1] == 1
-        return len(self.flags) == MAP_BEATS and not any(users)
+            if beat == 0 and last:
+                causes.append(CONFIG_LAST_FIRST)
+            if beat == 1 and not last:
+                causes.append(CONFIG_LAST_MISSING)
+            if beat == 1 and not user:
+                causes.append(CONFIG_USER_LOW)
+            return causes
+        if beat == 0 and not configured:
+            causes.append(MAP_UNCONFIGURED)
+        if beat < MAP_BEATS - 1 and last:
+            causes.append(MAP_LAST_EARLY)
+        if beat == MAP_BEATS - 1 and not last:
+            causes.append(MAP_LAST_MISSING)
+        if beat > 0 and user:
+            causes.append(MAP_USER_HIGH)
+        return causes
+
+    def cause(self, configured=True, variant=None):
+        """Cause code of the first faulty beat, 0 for a well-formed packet."""
+        faulty = [causes for causes in (self.beat_causes(beat, configured) for beat in range(len(self.flags)))
+                  if causes]
+        if not faulty:
+            return 0
+        if variant == "latest_fault":
+            return min(faulty[-1])
+        if variant == "highest_cause":
+            return max(faulty[0])
+        return min(faulty[0])
+
+    def well_formed(self):
+        return self.cause() == 0
 
 
 def stream_records(packets, variant=None):
@@ -329,14 +368,16 @@ def stream_records(packets, variant=None):
     sequence = 0
     for packet in packets:
         if packet.is_config:
-            if packet.well_formed():
+            cause = packet.cause(variant=variant)
+            if not cause:
                 config = Config.from_beats(*packet.config_beats)
                 continue
-            records += [record(last=1, error=1, sequence=sequence)]
+            records += [record(last=1, error=1, sequence=sequence, cause=cause)]
         else:
             map_config, config = config, None
-            if map_config is None or not packet.well_formed():
-                records += [record(last=1, error=1, sequence=sequence)]
+            cause = packet.cause(map_config is not None, variant)
+            if cause:
+                records += [record(last=1, error=1, sequence=sequence, cause=cause)]
             else:
                 records += outcome_records(map_sites(packet.elevation, map_config, variant), sequence)
         sequence += 1
@@ -368,6 +409,37 @@ def bunching_config():
                   fuel_coef=1, divert_coef=0, exclusion_radius=3, site_count=8, safety=[200] * 16)
 
 
+def map_flags(length, user_beat=None):
+    flags = [(0, 0)] * (length - 1) + [(0, 1)]
+    if user_beat is not None:
+        flags[user_beat] = (1, flags[user_beat][1])
+    return flags
+
+
+def cause_cases():
+    """Packets and their cause codes: every rule alone, the beats that break two rules, faults after the first."""
+    long_map = MAP_BEATS + 3
+    return [
+        ([(1, 0), (1, 1)], True, 0),
+        (map_flags(MAP_BEATS), True, 0),
+        (map_flags(MAP_BEATS, user_beat=MAP_BEATS - 1), True, MAP_USER_HIGH),
+        ([(1, 1)], True, CONFIG_LAST_FIRST),
+        ([(1, 0), (1, 0), (0, 1)], True, CONFIG_LAST_MISSING),
+        ([(1, 0), (0, 1)], True, CONFIG_USER_LOW),
+        (map_flags(MAP_BEATS), False, MAP_UNCONFIGURED),
+        (map_flags(700), True, MAP_LAST_EARLY),
+        (map_flags(long_map), True, MAP_LAST_MISSING),
+        (map_flags(MAP_BEATS, user_beat=1000), True, MAP_USER_HIGH),
+        ([(1, 0), (0, 0), (1, 1)], True, CONFIG_LAST_MISSING),
+        (map_flags(1), False, MAP_UNCONFIGURED),
+        (map_flags(900, user_beat=899), True, MAP_LAST_EARLY),
+        (map_flags(long_map, user_beat=MAP_BEATS - 1), True, MAP_LAST_MISSING),
+        (map_flags(50, user_beat=10), False, MAP_UNCONFIGURED),
+        (map_flags(1000, user_beat=400), True, MAP_USER_HIGH),
+        (map_flags(long_map, user_beat=MAP_BEATS + 1), True, MAP_LAST_MISSING),
+    ]
+
+
 def self_check(variant, seed, trials):
     failures = []
     rng = random.Random(seed)
@@ -414,10 +486,30 @@ def self_check(variant, seed, trials):
         failures.append("flat map: %d sites, expected 8" % len(sites))
 
     # record fields
-    word = record(row=127, col=127, score=255, pick=7, last=1, no_site=1, error=1, sequence=300)
-    if word != 0x2C0707FF7F7F:
+    word = record(row=127, col=127, score=255, pick=7, last=1, no_site=1, error=1, sequence=300, cause=7)
+    if word != 0x72C0707FF7F7F:
         failures.append("record layout 0x%x" % word)
 
+    # error causes, with the beats that break two rules
+    for flags, configured, want in cause_cases():
+        got = Packet(flags).cause(configured, variant)
+        if got != want:
+            failures.append("cause %d, expected %d, for a %d-beat %s packet%s"
+                            % (got, want, len(flags), "configuration" if flags[0][0] else "map",
+                               "" if configured else " without configuration"))
+    config_beats = Config(site_count=1, safety=[9] * 16).beats()
+    stream = [Packet([(1, 0), (0, 0), (1, 1)], config_beats=config_beats),
+              Packet(map_flags(MAP_BEATS, user_beat=300), elevation=flat_map()),
+              Packet([(1, 0), (1, 1)], config_beats=config_beats),
+              Packet(map_flags(1), elevation=flat_map()),
+              Packet(map_flags(MAP_BEATS), elevation=flat_map())]
+    want = [record(last=1, error=1, sequence=0, cause=CONFIG_LAST_MISSING),
+            record(last=1, error=1, sequence=1, cause=MAP_UNCONFIGURED),
+            record(last=1, error=1, sequence=2, cause=MAP_LAST_EARLY),
+            record(last=1, error=1, sequence=3, cause=MAP_UNCONFIGURED)]
+    if stream_records(stream, variant) != want:
+        failures.append("error records of a short stream differ")
+
     return failures
 
 
diff --git a/rtl/sss_ingest.v b/rtl/sss_ingest.v
index 7d58136..bbae073 100644
--- a/rtl/sss_ingest.v
+++ b/rtl/sss_ingest.v
@@ -30,6 +30,7 @@ module sss_ingest (
   output wire [3:0]   site_count,
 
   output reg          error_pending,
+  output reg  [2:0]   error_cause,     // malformed-packet code of the pending error
   input  wire         error_accept,
   output wire         fault_seen,
   output wire         ingest_busy
@@ -57,6 +58,7 @@ module sss_ingest (
   reg [19:0]  staged_selector;   // beat 0 divert_coef, exclusion_radius, site_count
   reg [19:0]  committed_selector;
   reg         fault;
+  reg [2:0]   fault_cause;
 
   // INPUT REGISTERS
   wire accept = s_axis_tvalid & ready;
@@ -91,6 +93,18 @@ module sss_ingest (
 
   assign fault_seen = beat_valid & fault;
 
+  // FAULT CAUSE
+  // A beat that breaks two rules gets the lower code. The value is used only
+  // while fault is high.
+  always @(*) begin
+    case (state)
+      PACKET_IDLE:   fault_cause = beat_tuser ? 3'd1 : (config_valid ? 3'd5 : 3'd4);
+      CONFIG_SECOND: fault_cause = beat_tlast ? 3'd3 : 3'd2;
+      MAP_BEATS:     fault_cause = (beat_tlast ^ final_beat) ? (final_beat ? 3'd6 : 3'd5) : 3'd7;
+      default:       fault_cause = 3'd0;
+    endcase
+  end
+
   // PARSER
   wire can_process = beat_valid & ~map_hold & ~error_pending;
   wire config_hold = (state == CONFIG_SECOND) & ~fault;
@@ -100,6 +114,7 @@ module sss_ingest (
   wire config_first = first_beat & beat_tuser & ~beat_tlast;
   wire error_end = consume & beat_tlast & (fault | (state == DROP_BEATS));
   wire drop_start = consume & fault & ~beat_tlast;
+  wire fault_taken = consume & fault;
   wire commit = consume & (state == CONFIG_WORD2);
 
   assign map_first = first_beat & ~beat_tuser & ~fault;
@@ -145,6 +160,7 @@ module sss_ingest (
       state <= PACKET_IDLE;
       map_hold <= 1'b0;
       error_pending <= 1'b0;
+      error_cause <= 3'd0;
       config_valid <= 1'b0;
     end else begin
       ready <= ready_next;
@@ -154,6 +170,8 @@ module sss_ingest (
       state <= state_next;
       map_hold <= map_hold_next;
       error_pending <= error_pending_next;
+      if (fault_taken)
+        error_cause <= fault_cause;
       if (commit)
         config_valid <= 1'b1;
       else if (first_beat & ~beat_tuser)
diff --git a/rtl/sss_record_output.v b/rtl/sss_record_output.v
index d6b847b..d733184 100644
--- a/rtl/sss_record_output.v
+++ b/rtl/sss_record_output.v
@@ -10,6 +10,7 @@ module sss_record_output (
   input  wire        selector_busy,
   output wire        selector_accept,
   input  wire        error_pending,
+  input  wire [2:0]  error_cause,
   output wire        error_accept,
 
   output reg         site_valid,
@@ -24,6 +25,7 @@ module sss_record_output (
   reg       last;
   reg       no_site;
   reg       error;
+  reg [2:0] cause;
   reg [7:0] sequence_number;
 
   // SOURCES
@@ -64,6 +66,7 @@ module sss_record_output (
       row <= selector_record[13:7];
       col <= selector_record[6:0];
       error <= 1'b0;
+      cause <= 3'd0;
     end else begin
       last <= 1'b1;
       no_site <= 1'b0;
@@ -72,6 +75,7 @@ module sss_record_output (
       row <= 7'd0;
       col <= 7'd0;
       error <= 1'b1;
+      cause <= error_cause;
     end
   end
 
@@ -99,6 +103,6 @@ module sss_record_output (
     end
   end
 
-  assign site_data = {16'd0, record_sequence, 5'd0, error, no_site, last, 5'd0, pick, score, 1'b0, col, 1'b0, row};
+  assign site_data = {13'd0, cause, record_sequence, 5'd0, error, no_site, last, 5'd0, pick, score, 1'b0, col, 1'b0, row};
 
 endmodule
diff --git a/rtl/sss_top.v b/rtl/sss_top.v
index acbfa5c..84e2e2f 100644
--- a/rtl/sss_top.v
+++ b/rtl/sss_top.v
@@ -52,6 +52,7 @@ module sss_top (
   wire [7:0]   exclusion_radius;
   wire [3:0]   site_count;
   wire         error_pending;
+  wire [2:0]   error_cause;
   wire         error_accept;
   wire         fault_seen;
   wire         ingest_busy;
@@ -80,6 +81,7 @@ module sss_top (
     .exclusion_radius (exclusion_radius),
     .site_count       (site_count),
     .error_pending    (error_pending),
+    .error_cause      (error_cause),
     .error_accept     (error_accept),
     .fault_seen       (fault_seen),
     .ingest_busy      (ingest_busy)
@@ -249,6 +251,7 @@ module sss_top (
     .selector_busy   (selector_busy),
     .selector_accept (selector_accept),
     .error_pending   (error_pending),
+    .error_cause     (error_cause),
     .error_accept    (error_accept),
     .site_valid      (site_valid),
     .site_data       (site_data),
diff --git a/tb/sss_tb.sv b/tb/sss_tb.sv
index aa37867..9e696f0 100644
--- a/tb/sss_tb.sv
+++ b/tb/sss_tb.sv
@@ -2,6 +2,11 @@
 
 `include "sss_params.vh"
 
+// A copy of the project that is run from the project root names its own case folder.
+`ifndef SSS_CASES
+`define SSS_CASES "tests/cases"
+`endif
+
 module sss_tb;
 
   // OPCODES AND MARKERS
@@ -131,9 +136,9 @@ module sss_tb;
   endfunction
 
   function automatic string describe(input logic [63:0] word);
-    return $sformatf("row %0d col %0d score %0d pick %0d last %0d no_site %0d error %0d seq %0d (%016h)",
+    return $sformatf("row %0d col %0d score %0d pick %0d last %0d no_site %0d error %0d seq %0d cause %0d (%016h)",
                      word[6:0], word[14:8], word[23:16], word[26:24], word[32], word[33], word[34],
-                     word[47:40], word);
+                     word[47:40], word[50:48], word);
   endfunction
 
   // RESET AND CYCLE STEP
@@ -355,11 +360,12 @@ module sss_tb;
   // packet parser at the port
   bit in_packet;
   bit packet_config;
-  bit packet_bad;
+  int packet_cause;                     // code of the first faulty beat, 0 while none
   int packet_beat;
   bit config_held;
   int outcomes_started;
   int outcomes_done;
+  logic [2:0] parsed_cause [0:255];     // by sequence number
 
   // input register
   bit held_full;
@@ -406,6 +412,12 @@ module sss_tb;
     error_on = 1'b0;
   endtask
 
+  // Rules are tried in code order, so the first faulty beat gives the lowest code that it breaks.
+  task automatic mark_cause(input int code);
+    if (packet_cause == 0)
+      packet_cause = code;
+  endtask
+
   // Classify an accepted beat by the packet rules, and note what its take will start.
   task automatic accept_beat(input bit user, input bit last, input int unsigned at);
     take_t take;
@@ -413,10 +425,11 @@ module sss_tb;
     if (!in_packet) begin
       in_packet = 1'b1;
       packet_config = user;
-      packet_bad = 1'b0;
+      packet_cause = 0;
       packet_beat = 0;
       if (!user) begin
-        packet_bad = !config_held;
+        if (!config_held)
+          mark_cause(4);
         config_held = 1'b0;
         held_outcome = outcomes_started;
         outcomes_started++;
@@ -429,32 +442,37 @@ module sss_tb;
       if (packet_beat == 0 && !last)
         take = TAKE_CONFIG_FIRST;
       if (packet_beat == 0 && last)
-        packet_bad = 1'b1;
+        mark_cause(1);
       if (packet_beat == 1) begin
         // The register cannot see this acceptance in time, so the pattern still sets the next edge.
         alternate_until = at + 1;
-        if (!user || !last)
-          packet_bad = 1'b1;
-        else if (!packet_bad)
+        if (!last)
+          mark_cause(2);
+        if (!user)
+          mark_cause(3);
+        if (packet_cause == 0)
           words_until = at + 2;
       end
     end else begin
+      if (packet_beat < MAP_BEATS - 1 && last)
+        mark_cause(5);
+      if (packet_beat == MAP_BEATS - 1 && !last)
+        mark_cause(6);
       if (packet_beat > 0 && user)
-        packet_bad = 1'b1;
-      if ((packet_beat < MAP_BEATS - 1 && last) || (packet_beat == MAP_BEATS - 1 && !last))
-        packet_bad = 1'b1;
+        mark_cause(7);
     end
 
     if (last) begin
       in_packet = 1'b0;
-      if (packet_config && !packet_bad) begin
+      if (packet_config && packet_cause == 0) begin
         config_held = 1'b1;
-      end else if (packet_bad) begin
+      end else if (packet_cause != 0) begin
         take = TAKE_ERROR;
         if (packet_config) begin
           held_outcome = outcomes_started;
           outcomes_started++;
         end
+        parsed_cause[held_outcome % 256] = packet_cause[2:0];
       end else begin
         take = TAKE_MAP_END;
       end
@@ -556,6 +574,9 @@ module sss_tb;
         if (site_data !== expected[pointer])
           fail($sformatf("record %0d of segment: got %s, expected %s", segment_taken, describe(site_data),
                          describe(expected[pointer])));
+        if (site_data[34] === 1'b1 && site_data[50:48] !== parsed_cause[site_data[47:40]])
+          fail($sformatf("error record with cause %0d, the packet seen at the port gives %0d", site_data[50:48],
+                         parsed_cause[site_data[47:40]]));
         if (expected[pointer][32] && !expected[pointer][34] && last_beat_queue.size() > 0) begin
           if (int'(monitor_edge - last_beat_queue[0]) > latency_worst)
             latency_worst = int'(monitor_edge - last_beat_queue[0]);
@@ -652,8 +673,8 @@ module sss_tb;
       $display("BENCH FAIL no +test=NAME given");
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, ".stim"}, stim);
-    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
+    $readmemh({`SSS_CASES, "/", test_name, ".stim"}, stim);
+    $readmemh({`SSS_CASES, "/", test_name, ".exp"}, expected);
 
     errors = 0;
     pointer = 0;
@@ -671,7 +692,7 @@ module sss_tb;
     ready_next = 1'b0;
 
     if (stim[0][127:120] != OP_SETUP) begin
-      $display("BENCH FAIL case file tests/cases/%s.stim not read", test_name);
+      $display("BENCH FAIL case file %s/%s.stim not read", `SSS_CASES, test_name);
       $finish;
     end
     check_timing = stim[0][0];
diff --git a/tests/cases/backpressure.exp b/tests/cases/backpressure.exp
index bf9298d..90656c5 100644
--- a/tests/cases/backpressure.exp
+++ b/tests/cases/backpressure.exp
@@ -4,9 +4,9 @@
 00000000024a6041
 000000010339603e
 0000010300000000
-0000020500000000
-0000030500000000
-0000040500000000
+0001020500000000
+0004030500000000
+0001040500000000
 0000050300000000
 000006010031455f
 0000070100112317
diff --git a/tests/cases/error_cause.exp b/tests/cases/error_cause.exp
new file mode 100644
index 0000000..6c819ef
--- /dev/null
+++ b/tests/cases/error_cause.exp
@@ -0,0 +1,65 @@
+// generated by python3 model/gen_cases.py, do not edit
+0001000500000000
+000001000021183c
+0000010101152045
+0002020500000000
+0000030100ba124b
+0003040500000000
+0000050000463e2e
+00000500013d4034
+00000500022e4327
+00000500032a481d
+00000500041f5017
+00000501051a3e1e
+0004060500000000
+0000070000ea122f
+0000070001ac2035
+00000701024c1240
+0005080500000000
+0000090000ec4b13
+0000090001eb5c20
+0000090002e0600c
+0000090003d13630
+0000090104be6940
+00060a0500000000
+00000b0000725138
+00000b0001714f37
+00000b00026b5840
+00000b0003684f40
+00000b000465623e
+00000b0105656140
+00070c0500000000
+00000d0100be5b52
+00020e0500000000
+00000f000065582b
+00000f0001544f30
+00000f0002486221
+00000f0003416230
+00000f00042a4d1f
+00000f0005246240
+00000f0106117020
+0004100500000000
+00001101006a2b27
+0005120500000000
+0000130000731312
+00001300016f2012
+000013000260160b
+00001300035c200b
+0000130004550f0a
+0000130005510c10
+0000130006371920
+0000130107280c20
+0006140500000000
+0000150100416d35
+0007160500000000
+0000170100441740
+0004180500000000
+00001901002a1944
+00031a0500000000
+00041b0500000000
+00001c00004c576d
+00001c00012c7072
+00001c0002173f5e
+00001c0103033570
+8000000000000000
+c000000000000000
diff --git a/tests/cases/error_cause.stim b/tests/cases/error_cause.stim
new file mode 100644
index 0000000..006f82f
--- /dev/null
+++ b/tests/cases/error_cause.stim
@@ -0,0 +1,330 @@
+// generated by python3 model/gen_cases.py, do not edit
+010000000000006f00061a8000000000
+02000000000000000000000000020018
+030000000000000000000000000000e6
+05000000000000000000000001000101
+0000000000000c05ff146a76003c0190
+05000000000000ff0000000002000302
+0000000000000b0a003c1c46005c0220
+fcede9e7d9c1b49c9a918e58453c1d18
+0600ffff00000008ffff010affff0800
+1de42542df85a6910000008bff856820
+10000000000000000800013000dc395c
+1000000000000000070100cd02281a7b
+10000000000000000700003d011b4d1f
+10000000000000000701018b006f3022
+10000000000000000700007700e3020d
+10000000000000000601011100440e1f
+10000000000000000701005b01574434
+10000000000000000800014e0221632d
+30000000000000000000063e19186f6c
+300000000000000000000a391e1d4e4e
+05000000000000010000000004000703
+0000000000000c05ff146a76003c0190
+f3f2ecd4d0b3a29e7f6b66513732322c
+0000000000000c05ff146a76003c0190
+05000000000000ff0000000002000302
+00000000000001020414014d0237158c
+b070f5f0b67d7fbb4271313b8cd023bd
+0600ffff00000008ffff0105ffff0800
+c43775048e58220700030005ffe53eed
+10000000000000000401014502274504
+10000000000000000701008a01084a7a
+1000000000000000050100f001ad0320
+20000000000000000000ffff716e413f
+30000000000000000000026d74716d6c
+05000000000000010000000002000102
+0000000000000c05ff146a76003c0190
+f3f2ecd4d0b3a29e7f6b66513732322c
+05000000000000ff0000000002000302
+000000000000060501054d0600260090
+fde9dad5bba3947d756945372c0b0605
+0600ffff00000008ffff0105ffff0800
+ff8aeae13566b8d10000ff83ff6469bc
+1000000000000000040000ee005a7339
+10000000000000000801010c02037c27
+30000000000000000000007a2f2e0a08
+30000000000000000000fbd20c0c0a09
+30000000000000000000f64717164f4e
+0600000000000008ffff0008ffff0800
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+00000000000007054001080401f80c64
+9fa11c6c587698a0b4b747477af14a84
+0600ffff00000008ffff0109ffff0800
+8669c51cd724cb53000f0050ff8652e9
+10000000000000000900013000fe0448
+100000000000000009000165014e3e65
+10000000000000000600015200446441
+10000000000000000700013f01ba0f03
+10000000000000000501013601972910
+30000000000000000000f6f347473433
+30000000000000000000f825615f3231
+20000000000000000000ffff2c2c0b0a
+30000000000000000000f7884e4d1e1b
+05000000000000ff0000000002000302
+0000000000000c05103c5e6f019005dc
+e3e3e1d99a8e847269503f3b2e150a05
+0600012b00000008ffff0008ffff012c
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+0000000000000f1401025022033e048a
+4a06c52bf0d86c2772c92455dbed11e7
+0600ffff00000008ffff0107ffff0800
+d9279f79b5040fd5000100120074746b
+10000000000000000700001101797b3a
+10000000000000000501001e00ae1848
+10000000000000000601001e0090505d
+10000000000000000400018401331a14
+10000000000000000700001302502106
+30000000000000000000f59925241d1d
+20000000000000000000ffff75731f1f
+05000000000000ff0000000002000302
+000000000000001401024c2b003c0320
+58a2fe92e292f2c40fdba57074e9b3a0
+060007ff00000008ffff0008ffff0802
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+000000000000060201017a4b006502ac
+fde1ceb9b4a19d90796f6b6a63626006
+0600ffff00000008ffff0108ffff0800
+17317f10e89abfe50003000b002f360d
+10000000000000000601006100205814
+10000000000000000700017d016f7000
+3000000000000000000003261c193937
+20000000000000000000ffff11101312
+300000000000000000000693514e6d6a
+300000000000000000000aae615e0808
+30000000000000000000f55203002624
+30000000000000000000f9ff08062826
+05000000000000ff0000000002000302
+0000000000000300ff142a1801900190
+f2c9b8b7a69c94857f7d7a5b584e351a
+060005db00000008ffff000805db0800
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+0000000000000628ff08567900460100
+c420ad41abf85711d8f9ee87abaf3ca7
+0600ffff00000008ffff0108ffff0800
+8afdab3174c9e8060000003eff9b35ba
+10000000000000000701001f015e3a5f
+10000000000000000701018100be6b7e
+10000000000000000500005e00d87d10
+10000000000000000900013801e11971
+10000000000000000700002701ab283b
+10000000000000000800002101984866
+30000000000000000000058f312f7f7c
+30000000000000000000f76938374e4c
+05000000000000010000000008000904
+0000000000000c05ff146a76003c0190
+f3f2ecd4d0b3a29e7f6b66513732322c
+0000000000000c05ff146a76003c0190
+f3f2ecd4d0b3a29e7f6b66513732322c
+05000000000000ff0000000002000302
+000000000000070a0105791c02e511d3
+fdf7e9dccbb3afad877e5f5440342205
+0600ffff00000008ffff010cffff0800
+35ca774103fced1400010012ff8b749b
+10000000000000000401017701d41554
+100000000000000009010087013a2c59
+10000000000000000401015700b93a6e
+10000000000000000601008400ab3d5b
+10000000000000000601007a0116191e
+1000000000000000050000e801547708
+3000000000000000000009d64d4b5b58
+30000000000000000000f65556540301
+20000000000000000000ffff2f2f6262
+30000000000000000000f6e579760908
+30000000000000000000fe4f64621c1b
+3000000000000000000004771f1e6060
+0600000000000008ffff0008ffff0001
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+000000000000010a0100064301c51bf3
+ecdcbd99959281706c6a494434323110
+0600ffff00000008ffff010affff0800
+535de247c417c7de000f003400120d6b
+1000000000000000060101050190152f
+10000000000000000400011102550a5e
+1000000000000000060000ff01785a4e
+10000000000000000600003101ea7703
+3000000000000000000002e7201f7a78
+30000000000000000000fbf06e6d3232
+30000000000000000000f49a68682b2a
+20000000000000000000ffff75721211
+30000000000000000000f5a77b7a7f7e
+30000000000000000000002735340908
+05000000000000ff0000000002000302
+0000000000000f1401031e44001e0190
+f7f5ddc3b29793858167664a1f0e0603
+0600038300000008ffff000803830384
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+0000000000000f0504081810002c006c
+c54945eba9680ef30345100b28735e62
+0600ffff00000008ffff0108ffff0800
+dfbc0febb9b7fdee0001ffeaff884c01
+10000000000000000701014600684505
+10000000000000000601005e01324f2d
+10000000000000000701001101ab2f37
+10000000000000000700000300a71a37
+20000000000000000000ffff7c7a7c79
+30000000000000000000fdd46e6e5150
+20000000000000000000ffff7f7e0605
+30000000000000000000f48b7e7d6e6e
+05000000000000ff0000000002000302
+0000000000000e0504081e20003c0320
+fbeeecdfb9b7b7b7b1968c7b554d3125
+060007ff00000008ffff000807ff0803
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+0000000000000428ff3c693201060854
+f9f4c4bfad9b96938c896a5850462805
+0600ffff00000008ffff0109ffff0800
+844a433c408f81fd0007ffffffe06f60
+10000000000000000701016a00620e4c
+1000000000000000050100f900af3457
+10000000000000000500005401363524
+10000000000000000501006700327236
+100000000000000006010121020d4e1a
+30000000000000000000f70b201f1c1c
+30000000000000000000fb4a5e5e7674
+20000000000000000000ffff0f0f7572
+30000000000000000000f7a475741714
+05000000000000ff0000000002000302
+000000000000081400004f4300780320
+fee3dbc9bdbaa49b8d8b887a544a3a2c
+0600018f00000008ffff0008018f03e8
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+00000000000001050002095101950d6c
+ceb7b1a3a3a0866e605f4d4c472d1f0f
+0600ffff00000008ffff0105ffff0800
+2ab95c4eebef05630000ffd5ff90350e
+1000000000000000060000c601eb1f5b
+100000000000000007010181021c564e
+1000000000000000060000f100f9027f
+10000000000000000501010b01ea4055
+20000000000000000000ffff38356160
+0600000000000008ffff000800090032
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+0000000000000b281014255300d805d0
+fcf6eed2b69c98918f6c615346211f11
+0600ffff00000008ffff010bffff0800
+fdb416d136b903590003001a00083dd9
+1000000000000000090000fd01df0e2c
+100000000000000006010101020e4533
+1000000000000000070100db013f6c5a
+10000000000000000400006b00c47f23
+10000000000000000700014400594744
+30000000000000000000f4c673713938
+3000000000000000000001b62d2a5957
+30000000000000000000f83f4342312e
+20000000000000000000ffff3d3b7b7a
+30000000000000000000feca03032f2e
+20000000000000000000ffff46464543
+05000000000000010000000002000102
+0000000000000c05ff146a76003c0190
+f3f2ecd4d0b3a29e7f6b66513732322c
+0600000000000008ffff0008ffff0800
+7ff2d0d5502998790000005f00132412
+1000000000000000080100da00556873
+10000000000000000601006f01eb5619
+10000000000000000800014201c20504
+1000000000000000080100fb02027e4d
+1000000000000000090000fb00c00327
+30000000000000000000f945605d0504
+20000000000000000000ffff7b7a6363
+30000000000000000000ffe545452624
+05000000000000ff0000000002000302
+00000000000005140108597a016b07e4
+fce5ded8d1b49c97959389655f51401e
+0600ffff00000008ffff010dffff0800
+01a453a7dbd6dc5a000300a000794d5b
+10000000000000000500011f00b16149
+10000000000000000501018301e6791f
+10000000000000000801006b01964100
+1000000000000000060100b5016e5842
+100000000000000006000139015a2f3c
+10000000000000000800007101cf7148
+10000000000000000801002601806d21
+10000000000000000400005d00974b78
+10000000000000000801001f01376854
+1000000000000000090000440201453c
+20000000000000000000ffff3b387f7e
+30000000000000000000ffde1c1a0401
+30000000000000000000fbdf38384443
+00000000000000000000000000000000
diff --git a/tests/cases/malformed.exp b/tests/cases/malformed.exp
index f0017dd..f508158 100644
--- a/tests/cases/malformed.exp
+++ b/tests/cases/malformed.exp
@@ -1,20 +1,20 @@
 // generated by python3 model/gen_cases.py, do not edit
 000000010028516a
-0000010500000000
-0000020500000000
-0000030500000000
-0000040500000000
-0000050500000000
-0000060500000000
-0000070500000000
-0000080500000000
+0001010500000000
+0002020500000000
+0003030500000000
+0004040500000000
+0005050500000000
+0006060500000000
+0006070500000000
+0007080500000000
 0000090300000000
-00000a0500000000
+00030a0500000000
 00000b0000875841
 00000b00016d5239
 00000b0002504c3d
 00000b0103334b42
-00000c0500000000
+00010c0500000000
 00000d0000875841
 00000d00016d5239
 00000d0002504c3d
diff --git a/tests/cases/reset_a.exp b/tests/cases/reset_a.exp
index 966f930..59ab13f 100644
--- a/tests/cases/reset_a.exp
+++ b/tests/cases/reset_a.exp
@@ -7,7 +7,7 @@
 00000001040e5150
 8000000000000000
 8000000000000000
-0000000500000000
+0004000500000000
 0000010100c73b2d
 8000000000000000
 c000000000000000
diff --git a/tests/cases/reset_b.exp b/tests/cases/reset_b.exp
index 2d55363..3224a38 100644
--- a/tests/cases/reset_b.exp
+++ b/tests/cases/reset_b.exp
@@ -1,6 +1,6 @@
 // generated by python3 model/gen_cases.py, do not edit
 0000000100561d2c
-0000010500000000
+0001010500000000
 000002000059311d
 0000020001592f1f
 0000020002582c20
@@ -9,7 +9,7 @@
 00000201052d1f1f
 8000000000000000
 000000010006201a
-0000010500000000
+0001010500000000
 0000020100333e25
 8000000000000000
 0000000100eb322d
