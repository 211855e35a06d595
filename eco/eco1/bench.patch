ECO 1: bench case that times a power event to one output beat, and the
bench reads its cases from a folder that +cases names.
Applied with patch -p1 to a copy of the sources (eco/eco1/eco1.mk).

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 92fa412..bbed244 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -117,8 +117,11 @@ class Script:
     def drain(self, cycles=0):
         self.records.append(Drain(cycles))
 
-    def power(self, rst_n, clk_en, iso_en):
-        self.records.append(Power(rst_n, clk_en, iso_en))
+    def power(self, rst_n, clk_en, iso_en, at_beat=None):
+        if at_beat is None:
+            self.records.append(Power(rst_n, clk_en, iso_en))
+        else:
+            self.records.append(Power(rst_n, clk_en, iso_en, 1, at_beat))
 
     def figure(self, event):
         self.records.append(Figure(event))
@@ -322,6 +325,37 @@ def power_hit(script, offset, event):
     script.status(0, 2)
 
 
+# Power events timed to one output beat
+# An aligned PC record is held by the bench until the edge at which the given
+# beat of the tone ahead of it enters the output register, as a probe tone sent
+# alone under the same conditions showed. That beat was read through the
+# clamps while the registered pin was still low, so it leaves as computed and
+# every later beat of the tone is zero. At beat 3 no tone is hit.
+def power_at_beat(script, beat, event):
+    script.load(range(1))
+    script.clear_all()
+    script.reg_write(REG_CTRL, 1)
+    script.drain(32)
+    script.random_tone(8000, SYMBOL_START)
+    script.drain(32)
+    script.random_tone(8000, SYMBOL_START)
+    if event == ISOLATION:
+        script.power(1, 1, 1, at_beat=beat)
+    else:
+        script.power(0, 1, 0, at_beat=beat)
+    script.gap(4)
+    script.status(0, 1, 2)
+    if event == ISOLATION:
+        script.power(1, 0, 1)
+        script.power(0, 0, 1)
+        script.power(0, 1, 1)
+    script.gap(8)
+    if event == ISOLATION:
+        script.power(1, 1, 1)
+        script.gap(2)
+    script.power(1, 1, 0)
+
+
 def case_power(script):
     tones = 16
     script.start()
@@ -377,6 +411,9 @@ def case_power(script):
     for offset in range(HIT_OFFSETS):
         for event in (ISOLATION, CANCELLER_RESET):
             power_hit(script, offset, event)
+    for beat in range(BEATS):
+        for event in (ISOLATION, CANCELLER_RESET):
+            power_at_beat(script, beat, event)
     script.load(range(BURST_TONES))
     script.reg_write(REG_CTRL, 1)
     script.symbol(BURST_TONES)
diff --git a/model/sesia_vec_model.py b/model/sesia_vec_model.py
index afaf956..5f94cc4 100644
--- a/model/sesia_vec_model.py
+++ b/model/sesia_vec_model.py
@@ -193,6 +193,8 @@ class Power:
     rst_n: int
     clk_en: int
     iso_en: int
+    aligned: int = 0
+    beat: int = 0
 
 
 @dataclass(frozen=True)
@@ -240,7 +242,7 @@ def encode_stimulus(record):
     if isinstance(record, Drain):
         return op | record.count << 32 | record.cycles
     if isinstance(record, Power):
-        return op | record.rst_n << 2 | record.clk_en << 1 | record.iso_en
+        return op | record.beat << 4 | record.aligned << 3 | record.rst_n << 2 | record.clk_en << 1 | record.iso_en
     if isinstance(record, Figure):
         return op | record.event
     if isinstance(record, Reset):
@@ -303,6 +305,8 @@ class SesiaVecModel:
         self.last_index = None
         self.tone = None
         self.unresolved = []
+        self.finished = 0
+        self.probe_ready = False
 
     @property
     def ready(self):
@@ -356,7 +360,9 @@ class SesiaVecModel:
                 self.bist_done = 1
                 self.bist_fail = 0
         self.count_cycles(record.cycles)
+        self.probe_ready = self.finished == 1 and len(self.unresolved) == 1
         self.unresolved = []
+        self.finished = 0
         self.dirty = False
         return replace(record, count=len(self.expected))
 
@@ -365,6 +371,8 @@ class SesiaVecModel:
             raise ScriptError("pc_clk_en low while pc_iso_en is low")
         iso_rise = record.iso_en and not self.iso_en
         reset_fall = not record.rst_n and self.rst_n
+        if record.aligned:
+            self.check_aligned(record, iso_rise or reset_fall)
         if reset_fall:
             self.pc_reset_cycles = 0
         if record.rst_n and not self.rst_n and self.pc_reset_cycles < RESET_MINIMUM_CYCLES:
@@ -373,7 +381,22 @@ class SesiaVecModel:
         self.clk_en = record.clk_en
         self.iso_en = record.iso_en
         if iso_rise or reset_fall:
