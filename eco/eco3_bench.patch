diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 07:47:43.000000000 +0000
+++ b/model/gen_cases.py	2026-12-26 09:13:55.026564157 +0000
@@ -287,6 +287,26 @@
         raise SystemExit("%s: the case does not tell %s from the reference" % (label, variant))
 
 
+def with_count(config, site_count):
+    copy = model.Config(**{name: getattr(config, name) for name, _, _ in model.Config.FIELDS})
+    copy.safety = list(config.safety)
+    copy.site_count = site_count
+    return copy
+
+
+def busy_map(rng):
+    """A random map and configuration that give exactly eight picks at a site count of 8."""
+    while True:
+        terrain = random_terrain(rng)
+        config = with_count(random_config(rng, terrain), 8)
+        if len(sites(terrain, config)) == 8:
+            return terrain, config
+
+
+def adjusted_flags(records):
+    return [word >> 35 & 1 for word in records]
+
+
 # DIRECTED CONTENT
 def flat():
     return Terrain(base=1000)
@@ -609,9 +629,43 @@
     run.config(model.Config(slope_threshold=0xFFFF, roughness_threshold=0xFFFF, aim_row=64, aim_col=64,
                             divert_coef=255, exclusion_radius=4, site_count=8, safety=[255] * 16))
     run.map(steep)
+
+    site_count_cases(run)
     return run
 
 
+def site_count_cases(run):
+    terrain, config = busy_map(run.rng)
+
+    # counts on both sides of the limit
+    before = len(run._records())
+    for site_count in (0, 1, 8, 9, 15):
+        run.config(with_count(config, site_count))
+        run.map(terrain)
+    records = run._records()[before:]
+    assert len(records) == 8 + 1 + 8 + 8 + 8
+    assert adjusted_flags(records) == [1] * 8 + [0] * 9 + [1] * 16
+
+    # no candidate above 0
+    before = len(run._records())
+    for site_count in (0, 12):
+        run.config(model.Config(slope_threshold=0xFFFF, roughness_threshold=0xFFFF, site_count=site_count,
+                                safety=[0] * 16))
+        run.map(flat())
+    records = run._records()[before:]
+    assert [word >> 33 & 1 for word in records] == [1, 1] and adjusted_flags(records) == [1, 1]
+
+    # the second configuration before a map replaces the first
+    before = len(run._records())
+    run.config(with_count(config, 0))
+    run.config(with_count(config, 3))
+    run.map(terrain)
+    run.config(with_count(config, 2))
+    run.config(with_count(config, 0))
+    run.map(terrain)
+    assert adjusted_flags(run._records()[before:]) == [0] * 3 + [1] * 8
+
+
 def run_extremes_b():
     run = Run("extremes_b", 51)
     run.gaps(20, 2)
@@ -660,9 +714,35 @@
     run.config(kept)
     run.beats([(1, 1)], [dropped.beats()[0]], fault_beat=0)
     run.map(terrain)
+
+    adjusted_error_cases(run)
     return run
 
 
+def adjusted_error_cases(run):
+    terrain, config = busy_map(run.rng)
+    before = len(run._records())
+
+    # error records straight after an adjusted map, and of a map configured for eight picks by a count of 0
+    run.config(with_count(config, 9))
+    run.map(terrain)
+    run.beats([(1, 0), (0, 1)], list(with_count(config, 9).beats()), fault_beat=1)
+    run.config(with_count(config, 0))
+    run.map(terrain, user_beat=600, fault_beat=600)
+
+    # a dropped configuration leaves the count before it, and its own count never shows
+    run.config(with_count(config, 0))
+    run.beats([(1, 0), (0, 1)], list(with_count(config, 5).beats()), fault_beat=1)
+    run.map(terrain)
+    run.config(with_count(config, 4))
+    run.beats([(1, 1)], [with_count(config, 0).beats()[0]], fault_beat=0)
+    run.map(terrain)
+
+    records = run._records()[before:]
+    assert [word >> 34 & 1 for word in records] == [0] * 8 + [1, 1, 1] + [0] * 8 + [1] + [0] * 4
+    assert adjusted_flags(records) == [1] * 8 + [0] * 3 + [1] * 8 + [0] * 5
+
+
 def kept_config_case(rng):
     while True:
         terrain = random_terrain(rng)
@@ -691,9 +771,28 @@
     random_map(run)
     run.ready(90)
     random_map(run)