-            self.canceller_lost()
+            self.canceller_lost(record.beat if record.aligned else None)
+        self.probe_ready = False
+
+    # The bench times an aligned record from a probe tone, which must be the
+    # only tone between the two DRAINs ahead of the timed tone.
+    def check_aligned(self, record, event):
+        if not event:
+            raise ScriptError("aligned PC record without a power event")
+        if not self.probe_ready:
+            raise ScriptError("aligned PC record without a lone canceller tone between the two DRAINs ahead of it")
+        if not isinstance(self.previous, Beat) or self.tone is not None:
+            raise ScriptError("aligned PC record not right behind the last beat of its tone")
+        if self.finished != 1 or len(self.unresolved) != 1:
+            raise ScriptError("aligned PC record behind more than one tone since the DRAIN")
+        if not 0 <= record.beat < BEATS:
+            raise ScriptError("aligned PC record with a beat outside the tone")
 
     def reset(self, record):
         if record.cycles < RESET_MINIMUM_CYCLES:
@@ -397,7 +420,7 @@ class SesiaVecModel:
 
     # ---- Power events ------------------------------------------------------
 
-    def canceller_lost(self):
+    def canceller_lost(self, kept=None):
         if self.bist_running:
             raise ScriptError("power event during BIST")
         self.cancel_en = 0
@@ -412,6 +435,15 @@ class SesiaVecModel:
         if self.tone is not None and self.tone.canceller and not self.tone.zeroed:
             self.tone.zeroed = True
             certain = 1
+
+        # A timed event keeps the tone's beats up to the one that enters the
+        # output register at its edge
+        if kept is not None:
+            first = self.unresolved.pop()
+            for record in self.expected[first + kept + 1:first + BEATS]:
+                record.data = 0
+            if kept < BEATS - 1:
+                certain += 1
         for first in self.unresolved:
             for record in self.expected[first:first + BEATS]:
                 record.kind = "MAYBE_ZERO"
@@ -503,6 +535,7 @@ class SesiaVecModel:
             self.expected.append(Expect(kind, tone.first_type if b == 0 else SAMPLE, data))
         self.tone = None
         self.position = 0
+        self.finished += 1
 
     # ---- Configuration words -----------------------------------------------
 
diff --git a/model/test_model.py b/model/test_model.py
index 6547e6b..f76d46c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -448,6 +448,50 @@ def test_tone_cut_by_isolation_is_certainly_zero():
     assert page2.data == 1
 
 
+@pytest.mark.parametrize("beat", range(4))
+def test_aligned_power_event_keeps_beats_up_to_its_own(beat):
+    script = started([0])
+    script.clear_all()
+    script.drain()
+    script.random_tone(8000, SYMBOL_START)
+    script.drain()
+    script.random_tone(8000, SYMBOL_START)
+    script.power(1, 1, 1, at_beat=beat)
+    script.gap(4)
+    script.status(0, 2)
+    _, expected = run_script(script.records)
+    probe, tone = tone_outputs(expected)
+    assert all(record.kind == "BEAT" for record in probe + tone)
+    assert all(record.data != 0 for record in tone[:beat + 1])
+    assert all(record.data == 0 for record in tone[beat + 1:])
+    page0, page2 = status_outputs(expected)
+    assert page0.kind == page2.kind == "BEAT"
+    hit = int(beat < 3)
+    assert page0.data == (hit << 4 | 1) << 32 | 0xFF << 8 | 1 << 4
+    assert page2.data == hit
+
+
+def test_aligned_power_event_needs_a_lone_probe():
+    script = started([0])
+    script.drain()
+    script.symbol(2)
+    script.drain()
+    script.random_tone(8000, SYMBOL_START)
+    script.power(1, 1, 1, at_beat=1)
+    with pytest.raises(ScriptError):
+        run_script(script.records)
+
+    script = started([0])
+    script.drain()
+    script.random_tone(8000, SYMBOL_START)
+    script.drain()
+    script.random_tone(8000, SYMBOL_START)
+    script.gap(1)
+    script.power(1, 1, 1, at_beat=1)
+    with pytest.raises(ScriptError):
+        run_script(script.records)
+
+
 def test_bist_run():
     script = started([0])
     script.symbol(1)
@@ -537,6 +581,7 @@ def test_record_encoding():
     assert encode_stimulus(Beat(2, 0xFEDC_BA98_7654_3210)) == 0x01_02_FEDCBA9876543210
     assert encode_stimulus(Drain(11000, 42)) == 0x03 << 72 | 42 << 32 | 11000
     assert encode_stimulus(Reset(3, 4)) == 0x06 << 72 | 4 << 16 | 3
+    assert encode_stimulus(Power(0, 1, 0, 1, 2)) == 0x04 << 72 | 0x2A
     assert encode_expect(Expect("STATUS_ANY", 2)) == 0x03_02 << 64
     assert encode_expect(Expect("SYNC", number=3)) == 0x04 << 72 | 3
 
diff --git a/tb/sesia_vec_tb.sv b/tb/sesia_vec_tb.sv
index 22cd7ce..7df18dc 100644
--- a/tb/sesia_vec_tb.sv
+++ b/tb/sesia_vec_tb.sv
@@ -128,6 +128,7 @@ module sesia_vec_tb;
   string       test_name;
   string       in_path;
   string       out_path;
+  string       cases_dir;
   int unsigned seed;
   int          lanes;
   int          slot_cycles;
@@ -184,6 +185,7 @@ module sesia_vec_tb;
   int          tone_in_first  [RECORDS];
   int          tone_out_first [RECORDS];
   int          tone_out_last  [RECORDS];
+  int          tone_out_edge  [4*RECORDS];
 
   // ==========================================================================
   // Bench state
@@ -244,6 +246,12 @@ module sesia_vec_tb;
   bit          pc_release      = 1'b0;
   int          pc_release_edge = 0;
   bit          tx_reset_busy   = 1'b0;
+  int          last_tone_sent  = -1;
+  int          aligned_tone    = -1;
+  int          aligned_beat    = 0;
+  int          aligned_shift   = 0;
+  int          aligned_events  = 0;
+  int          aligned_beats   = 0;
 
   // ==========================================================================
   // Reporting
@@ -310,6 +318,9 @@ module sesia_vec_tb;
     if (!$value$plusargs("period_ns=%f", clk_period)) begin
       clk_period = 8.5106;
     end
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases/";
+    end
     slot_cycles = (112 + lanes - 1) / lanes;
     trace       = $test$plusargs("trace");
     void'($urandom(seed));
@@ -355,8 +366,8 @@ module sesia_vec_tb;
       end
     endcase
     out_ready_fixed = !random_out_ready;
-    in_path  = {"tests/cases/", test_name, ".in.hex"};
-    out_path = {"tests/cases/", test_name, ".out.hex"};
+    in_path  = {cases_dir, test_name, ".in.hex"};
+    out_path = {cases_dir, test_name, ".out.hex"};
   endtask
 
   task automatic read_vectors();
@@ -503,6 +514,9 @@ module sesia_vec_tb;
               tone_in_first[tone]     = -1;
               tone_out_first[tone]    = -1;
               tone_out_last[tone]     = -1;
+              for (int b = 0; b < 4; b++) begin
+                tone_out_edge[4*tone + b] = -1;
+              end
             end else if (last_timed != tone) begin
               tone_clean[tone] = 1'b0;
             end
@@ -836,6 +850,16 @@ module sesia_vec_tb;
       end
     end
     tone = out_tone;
+    tone_out_edge[4*tone + out_pos] = edge_index;
+
+    // Beats up to the one at an aligned power event leave when the probe's did
+    if (tone == aligned_tone && out_pos <= aligned_beat) begin
+      aligned_beats++;
+      if (edge_index != tone_out_edge[4*(tone - 1) + out_pos] + aligned_shift) begin
+        fail($sformatf("tone %0d beat %0d left at edge %0d, its probe tone %0d had it at edge %0d, so the aligned power event missed its beat",
+                       tone, out_pos, edge_index, tone - 1, tone_out_edge[4*(tone - 1) + out_pos] + aligned_shift));
+      end
+    end
 
     // Tones that certainly took the bypass come out unchanged
     if (tone_bypass[tone]) begin
@@ -1195,6 +1219,9 @@ module sesia_vec_tb;
     if (rec_tone[record] >= 0 && rec_pos[record] == 0) begin
       tone_gap[rec_tone[record]] = gap;
     end
+    if (rec_tone[record] >= 0) begin
+      last_tone_sent = rec_tone[record];
+    end
     repeat (gap) idle_cycle();
     dirty = 1'b1;
     present(beat_type, data, record, checked, taken_edge);
@@ -1207,6 +1234,38 @@ module sesia_vec_tb;
     end
   endtask
 
+  // Aligned power event
+  // The PC record is held until the edge at which the chosen beat of the last
+  // tone enters the output register. That edge is taken from the tone before
+  // it, a probe sent alone under the same conditions, with sym_out_ready high,
+  // so each beat entered the register one edge before it left.
+  task automatic apply_aligned(input int record);
+    int beat  = int'(stim[record][5:4]);
+    int tone  = last_tone_sent;
+    int probe = tone - 1;
+    int target;
+
+    if (!out_ready_fixed || probe < 0 || tone_in_first[tone] < 0 || tone_in_first[probe] < 0
+        || tone_out_edge[4*probe + 3] < 0) begin
+      fail($sformatf("stimulus record %0d: aligned power event without a probe tone that has left", record));
+      apply_instant(record);
+      return;
+    end
+    aligned_shift = tone_in_first[tone] - tone_in_first[probe];
+    target        = tone_out_edge[4*probe + beat] + aligned_shift - 1;
+    if (cycle + 1 > target) begin
+      fail($sformatf("stimulus record %0d: aligned power event due at edge %0d, already at edge %0d",
+                     record, target, cycle + 1));
+    end
+    while (cycle + 1 < target) begin
+      idle_cycle();
+    end
+    aligned_tone = tone;
+    aligned_beat = beat;
+    aligned_events++;
+    apply_instant(record);
+  endtask
+
   task automatic run_script();
     int          next = 0;
     int          release_edge;
@@ -1264,6 +1323,14 @@ module sesia_vec_tb;
           next++;
           apply_reset(next - 1, next);
         end
+        OP_PC: begin
+          if (value[3]) begin
+            apply_aligned(next);
+          end else begin
+            apply_instant(next);
+          end
+          next++;
+        end
         default: begin
           apply_instant(next);
           next++;
@@ -1385,6 +1452,7 @@ module sesia_vec_tb;
              main_resets, access_checks, access_first, access_last);
     $display("INFO tones a power event may hit: %0d as computed, %0d zero, %0d zero after real beats",
              hit_real, hit_zero, hit_partial);
+    $display("INFO aligned power events %0d, %0d beats on their probe's edges", aligned_events, aligned_beats);
     $display("INFO through bus %0d words checked, %0d resets (%0d sampled from edge 3, %0d from edge 4)",
              through_words, through_resets, through_early, through_late);
     $display("INFO simulated %0.3f ns, %0d cycles", $realtime, cycle);