+
+    held_adjusted_cases(run)
     return run
 
 
+def held_adjusted_cases(run):
+    # The program reaches ready_low once the first map's last beat is accepted. The next configuration,
+    # with the other reading of its count, is committed about 2,320 cycles later while the selector still
+    # picks, and its map streams in while site_ready holds every record of the first map.
+    terrain, config = busy_map(run.rng)
+    before = len(run._records())
+    run.ready(256)
+    for first, second in ((0, 3), (5, 10)):
+        run.config(with_count(config, first))
+        run.map(terrain)
+        run.ready_low(5000)
+        run.config(with_count(config, second))
+        run.map(terrain)
+    records = run._records()[before:]
+    assert adjusted_flags(records) == [1] * 8 + [0] * 3 + [0] * 5 + [1] * 8
+
+
 def run_error_cause():
     run = Run("error_cause", 111)
     rng = run.rng
@@ -772,9 +871,34 @@
 
     run.map(random_terrain(rng), fault_beat=0, configured=False)
     random_map(run)
+
+    adjusted_reset_cases(run)
     return run
 
 
+def adjusted_reset_cases(run):
+    terrain, config = busy_map(run.rng)
+
+    # reset at the fourth record of a map whose count of 0 gave eight picks
+    count = len(run._records()) + 3
+    run.config(with_count(config, 0))
+    run.map(terrain)
+    run.reset(cycles=8, trigger=RESET_MID_RECORD, count=count)
+    run.segment()
+
+    # reset in the ingest of a map with a count above 8
+    run.config(with_count(config, 12))
+    run.map(terrain, reset_after=1200)
+    run.segment()
+
+    # after reset the flag follows the new configuration alone
+    run.config(with_count(config, 3))
+    run.map(terrain)
+    run.config(with_count(config, 0))
+    run.map(terrain)
+    assert adjusted_flags(run._records()) == [0] * 3 + [1] * 8
+
+
 def run_reset_b():
     run = Run("reset_b", 91)
     rng = run.rng
diff -ruN a/model/sss_model.py b/model/sss_model.py
--- a/model/sss_model.py	2026-12-26 07:47:43.000000000 +0000
+++ b/model/sss_model.py	2026-12-26 09:14:51.039862774 +0000
@@ -268,8 +268,18 @@
     return winners[:LIST_SIZE]
 
 
+# From release 2.2 a site count of 0 asks for eight picks, as any count above 8 does, and every site and
+# no-site record of such a map has the adjusted bit set.
+def pick_limit(site_count):
+    return MAX_PICKS if site_count == 0 else min(site_count, MAX_PICKS)
+
+
+def count_adjusted(site_count):
+    return int(site_count == 0 or site_count > MAX_PICKS)
+
+
 def picks(candidate_list, config):
-    count = min(config.site_count, MAX_PICKS)
+    count = pick_limit(config.site_count)
     radius_squared = config.exclusion_radius * config.exclusion_radius
     remaining = list(candidate_list)
     chosen = []
@@ -298,15 +308,15 @@
 
 
 # RECORDS
-def record(row=0, col=0, score=0, pick=0, last=0, no_site=0, error=0, sequence=0, cause=0):
+def record(row=0, col=0, score=0, pick=0, last=0, no_site=0, error=0, adjusted=0, sequence=0, cause=0):
     return (row | (col << 8) | (score << 16) | (pick << 24) | (last << 32) | (no_site << 33)
-            | (error << 34) | ((sequence & 0xFF) << 40) | (cause << 48))
+            | (error << 34) | (adjusted << 35) | ((sequence & 0xFF) << 40) | (cause << 48))
 
 
-def outcome_records(sites, sequence):
+def outcome_records(sites, sequence, adjusted=0):
     if not sites:
-        return [record(last=1, no_site=1, sequence=sequence)]
-    return [record(row, col, score, pick, last=int(i == len(sites) - 1), sequence=sequence)
+        return [record(last=1, no_site=1, adjusted=adjusted, sequence=sequence)]
+    return [record(row, col, score, pick, last=int(i == len(sites) - 1), adjusted=adjusted, sequence=sequence)
             for i, (row, col, score, pick) in enumerate(sites)]
 
 
@@ -379,7 +389,8 @@
             if cause:
                 records += [record(last=1, error=1, sequence=sequence, cause=cause)]
             else:
-                records += outcome_records(map_sites(packet.elevation, map_config, variant), sequence)
+                records += outcome_records(map_sites(packet.elevation, map_config, variant), sequence,
+                                           count_adjusted(map_config.site_count))
         sequence += 1
     return records
 
@@ -485,9 +496,18 @@
     if len(sites) != 8:
         failures.append("flat map: %d sites, expected 8" % len(sites))
 
+    # picks by site count
+    for site_count, want in ((0, 8), (1, 1), (7, 7), (8, 8), (9, 8), (15, 8)):
+        config = bunching_config()
+        config.site_count = site_count
+        got = len(map_sites(flat_map(), config, variant))
+        if got != want:
+            failures.append("flat map: %d sites for site count %d, expected %d" % (got, site_count, want))
+
     # record fields
-    word = record(row=127, col=127, score=255, pick=7, last=1, no_site=1, error=1, sequence=300, cause=7)
-    if word != 0x72C0707FF7F7F:
+    word = record(row=127, col=127, score=255, pick=7, last=1, no_site=1, error=1, adjusted=1, sequence=300,
+                  cause=7)
+    if word != 0x72C0F07FF7F7F:
         failures.append("record layout 0x%x" % word)
 
     # error causes, with the beats that break two rules
@@ -510,6 +530,19 @@
     if stream_records(stream, variant) != want:
         failures.append("error records of a short stream differ")
 
+    # adjusted bit in site, no-site and error records
+    def config_packet(site_count, safety=9, flags=((1, 0), (1, 1))):
+        return Packet(list(flags), config_beats=Config(site_count=site_count, safety=[safety] * 16).beats())
+
+    stream = [config_packet(0), Packet(map_flags(MAP_BEATS), elevation=flat_map()),
+              config_packet(9), Packet(map_flags(MAP_BEATS, user_beat=7), elevation=flat_map()),
+              config_packet(5), config_packet(0, flags=((1, 0), (0, 1))),
+              Packet(map_flags(MAP_BEATS), elevation=flat_map()),
+              config_packet(0, safety=0), Packet(map_flags(MAP_BEATS), elevation=flat_map())]
+    flags = [(word >> 35 & 1, word >> 33 & 1, word >> 34 & 1) for word in stream_records(stream, variant)]
+    if flags != [(1, 0, 0)] * 8 + [(0, 0, 1)] * 2 + [(0, 0, 0)] * 5 + [(1, 1, 0)]:
+        failures.append("adjusted, no_site and error bits of a short stream: %s" % flags)
+
     return failures
 
 
diff -ruN a/tb/sss_tb.sv b/tb/sss_tb.sv
--- a/tb/sss_tb.sv	2026-12-26 07:47:43.000000000 +0000
+++ b/tb/sss_tb.sv	2026-12-26 09:03:48.354904038 +0000
@@ -23,6 +23,7 @@
 
   localparam logic [63:0] SEGMENT_END = 64'h8000_0000_0000_0000;
   localparam logic [63:0] FILE_END = 64'hC000_0000_0000_0000;
+  localparam logic [63:0] RECORD_UNUSED = 64'hFFF8_00F0_F800_8080;
 
   localparam int MAP_BEATS = 2048;
   localparam int INGEST_BOUND = 2048;
@@ -136,8 +137,8 @@
   endfunction
 
   function automatic string describe(input logic [63:0] word);
-    return $sformatf("row %0d col %0d score %0d pick %0d last %0d no_site %0d error %0d seq %0d cause %0d (%016h)",
-                     word[6:0], word[14:8], word[23:16], word[26:24], word[32], word[33], word[34],
+    return $sformatf("row %0d col %0d score %0d pick %0d last %0d no_site %0d error %0d adjusted %0d seq %0d cause %0d (%016h)",
+                     word[6:0], word[14:8], word[23:16], word[26:24], word[32], word[33], word[34], word[35],
                      word[47:40], word[50:48], word);
   endfunction
 
@@ -363,9 +364,12 @@
   int packet_cause;                     // code of the first faulty beat, 0 while none
   int packet_beat;
   bit config_held;
+  logic [3:0] staged_count;             // site_count of a configuration's first beat
+  logic [3:0] held_count;               // site_count of the configuration in force
   int outcomes_started;
   int outcomes_done;
   logic [2:0] parsed_cause [0:255];     // by sequence number
+  logic parsed_adjusted [0:255];        // by sequence number
 
   // input register
   bit held_full;
@@ -419,7 +423,7 @@
   endtask
 
   // Classify an accepted beat by the packet rules, and note what its take will start.
-  task automatic accept_beat(input bit user, input bit last, input int unsigned at);
+  task automatic accept_beat(input bit user, input bit last, input logic [3:0] site_count, input int unsigned at);
     take_t take;
     take = TAKE_PLAIN;
     if (!in_packet) begin
@@ -430,15 +434,18 @@
       if (!user) begin
         if (!config_held)
           mark_cause(4);
-        config_held = 1'b0;
         held_outcome = outcomes_started;
         outcomes_started++;
+        parsed_adjusted[held_outcome % 256] = config_held && (held_count == 4'd0 || held_count > 4'd8);
+        config_held = 1'b0;
       end
     end else begin
       packet_beat++;
     end
 
     if (packet_config) begin
+      if (packet_beat == 0)
+        staged_count = site_count;
       if (packet_beat == 0 && !last)
         take = TAKE_CONFIG_FIRST;
       if (packet_beat == 0 && last)
@@ -466,6 +473,7 @@
       in_packet = 1'b0;
       if (packet_config && packet_cause == 0) begin
         config_held = 1'b1;
+        held_count = staged_count;
       end else if (packet_cause != 0) begin
         take = TAKE_ERROR;
         if (packet_config) begin
@@ -473,6 +481,7 @@
           outcomes_started++;
         end
         parsed_cause[held_outcome % 256] = packet_cause[2:0];
+        parsed_adjusted[held_outcome % 256] = 1'b0;
       end else begin
         take = TAKE_MAP_END;
       end
@@ -577,6 +586,11 @@
         if (site_data[34] === 1'b1 && site_data[50:48] !== parsed_cause[site_data[47:40]])
           fail($sformatf("error record with cause %0d, the packet seen at the port gives %0d", site_data[50:48],
                          parsed_cause[site_data[47:40]]));
+        if (site_data[35] !== parsed_adjusted[site_data[47:40]])
+          fail($sformatf("record with adjusted %b, the configuration seen at the port gives %b: %s", site_data[35],
+                         parsed_adjusted[site_data[47:40]], describe(site_data)));
+        if ((site_data & RECORD_UNUSED) !== 64'd0)
+          fail($sformatf("record sets bits outside its fields: %s", describe(site_data)));
         if (expected[pointer][32] && !expected[pointer][34] && last_beat_queue.size() > 0) begin
           if (int'(monitor_edge - last_beat_queue[0]) > latency_worst)
             latency_worst = int'(monitor_edge - last_beat_queue[0]);
@@ -619,7 +633,7 @@
       endcase
     end
     if (accepted && rst_n)
-      accept_beat(s_axis_tuser, s_axis_tlast, monitor_edge);
+      accept_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata[75:72], monitor_edge);
     if (!rst_n && low_count >= 2)
       clear_stream_state();
 
diff -ruN a/tests/cases/backpressure.exp b/tests/cases/backpressure.exp
--- a/tests/cases/backpressure.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/backpressure.exp	2026-12-26 09:04:52.499901972 +0000
@@ -3,12 +3,45 @@
 00000000014c5b40
 00000000024a6041
 000000010339603e
-0000010300000000
+0000010800fc2331
+0000010801fc2740
+0000010802f9302c
+0000010803ef2752
+0000010804dc1640
+0000010805d73a40
+0000010806cf0f37
+0000010907cb112d
 0001020500000000
 0004030500000000
 0001040500000000
-0000050300000000
+0000050800483817
+0000050801233121
+0000050902182f1f
 000006010031455f
 0000070100112317
+0000080800f26b34
+0000080801ee6c40
+0000080802e75f36
+0000080803cf5f40
+0000080804c66a50
+0000080805a24f32
+0000080806865850
+00000809077e4e47
+0000090000f26b34
+0000090001ee6c40
+0000090102e75f36
+00000a0000f26b34
+00000a0001ee6c40
+00000a0002e75f36
+00000a0003cf5f40
+00000a0104c66a50
+00000b0800f26b34
+00000b0801ee6c40
+00000b0802e75f36
+00000b0803cf5f40
+00000b0804c66a50
+00000b0805a24f32
+00000b0806865850
+00000b09077e4e47
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/backpressure.stim b/tests/cases/backpressure.stim
--- a/tests/cases/backpressure.stim	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/backpressure.stim	2026-12-26 09:04:52.500352426 +0000
@@ -71,4 +71,59 @@
 d38843c81758a15a0000ff85ffce3187
 10000000000000000901009b00e31b14
 10000000000000000701003c018a3f27
+03000000000000000000000000000100
+05000000000000ff0000000002000302
+00000000000000050403763101311380
+d0b9fe84e9b27556d9d99bacdef3731b
+0600ffff00000008ffff0108ffff0800
+45cd43fcbf8a6b7d0001008900083307
+10000000000000000800002701fb3b5d
+10000000000000000600012a00677b37
+10000000000000000900008c00703c44
+10000000000000000900017b00177302
+10000000000000000400017b00c16016
+10000000000000000501018e00d80e73
+30000000000000000000003142425252
+30000000000000000000093715154a48
+04000000000000000000000000001388
+05000000000000ff0000000002000302
+00000000000003050403763101311380
+d0b9fe84e9b27556d9d99bacdef3731b
+0600ffff00000008ffff0108ffff0800
+45cd43fcbf8a6b7d0001008900083307
+10000000000000000800002701fb3b5d
+10000000000000000600012a00677b37
+10000000000000000900008c00703c44
+10000000000000000900017b00177302
+10000000000000000400017b00c16016
+10000000000000000501018e00d80e73
+30000000000000000000003142425252
+30000000000000000000093715154a48
+05000000000000ff0000000002000302
+00000000000005050403763101311380
+d0b9fe84e9b27556d9d99bacdef3731b
+0600ffff00000008ffff0108ffff0800
+45cd43fcbf8a6b7d0001008900083307
+10000000000000000800002701fb3b5d
+10000000000000000600012a00677b37
+10000000000000000900008c00703c44
+10000000000000000900017b00177302
+10000000000000000400017b00c16016
+10000000000000000501018e00d80e73
+30000000000000000000003142425252
+30000000000000000000093715154a48
+04000000000000000000000000001388
+05000000000000ff0000000002000302
+0000000000000a050403763101311380
+d0b9fe84e9b27556d9d99bacdef3731b
+0600ffff00000008ffff0108ffff0800
+45cd43fcbf8a6b7d0001008900083307
+10000000000000000800002701fb3b5d
+10000000000000000600012a00677b37
+10000000000000000900008c00703c44
+10000000000000000900017b00177302
+10000000000000000400017b00c16016
+10000000000000000501018e00d80e73
+30000000000000000000003142425252
+30000000000000000000093715154a48
 00000000000000000000000000000000
diff -ruN a/tests/cases/error_cause.exp b/tests/cases/error_cause.exp
--- a/tests/cases/error_cause.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/error_cause.exp	2026-12-26 09:03:56.655110280 +0000
@@ -1,7 +1,7 @@
 // generated by python3 model/gen_cases.py, do not edit
 0001000500000000
-000001000021183c
-0000010101152045
+000001080021183c
+0000010901152045
 0002020500000000
 0000030100ba124b
 0003040500000000
@@ -16,11 +16,11 @@
 0000070001ac2035
 00000701024c1240
 0005080500000000
-0000090000ec4b13
-0000090001eb5c20
-0000090002e0600c
-0000090003d13630
-0000090104be6940
+0000090800ec4b13
+0000090801eb5c20
+0000090802e0600c
+0000090803d13630
+0000090904be6940
 00060a0500000000
 00000b0000725138
 00000b0001714f37
@@ -41,20 +41,20 @@
 0004100500000000
 00001101006a2b27
 0005120500000000
-0000130000731312
-00001300016f2012
-000013000260160b
-00001300035c200b
-0000130004550f0a
-0000130005510c10
-0000130006371920
-0000130107280c20
+0000130800731312
+00001308016f2012
+000013080260160b
+00001308035c200b
+0000130804550f0a
+0000130805510c10
+0000130806371920
+0000130907280c20
 0006140500000000
 0000150100416d35
 0007160500000000
 0000170100441740
 0004180500000000
-00001901002a1944
+00001909002a1944
 00031a0500000000
 00041b0500000000
 00001c00004c576d
diff -ruN a/tests/cases/extremes_a.exp b/tests/cases/extremes_a.exp
--- a/tests/cases/extremes_a.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/extremes_a.exp	2026-12-26 09:03:56.655282413 +0000
@@ -1,14 +1,60 @@
 // generated by python3 model/gen_cases.py, do not edit
 0000000100393317
-0000010300000000
+0000010b00000000
 00000200003d5017
 00000200013c4f17
 0000020002305220
 00000201030d4f20
-0000030300000000
+0000030b00000000
 0000040000ff0808
 0000040001c01008
 0000040002410810
 0000040103021010
+0000050800e25922
+00000508015e164e
+00000508025e3450
+00000508035d3a45
+00000508045c1338
+00000508055c4050
+00000508065c1260
+00000509075b403c
+0000060100e25922
+0000070000e25922
+00000700015e164e
+00000700025e3450
+00000700035d3a45
+00000700045c1338
+00000700055c4050
+00000700065c1260
+00000701075b403c
+0000080800e25922
+00000808015e164e
+00000808025e3450
+00000808035d3a45
+00000808045c1338
+00000808055c4050
+00000808065c1260
+00000809075b403c
+0000090800e25922
+00000908015e164e
+00000908025e3450
+00000908035d3a45
+00000908045c1338
+00000908055c4050
+00000908065c1260
+00000909075b403c
+00000a0b00000000
+00000b0b00000000
+00000c0000e25922
+00000c00015e164e
+00000c01025e3450
+00000d0800e25922
+00000d08015e164e
+00000d08025e3450
+00000d08035d3a45
+00000d08045c1338
+00000d08055c4050
+00000d08065c1260
+00000d09075b403c
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/extremes_a.stim b/tests/cases/extremes_a.stim
--- a/tests/cases/extremes_a.stim	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/extremes_a.stim	2026-12-26 09:03:56.655359898 +0000
@@ -79,4 +79,132 @@
 0600ffff00000008ffff0101ffff0800
 36de00000000000000000000000003e8
 300000000000000000004e207f407f00
+05000000000000ff0000000002000302
+000000000000000a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+000000000000010a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+000000000000080a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+000000000000090a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+0000000000000f0a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+000000000000000000000000ffffffff
+00000000000000000000000000000000
+0600ffff00000008ffff0100ffff0800
+a95a00000000000000000000000003e8
+05000000000000ff0000000002000302
+0000000000000c0000000000ffffffff
+00000000000000000000000000000000
+0600ffff00000008ffff0100ffff0800
+a95a00000000000000000000000003e8
+05000000000000ff0000000002000302
+000000000000000a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+05000000000000ff0000000002000302
+000000000000030a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
+05000000000000ff0000000002000302
+000000000000020a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+05000000000000ff0000000002000302
+000000000000000a0001254d013f0a24
+f42648fd263fe2c01618f34d2a5e3414
+0600ffff00000008ffff010bffff0800
+439761289c6d9f680003ff7fffc771a5
+1000000000000000090100d8020e2c05
+100000000000000007010145008e0c78
+10000000000000000900002d00241715
+10000000000000000401008b01a16e73
+1000000000000000070100b6019e6716
+10000000000000000500006a013c2816
+1000000000000000090100fd02054545
+20000000000000000000ffff29293939
+20000000000000000000ffff54534544
+30000000000000000000041627254140
+30000000000000000000090214141414
 00000000000000000000000000000000
diff -ruN a/tests/cases/malformed.exp b/tests/cases/malformed.exp
--- a/tests/cases/malformed.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/malformed.exp	2026-12-26 09:03:56.655633602 +0000
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py, do not edit
-000000010028516a
+000000090028516a
 0001010500000000
 0002020500000000
 0003030500000000
@@ -8,7 +8,7 @@
 0006060500000000
 0006070500000000
 0007080500000000
-0000090300000000
+0000090b00000000
 00030a0500000000
 00000b0000875841
 00000b00016d5239
@@ -19,5 +19,29 @@
 00000d00016d5239
 00000d0002504c3d
 00000d0103334b42
+00000e0800963233
+00000e0801882d40
+00000e0802834035
+00000e0803611d33
+00000e08045f1d40
+00000e08055b2250
+00000e08064b4840
+00000e090739201f
+00030f0500000000
+0007100500000000
+0003110500000000
+0000120800963233
+0000120801882d40
+0000120802834035
+0000120803611d33
+00001208045f1d40
+00001208055b2250
+00001208064b4840
+000012090739201f
+0001130500000000
+0000140000963233
+0000140001882d40
+0000140002834035
+0000140103611d33
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/malformed.stim b/tests/cases/malformed.stim
--- a/tests/cases/malformed.stim	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/malformed.stim	2026-12-26 09:03:56.655714203 +0000
@@ -131,4 +131,64 @@
 10000000000000000701006d02037777
 3000000000000000000006fc110f4b4a
 20000000000000000000ffff39361312
+05000000000000ff0000000002000302
+000000000000090a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+0600ffff00000008ffff0108ffff0800
+feb4c2917fb641530000ff85ffda21f2
+10000000000000000701004d01335367
+1000000000000000050101350082047d
+10000000000000000501017d00a04178
+30000000000000000000f7ae45446f6f
+3000000000000000000002a979797c7a
+30000000000000000000038365637370
+30000000000000000000f48969697d7d
+30000000000000000000fba019177877
+05000000000000010000000002000102
+000000000000090a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+05000000000000ff0000000002000302
+000000000000000a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+0600025800000008ffff000802580800
+feb4c2917fb641530000ff85ffda21f2
+10000000000000000701004d01335367
+1000000000000000050101350082047d
+10000000000000000501017d00a04178
+30000000000000000000f7ae45446f6f
+3000000000000000000002a979797c7a
+30000000000000000000038365637370
+30000000000000000000f48969697d7d
+30000000000000000000fba019177877
+05000000000000ff0000000002000302
+000000000000000a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+05000000000000010000000002000102
+000000000000050a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+0600ffff00000008ffff0108ffff0800
+feb4c2917fb641530000ff85ffda21f2
+10000000000000000701004d01335367
+1000000000000000050101350082047d
+10000000000000000501017d00a04178
+30000000000000000000f7ae45446f6f
+3000000000000000000002a979797c7a
+30000000000000000000038365637370
+30000000000000000000f48969697d7d
+30000000000000000000fba019177877
+05000000000000ff0000000002000302
+000000000000040a0103013b01450508
+fff2e9dbbebebdb29e817b7031282514
+05000000000000000000000001000101
+000000000000000a0103013b01450508
+0600ffff00000008ffff0108ffff0800
+feb4c2917fb641530000ff85ffda21f2
+10000000000000000701004d01335367
+1000000000000000050101350082047d
+10000000000000000501017d00a04178
+30000000000000000000f7ae45446f6f
+3000000000000000000002a979797c7a
+30000000000000000000038365637370
+30000000000000000000f48969697d7d
+30000000000000000000fba019177877
 00000000000000000000000000000000
diff -ruN a/tests/cases/random_a.exp b/tests/cases/random_a.exp
--- a/tests/cases/random_a.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/random_a.exp	2026-12-26 09:03:56.655799233 +0000
@@ -8,6 +8,6 @@
 00000200017e4e41
 0000020002775037
 00000201035e4d1d
-0000030100315827
+0000030900315827
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/random_b.exp b/tests/cases/random_b.exp
--- a/tests/cases/random_b.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/random_b.exp	2026-12-26 09:03:56.655949524 +0000
@@ -6,8 +6,8 @@
 000001000099684c
 0000010001984335
 0000010102741e1a
-0000020000281762
-000002010114225d
+0000020800281762
+000002090114225d
 00000301007c7223
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/reset_a.exp b/tests/cases/reset_a.exp
--- a/tests/cases/reset_a.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/reset_a.exp	2026-12-26 09:03:56.656105367 +0000
@@ -1,13 +1,34 @@
 // generated by python3 model/gen_cases.py, do not edit
 8000000000000000
-0000000000fe1717
-0000000001f51730
-0000000002bc1750
-0000000003a9304c
-00000001040e5150
+0000000800fe1717
+0000000801f51730
+0000000802bc1750
+0000000803a9304c
+00000009040e5150
 8000000000000000
 8000000000000000
 0004000500000000
 0000010100c73b2d
+00000208002c2b17
+00000208012c3017
+00000208022c2a20
+00000208032c2230
+00000208042c1f33
+00000208052c1765
+00000208062c2e66
+00000209071d4012
+8000000000000000
+8000000000000000
+00000000002c2b17
+00000000012c3017
+00000001022c2a20
+00000108002c2b17
+00000108012c3017
+00000108022c2a20
+00000108032c2230
+00000108042c1f33
+00000108052c1765
+00000108062c2e66
+00000109071d4012
 8000000000000000
 c000000000000000
diff -ruN a/tests/cases/reset_a.stim b/tests/cases/reset_a.stim
--- a/tests/cases/reset_a.stim	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/reset_a.stim	2026-12-26 09:03:56.656181590 +0000
@@ -58,4 +58,59 @@
 10000000000000000400016d00b10642
 1000000000000000070000cb0240124e
 10000000000000000600013901b60f76
+05000000000000ff0000000002000302
+00000000000000020000134500fd0754
+fffadfdacb9d8662605a392d2c1d1001
+0600ffff00000008ffff0108ffff0800
+d5a53976d7a4e4b30003005b000f5cea
+10000000000000000501008401340414
+1000000000000000050000a1020c563a
+10000000000000000500000200a60d21
+10000000000000000600004402186939
+10000000000000000900001200ac3047
+10000000000000000601016a02166c7f
+30000000000000000000fa0a4644716f
+20000000000000000000ffff2523504d
+08000000000000000000000500020008
+09000000000000000000000000000000
+05000000000000ff0000000002000302
+0000000000000c020000134500fd0754
+fffadfdacb9d8662605a392d2c1d1001
+0600ffff0000000804b00108ffff0800
+d5a53976d7a4e4b30003005b000f5cea
+10000000000000000501008401340414
+1000000000000000050000a1020c563a
+10000000000000000500000200a60d21
+10000000000000000600004402186939
+10000000000000000900001200ac3047
+10000000000000000601016a02166c7f
+30000000000000000000fa0a4644716f
+20000000000000000000ffff2523504d
+09000000000000000000000000000000
+05000000000000ff0000000002000302
+00000000000003020000134500fd0754
+fffadfdacb9d8662605a392d2c1d1001
+0600ffff00000008ffff0108ffff0800
+d5a53976d7a4e4b30003005b000f5cea
+10000000000000000501008401340414
+1000000000000000050000a1020c563a
+10000000000000000500000200a60d21
+10000000000000000600004402186939
+10000000000000000900001200ac3047
+10000000000000000601016a02166c7f
+30000000000000000000fa0a4644716f
+20000000000000000000ffff2523504d
+05000000000000ff0000000002000302
+00000000000000020000134500fd0754
+fffadfdacb9d8662605a392d2c1d1001
+0600ffff00000008ffff0108ffff0800
+d5a53976d7a4e4b30003005b000f5cea
+10000000000000000501008401340414
+1000000000000000050000a1020c563a
+10000000000000000500000200a60d21
+10000000000000000600004402186939
+10000000000000000900001200ac3047
+10000000000000000601016a02166c7f
+30000000000000000000fa0a4644716f
+20000000000000000000ffff2523504d
 00000000000000000000000000000000
diff -ruN a/tests/cases/workload.exp b/tests/cases/workload.exp
--- a/tests/cases/workload.exp	2026-12-26 07:47:43.000000000 +0000
+++ b/tests/cases/workload.exp	2026-12-26 09:03:56.656430577 +0000
@@ -1,12 +1,12 @@
 // generated by python3 model/gen_cases.py, do not edit
-0000000000301e0b
-00000000012e2009
-00000000022c0814
-0000000003251020
-0000000004240b20
-0000000005162025
-00000000060a1230
-0000000107050d30
+0000000800301e0b
+00000008012e2009
+00000008022c0814
+0000000803251020
+0000000804240b20
+0000000805162025
+00000008060a1230
+0000000907050d30
 00000100005f535d
 00000100015f3f5e
 00000100025f425f
@@ -15,21 +15,21 @@
 00000100055d5060
 00000100065b2a49
 00000101075b2c50
-0000020000f22146
-0000020001f21c48
-0000020002f21750
-0000020003f22050
-0000020004f21a60
-0000020005f22460
-0000020006f1243f
-0000020107f13063
-0000030000eb0d0d
-0000030001eb100d
-0000030002eb0d10
-0000030003eb1010
-0000030004e7200d
-0000030005e72010
-0000030006d9300d
-0000030107d93010
+0000020800f22146
+0000020801f21c48
+0000020802f21750
+0000020803f22050
+0000020804f21a60
+0000020805f22460
+0000020806f1243f
+0000020907f13063
+0000030800eb0d0d
+0000030801eb100d
+0000030802eb0d10
+0000030803eb1010
+0000030804e7200d
+0000030805e72010
+0000030806d9300d
+0000030907d93010
 8000000000000000
 c000000000000000