diff --git a/tests/cases/power.in.hex b/tests/cases/power.in.hex
index b1fab6c..8c6b850 100644
--- a/tests/cases/power.in.hex
+++ b/tests/cases/power.in.hex
@@ -11665,131 +11665,759 @@
 0102200000350000edf7
 0102200000360000effe
 01022000003700000cfa
-0102200001000000f5ff
-010220000101000009ed
-0102200001020000f006
-0102200001030000fbf9
-01022000010400000512
-0102200001050000edfa
-0102200001060000edfb
-0102200001070000f601
-01022000010800000e08
-010220000109000005f8
-01022000010a0000fb0d
-01022000010b00001405
-01022000010c000008fe
-01022000010d00000f11
-01022000010e0000fdf4
-01022000010f0000120b
-0102200001100000f4ed
-010220000111000006fc
-0102200001120000f6f9
-010220000113000007f1
-0102200001140000ef08
-0102200001150000fdf4
-0102200001160000fefd
-01022000011700000bf4
-0102200001180000f610
-0102200001190000edef
-01022000011a0000f0f0
-01022000011b00000fff
-01022000011c0000fc05
-01022000011d00000a12
-01022000011e000002f3
-01022000011f00000708
-01022000012000000214
-0102200001210000fd0a
-0102200001220000f314
-0102200001230000f50b
-010220000124000009ef
-01022000012500000df0
-010220000126000012ee
-0102200001270000ff0c
-0102200001280000fa06
-0102200001290000f1ff
-01022000012a0000fef1
-01022000012b00000000
-01022000012c0000edef
-01022000012d000002f3
-01022000012e0000f403
-01022000012f0000fe06
-010220000130000008ec
-0102200001310000f106
-01022000013200000505
-01022000013300000901
-0102200001340000fffb
-0102200001350000fbf6
-0102200001360000eff0
-0102200001370000f600
-0102200002000000110a
-010220000201000002f7
-01022000020200000801
-01022000020300000705
-010220000204000005f4
-01022000020500000700
-010220000206000006f7
-010220000207000004f0
-01022000020800000afe
-010220000209000009f0
-01022000020a00000ff3
-01022000020b00000202
-01022000020c0000fc10
-01022000020d0000f50e
-01022000020e000011f6
-01022000020f0000f110
-0102200002100000f10b
-01022000021100000311
-01022000021200000801
-0102200002130000fd08
-0102200002140000ec04
-010220000215000005f0
-0102200002160000f510
-010220000217000013ef
-0102200002180000eef8
-010220000219000009f8
-01022000021a0000fe0b
-01022000021b0000effc
-01022000021c00000d00
-01022000021d000002ef
-01022000021e0000fe07
-01022000021f0000ed05
-010220000220000014f1
-0102200002210000f60d
-0102200002220000ff07
-01022000022300000aff
-01022000022400000007
-0102200002250000f20d
-0102200002260000ef01
-0102200002270000120c
-0102200002280000edf2
-01022000022900000af9
-01022000022a00000eef
-01022000022b0000070f
-01022000022c00000814
-01022000022d00000609
-01022000022e000013fd
-01022000022f0000f7f7
-0102200002300000f2f8
-01022000023100000808
-01022000023200000b05
-010220000233000006f9
-0102200002340000f0f3
-01022000023500000214
-0102200002360000f7fb
-0102200002370000f3fa
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+0300000005de00000020
+0101ea4ff442156a1e77
+0100fe4110e6e27119ab
+0100effbee75e5a2fb16
+0100165deec7fa2006da
+0300000005e200000020
+0101e2b60f99f006e2bb
+0100fcc8eb4af6741e88
+0100ece71e8603391a8f
+0100029a133b1253fa6a
+0400000000000000000f
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+04000000000000000005
+04000000000000000001
+04000000000000000003
+02000000000000000008
+04000000000000000007
+02000000000000000002
+04000000000000000006
+010220000000000005fb
+0102200000010000fe14
+01022000000200001108
+0102200000030000f40f
+01022000000400000bfd
+0102200000050000ed12
+0102200000060000fcf4
+0102200000070000f906
+0102200000080000f1f6
+01022000000900000807
+01022000000a0000f4ef
+01022000000b0000fdfd
+01022000000c0000f4fe
+01022000000d0000100b
+01022000000e0000eff6
+01022000000f0000f0ed
+0102200000100000fff0
+0102200000110000050f
+010220000012000012fc
+0102200000130000f30a
+01022000001400000802
+01022000001500001407
+01022000001600000a02
+010220000017000014fd
+01022000001800000bf3
+0102200000190000eff5
+01022000001a0000f009
+01022000001b0000ee0d
+01022000001c00000c12
+01022000001d000006ff
+01022000001e0000fffa
+01022000001f0000f1f1
+010220000020000000fe
+0102200000210000ef00
+0102200000220000f3ed
+01022000002300000302
+010220000024000006f4
+0102200000250000ecfe
+01022000002600000608
+010220000027000005f1
+01022000002800000105
+0102200000290000fb09
+01022000002a0000f6ff
+01022000002b0000f0fb
+01022000002c000000ef
+01022000002d00000af6
+01022000002e0000f711
+01022000002f00000102
+01022000003000000508
+0102200000310000f407
+01022000003200000005
+0102200000330000f707
+0102200000340000f006
+0102200000350000fe04
+0102200000360000f00a
+0102200000370000f309
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+0300000005e900000020
+0101051df724f6eb0426
+0100eb9bea68031cf163
+0100057e190c17e306a9
+0100e65516cf003ee5c9
+0300000005ed00000020
+0101f62ef8a319ce062a
+01001b52f2a7fd6bfd7a
+0100e4dd1495e162f924
+0100ea5518d50541fa72
+0400000000000000000a
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+02000000000000000008
+04000000000000000006
+010220000000000013ef
+0102200000010000eef8
+010220000002000009f8
+0102200000030000fe0b
+0102200000040000effc
+01022000000500000d00
+010220000006000002ef
+0102200000070000fe07
+0102200000080000ed05
+010220000009000014f1
+01022000000a0000f60d
+01022000000b0000ff07
+01022000000c00000aff
+01022000000d00000007
+01022000000e0000f20d
+01022000000f0000ef01
+0102200000100000120c
+0102200000110000edf2
+01022000001200000af9
+01022000001300000eef
+0102200000140000070f
+01022000001500000814
+01022000001600000609
+010220000017000013fd
+0102200000180000f7f7
+0102200000190000f2f8
+01022000001a00000808
+01022000001b00000b05
+01022000001c000006f9
+01022000001d0000f0f3
+01022000001e00000214
+01022000001f0000f7fb
+0102200000200000f3fa
+010220000021000005fb
+0102200000220000050c
+01022000002300001314
+01022000002400000b14
+0102200000250000ffed
+01022000002600000fec
+0102200000270000eded
+0102200000280000fe0a
+010220000029000000f1
+01022000002a00000012
+01022000002b000004f8
+01022000002c0000eefa
+01022000002d0000ec06
+01022000002e00000bed
+01022000002f0000fef6
+0102200000300000f309
+0102200000310000f20f
+0102200000320000f6ff
+0102200000330000f211
+0102200000340000fa14
+0102200000350000ecf5
+01022000003600000b11
+0102200000370000fcfa
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+0300000005f400000020
+01010f6e03b306fdf52b
+01001b25f7d4f365ea6c
+0100f69f03fc064fe4e5
+0100ea75fcbb1141e693
+0300000005f800000020
+01010df0fc9af45d17b6
+0100083ee28ff5690f83
+01001c35fe061536f451
+010006981a37f49f1b85
+0400000000000000001f
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+04000000000000000005
+04000000000000000001
+04000000000000000003
+02000000000000000008
+04000000000000000007
+02000000000000000002
+04000000000000000006
+010220000000000009f2
+01022000000100000af5
+0102200000020000100c
+010220000003000001f6
+0102200000040000f3ef
+01022000000500000909
+01022000000600000510
+0102200000070000fd13
+01022000000800000d14
+0102200000090000f70b
+01022000000a0000f7f7
+01022000000b0000f101
+01022000000c0000100a
+01022000000d00000c09
+01022000000e0000f811
+01022000000f000013ec
+01022000001000000e09
+0102200000110000f1ef
+010220000012000011fc
+01022000001300000e13
+01022000001400000405
+01022000001500000efa
+0102200000160000eeff
+0102200000170000f6ed
+0102200000180000040c
+010220000019000008ed
+01022000001a000002fc
+01022000001b00000ef1
+01022000001c0000f0f5
+01022000001d00000301
+01022000001e0000f812
+01022000001f000014ec
+0102200000200000ff06
+0102200000210000fdf9
+0102200000220000eff1
+0102200000230000fd01
+01022000002400000009
+0102200000250000f50c
+01022000002600001013
+0102200000270000fbf4
+010220000028000011fe
+0102200000290000fb09
+01022000002a000007ef
+01022000002b0000030a
+01022000002c000007f9
+01022000002d000009fd
+01022000002e0000fcf1
+01022000002f0000fb12
+0102200000300000fdf4
+0102200000310000f4ef
+01022000003200000efd
+0102200000330000f510
+010220000034000004ef
+01022000003500000bf2
+01022000003600001402
+0102200000370000ecec
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+0300000005ff00000020
+010108f4f697fec8eb8d
+01001cab050de7c5fcae
+0100f197136a16210821
+0100190f15a2e3c8058c
+03000000060300000020
+01011cebffdde29f1391
+0100163ef9caed1af25e
+01001bbf122501db0b90
+0100f995ffce1bd30919
+0400000000000000001a
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+02000000000000000008
+04000000000000000006
+0102200000000000ec0f
+01022000000100000cf2
+010220000002000010f9
+0102200000030000f8f9
+01022000000400000113
+01022000000500000a12
+0102200000060000faec
+01022000000700000cf9
+010220000008000007f5
+010220000009000006fc
+01022000000a0000ef11
+01022000000b0000ed04
+01022000000c000013fe
+01022000000d00000cf5
+01022000000e000006fb
+01022000000f000012f3
+0102200000100000eef8
+0102200000110000f1f0
+0102200000120000ff08
+01022000001300000ff2
+0102200000140000f8f4
+0102200000150000080d
+010220000016000010f5
+0102200000170000eeef
+0102200000180000fcf5
+010220000019000006f7
+01022000001a0000140d
+01022000001b0000f2fa
+01022000001c0000f50a
+01022000001d0000ef11
+01022000001e0000edf1
+01022000001f0000f4fd
+0102200000200000eff7
+0102200000210000fc06
+01022000002200001409
+0102200000230000060c
+0102200000240000040c
+0102200000250000f8f3
+0102200000260000fcfa
+01022000002700000b10
+0102200000280000ecee
+0102200000290000effa
+01022000002a00001214
+01022000002b0000f403
+01022000002c00000308
+01022000002d00000b09
+01022000002e00000701
+01022000002f000005fc
+01022000003000000af1
+0102200000310000f511
+010220000032000011f9
+01022000003300000502
+0102200000340000feff
+0102200000350000f209
+01022000003600000af8
+01022000003700000b02
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+03000000060a00000020
+01011621118e078514bb
+010009f919e704c1ed05
+010008c1138cf6390768
+010001a8fc34f1dbfc87
+03000000060e00000020
+010112b9e996f53bf682
+0100ed32fcaffcd9ff10
+0100047eede3e74efb7c
+0100efa6067c1399ec3e
+0400000000000000002f
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+04000000000000000005
+04000000000000000001
+04000000000000000003
+02000000000000000008
+04000000000000000007
+02000000000000000002
+04000000000000000006
+0102200000000000f1ff
+0102200000010000f1fb
+01022000000200000fff
+0102200000030000eff7
+0102200000040000f2f5
+0102200000050000ed11
+01022000000600000df2
+0102200000070000fb0d
+0102200000080000ef05
+010220000009000004ef
+01022000000a0000f206
+01022000000b000014f4
+01022000000c0000f110
+01022000000d00000501
+01022000000e00000413
+01022000000f00000ef4
+0102200000100000f8f9
+0102200000110000f110
+0102200000120000070e
+0102200000130000f0f9
+010220000014000001fe
+0102200000150000f511
+01022000001600000e03
+0102200000170000060a
+0102200000180000fc12
+0102200000190000fdf9
+01022000001a00000904
+01022000001b00000308
+01022000001c0000110c
+01022000001d0000eef5
+01022000001e0000f5ef
+01022000001f000010f8
+0102200000200000f713
+0102200000210000f9f3
+01022000002200000b07
+010220000023000004f6
+0102200000240000f0f9
+01022000002500000e11
+0102200000260000f408
+0102200000270000fcfa
+0102200000280000fcff
+01022000002900000505
+01022000002a00000a09
+01022000002b00000ef8
+01022000002c0000ecf4
+01022000002d0000eded
+01022000002e00000910
+01022000002f00000300
+0102200000300000000a
+01022000003100000108
+0102200000320000fc0b
+0102200000330000f40b
+0102200000340000ffef
+01022000003500000eee
+010220000036000012f3
+010220000037000005fa
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+03000000061500000020
+0101f41af50c1b920503
+01001b8a0426f13a0144
+01001732f48d0775f649
+010008590bd70f440d79
+03000000061900000020
+0101e20dff25178ff8dd
+0100f55bfa39191a0628
+0100027ce3e4091bf67f
+0100f17aff50085809f1
+0400000000000000002a
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+02000000000000000008
+04000000000000000006
+010220000000000010f9
+0102200000010000f312
+0102200000020000fb0e
+01022000000300000c02
+01022000000400000313
+01022000000500000e10
+01022000000600000700
+010220000007000013f5
+0102200000080000f1f9
+010220000009000011f1
+01022000000a0000f8ee
+01022000000b0000f6ed
+01022000000c00000809
+01022000000d000013ec
+01022000000e00000ef3
+01022000000f00000906
+0102200000100000f50d
+01022000001100000bfd
+0102200000120000f206
+010220000013000011fc
+010220000014000002ff
+010220000015000007ee
+01022000001600000c0a
+010220000017000012ed
+0102200000180000fa0a
+0102200000190000f2f4
+01022000001a00000ef1
+01022000001b00000f14
+01022000001c0000eef9
+01022000001d0000ef08
+01022000001e00000cec
+01022000001f0000f910
+010220000020000002f0
+0102200000210000edf7
+0102200000220000f7ef
+01022000002300000bf4
+0102200000240000edfb
+01022000002500001404
+010220000026000013fe
+01022000002700000c06
+0102200000280000ed00
+0102200000290000f9f0
+01022000002a0000ee07
+01022000002b0000f0f8
+01022000002c0000ed05
+01022000002d0000f500
+01022000002e0000f213
+01022000002f000000ef
+0102200000300000f20a
+0102200000310000ef01
+0102200000320000f301
+0102200000330000f3f5
+0102200000340000000f
+0102200000350000f4ec
+010220000036000008f9
+01022000003700000913
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+03000000062000000020
+0101e7c9e2b5124b13f1
+0100ebf4ee2b19061a08
+0100fdea0df114e2e41e
+0100ed40e4eae990f73c
+03000000062400000020
+010114c9e4b4196c100f
+0100eab4114f0a7bf5fa
+0100eb4911c7ff3feb06
+0100f28014f91bcff7a3
+0400000000000000003f
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+04000000000000000005
+04000000000000000001
+04000000000000000003
+02000000000000000008
+04000000000000000007
+02000000000000000002
+04000000000000000006
+01022000000000000f0e
+010220000001000000f1
+010220000002000002f2
+01022000000300000ff8
+0102200000040000090c
+0102200000050000f40c
+0102200000060000ee05
+010220000007000005f2
+0102200000080000ecfc
+0102200000090000f30b
+01022000000a0000fcf7
+01022000000b000010f7
+01022000000c000002ed
+01022000000d00000a07
+01022000000e0000f5ee
+01022000000f00000102
+010220000010000004f5
+0102200000110000ecf7
+010220000012000006ef
+0102200000130000f0f7
+010220000014000002f6
+0102200000150000f605
+010220000016000004fc
+0102200000170000f3ff
+010220000018000013fa
+0102200000190000f1fc
+01022000001a00000207
+01022000001b0000fcf9
+01022000001c0000fa08
+01022000001d00000a11
+01022000001e0000f2f4
+01022000001f000014f8
+010220000020000014ed
+0102200000210000fd09
+0102200000220000140d
+0102200000230000f60f
+0102200000240000f2ed
+0102200000250000fbf6
+01022000002600000df4
+0102200000270000f807
+01022000002800001408
+0102200000290000ff01
+01022000002a0000fdf9
+01022000002b00000008
+01022000002c0000ef08
+01022000002d0000f603
+01022000002e000010fb
+01022000002f0000f3fc
+0102200000300000010c
+010220000031000011ed
+01022000003200000813
+0102200000330000f506
+0102200000340000ed0a
+01022000003500000bf1
+01022000003600000cff
+0102200000370000f9fc
+0102120000000000ffff
+01021300000000000000
+01021000000000000001
+03000000062b00000020
+0101f0f9151009a21b95
+0100e35c0fa0e31803fc
+0100ef010f5e128a17c9
+010005411204188af5ae
+03000000062f00000020
+0101e378e10fe35b08cc
+01000457eaaffe871626
+0100f63fe736e318e0d5
+0100f635f2bff1c0e62f
+0400000000000000003a
+02000000000000000004
+01023000000000000000
+01023000000000000001
+01023000000000000002
+02000000000000000008
+04000000000000000006
+0102200000000000f3f1
+0102200000010000f3f3
+0102200000020000f314
+0102200000030000fff8
+0102200000040000f4f6
+010220000005000011fb
+0102200000060000f714
+010220000007000010ee
+0102200000080000fcf2
+01022000000900000bf9
+01022000000a0000fe0a
+01022000000b0000f607
+01022000000c00000fee
+01022000000d00000910
+01022000000e0000f1fe
+01022000000f00000104
+01022000001000001408
+0102200000110000f010
+01022000001200000af3
+01022000001300000304
+0102200000140000f6f3
+01022000001500000808
+0102200000160000f4f3
+01022000001700000608
+0102200000180000f5fa
+0102200000190000f3f7
+01022000001a000012f4
+01022000001b000001ff
+01022000001c0000f702
+01022000001d000007ed
+01022000001e0000efec
+01022000001f0000feec
+010220000020000003ef
+0102200000210000000b
+01022000002200001304
+010220000023000001ec
+01022000002400000f12
+01022000002500000904
+0102200000260000eeef
+0102200000270000fff9
+010220000028000006f4
+0102200000290000f1f4
+01022000002a00000501
+01022000002b00000413
+01022000002c00000df2
+01022000002d000008fb
+01022000002e00000d07
+01022000002f00000cf5
+01022000003000000afd
+010220000031000000ff
+0102200000320000f1f2
+0102200000330000ee0d
+01022000003400000ff4
+0102200000350000f809
+0102200000360000f5ed
+0102200000370000fa13
+01022000010000000103
+01022000010100000e07
+0102200001020000f6fb
+0102200001030000ec07
+01022000010400000cfb
+01022000010500000c0b
+0102200001060000fef3
+0102200001070000090f
+0102200001080000ef0e
+01022000010900001003
+01022000010a0000ff02
+01022000010b00000b09
+01022000010c0000f0f7
+01022000010d00000f00
+01022000010e0000fd06
+01022000010f00000e0c
+010220000110000006f2
+0102200001110000f60e
+0102200001120000f6f3
+010220000113000009f1
+01022000011400001103
+0102200001150000f0f6
+0102200001160000f006
+01022000011700000a04
+0102200001180000ee09
+0102200001190000feff
+01022000011a00000efb
+01022000011b000006f8
+01022000011c0000fd0a
+01022000011d000007f8
+01022000011e00000c0d
+01022000011f00000a01
+0102200001200000f9f9
+010220000121000010f1
+010220000122000006f0
+0102200001230000020a
+01022000012400000a13
+010220000125000011f8
+010220000126000008f0
+0102200001270000f910
+0102200001280000f3f4
+0102200001290000fbfd
+01022000012a0000fdf4
+01022000012b00000cf4
+01022000012c000011f9
+01022000012d000001fe
+01022000012e00000606
+01022000012f0000f013
+0102200001300000faec
+0102200001310000fef7
+0102200001320000f606
+01022000013300000404
+010220000134000011fe
+0102200001350000f009
+0102200001360000fa0c
+010220000137000001ed
+0102200002000000f9f1
+01022000020100000f09
+010220000202000002fe
+0102200002030000ec0a
+01022000020400001200
+0102200002050000ed05
+01022000020600000ff6
+010220000207000010f0
+0102200002080000f311
+010220000209000001f9
+01022000020a0000ecf1
+01022000020b000000ff
+01022000020c00000aff
+01022000020d00000e09
+01022000020e0000f80f
+01022000020f000002f9
+0102200002100000fa04
+01022000021100000aef
+010220000212000006ff
+010220000213000011f7
+0102200002140000f700
+010220000215000014f3
+0102200002160000fb0c
+0102200002170000ec07
+010220000218000014fe
+010220000219000011f8
+01022000021a00001008
+01022000021b00001312
+01022000021c000008ec
+01022000021d0000f6f3
+01022000021e00001308
+01022000021f0000fb07
+0102200002200000fd09
+0102200002210000fe01
+010220000222000003ee
+01022000022300000309
+0102200002240000f0ee
+010220000225000010f9
+0102200002260000eef1
+0102200002270000ff00
+01022000022800000df8
+010220000229000006fc
+01022000022a00000810
+01022000022b0000090e
+01022000022c0000f007
+01022000022d0000fdf9
+01022000022e000009f2
+01022000022f000012f3
+0102200002300000f5ee
+0102200002310000ff04
+010220000232000014f0
+0102200002330000f0f2
+01022000023400001000
+0102200002350000f211
+010220000236000005f2
+0102200002370000fb0a
 01021000000000000001
-01010fa41a2ef9e0f0ba
-01000eff19890dfc01bb
-0100091f0853090afa18
-01001a58e2980d77fff1
-010014bd1da7e193f49f
-0100e243e2be03db0b93
-01001bd8f3b2ff871398
-010019b9f54a132ce603
-0100f98aed20f5110765
-0100fb95e3a9eedd1b77
-01001379e1d617c9e11a
-0100fdc9f369eb61007f
+0101ee31e165e4ae1e9b
+0100f9d70755f52df326
+0100f76210cff147e273
+0100063be88ef50be968
+0100e71cf8ef02b0ed17
+0100029afc3e1acdfed9
+0100ee9afa49e3101820
+01001c6ceec00d75f8f3
+0100e1fe0d49ebe9ef40
+0100fabe07251ec7fa73
+0100ee23f9fee54604fc
+0100ee361130f625ef87
 01023000000000000000
 01023000000000000001
 01023000000000000002
diff --git a/tests/cases/power.out.hex b/tests/cases/power.out.hex
index 6c7a7ca..9535aee 100644
--- a/tests/cases/power.out.hex
+++ b/tests/cases/power.out.hex
@@ -1503,19 +1503,107 @@
 0100ed8aef99f1cff132
 0102000000000000ff01
 01020000000000000000
-0101178c2311fd7bef2a
-0100096b20e10f13fb4e
-010005ff063901fb0292
-01002267df1609d3033a
-01001880237ed7eef4da
-0100e376d702f13c00b1
-01001b5eef5ff2b816b2
-0100157df296108ae37b
-0100fed2ebe3fab30a37
-0100efa3e494e6a82b7a
-010015d6eaed1d05e225
-0100f168f7adf276fe63
-0102000000000000ff13
+0101eec7faa312d4223f
+0100f79e1192dd732176
+0100fd66f49eeb20ff45
+010016f2f6c4fed005de
+0101e0930e64ec19ddc5
+01000000000000000000
+01000000000000000000
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+010104c0f1d5f2140df8
+0100f59aedc4f6b9f182
+01000a871bcc102b0a5b
+0100e4191a8afd48dbb4
+0101ec91f618162f0ee4
+01000000000000000000
+01000000000000000000
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+010111660cc70216ffb2
+01001ce5f4f5f830e2cf
+0100ee6bfd9b1155e655
+0100e383f7540f7ae5ef
+010110b0f73ff83c190f
+010001b1d55df9620d29
+01000000000000000000
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+01010e6cf3f2fb08eba3
+010010ec0a3debfef9ef
+0100efac12271ea10e4f
+01001a071e12ecb504f1
+0101231ff964e9b619d2
+01000f10fa7ff441fe91
+01000000000000000000
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+0101196e105208f40cfc
+010009ca194f0721efb5
+010001de12a8f940ffda
+0100021dfeeced01f8f4
+0101139cef6ae96c0184
+0100f5d603fd006e06ef
+01000ad0e95bdf0efbe6
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+0101f909f64b1a1906f8
+01001999fea8f0490052
+01001741f1b1fcc7ffcf
+0100105311330ea60bbb
+0101e0b8f6041644f154
+0100ef66f6cd1490064d
+0100ffaee91708f3fdd2
+01000000000000000000
+0102000000110000ff10
+01020000000000000000
+01020000000000000001
+0101f530dd821ec303c8
+0100f6a4ff9224381d30
+0100f06f183e0e36f213
+0100f60cde53dd54f340
+010107c2ebcb1eb60b20
+0100f6cb1e33179ffec4
+0100e39916ca019ee7ae
+0100ee890982189df522
+0102000000010000ff10
+01020000000000000000
+01020000000000000000
+0101f3d81bcf003c1350
+0100e31b17dae2fa0888
+0100eabc1602fe110f4e
+01000762139d1cc4fb5a
+0101e228ddccebfa0db7
+01000968e915f55211ad
+0100f732e87df880e55c
+0100f8b7f11ff6cae980
+0102000000010000ff10
+01020000000000000000
+01020000000000000000
+0101e92adfffe0b02003
+0100f6bf019af545fca9
+0100f64c12c1ee8de3ca
+0100feb8f344f96ee977
+0100e5a5f8520afef363
+01000ac5045825b80294
+0100fac6fa5fe5111c4f
+01002415f2c21390f4ed
+0100daa008c1e4f8f914
+0100fae3f3441c0ef9d1
+0100ec4bfecfdaf20d5c
+0100f1760bf5f266e7a9
+0102000000010000ff13
 01020000000000000000
 01020000000000000000
 00000000000000000000
