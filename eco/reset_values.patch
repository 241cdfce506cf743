diff --git a/model/hdp_model.py b/model/hdp_model.py
index 9e7d13f..fdfe346 100644
--- a/model/hdp_model.py
+++ b/model/hdp_model.py
@@ -35,9 +35,8 @@ ADDRESS_INFO = 0x052
 ADDRESS_WALK = 0x400
 
 RESET_TEMPLATE = 0x10
-RESET_CFAR_RANK = 0x4
-RESET_CFAR_SCALE = 0x30
-RESET_MIN_LEVEL = 0x000200
+RESET_CFAR_RANK = 0xC
+RESET_CFAR_SCALE = 0x20
 RESET_RATE_THR = (0x001000, 0x004000, 0x010000)
 
 
@@ -45,6 +44,10 @@ def reset_gain(taps):
     # Match the flat reset template: 2^24 / (T * 16^2)
     return (1 << 16) // taps
 
+def reset_min_level(taps):
+    # Flat reset template's output over 96 photons a bin
+    return 1536 * taps
+
 RESET_COLUMN_LAST = 0xB
 RESET_IRQ_ENABLE = 0xF
 
@@ -292,7 +295,7 @@ class HdpModel:
         self.template = [[RESET_TEMPLATE] * self.taps for _ in range(4)]
         self.cfar_rank = RESET_CFAR_RANK
         self.cfar_scale = RESET_CFAR_SCALE
-        self.min_level = RESET_MIN_LEVEL
+        self.min_level = reset_min_level(self.taps)
         self.rate_thr = list(RESET_RATE_THR)
         self.gain = [reset_gain(self.taps)] * 4
         self.column_last = RESET_COLUMN_LAST
diff --git a/model/make_cases.py b/model/make_cases.py
index 8bdefd8..2b957b8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -391,15 +391,14 @@ def make_reset(taps, log, which):
     for index in (0x040, 0x100, 0x3FC):
         last.read(hdp.walk_address(index))
 
-    # At 12 taps the reset CFAR settings mask every return, so these histograms report none
-    wanted = 2 if taps < 12 else 0
     for channel in (2, 4):
-        if which == "hist":
-            bins = checked(last, lambda: draw_isolated_histogram(rng, taps, 1, 3)).bins
-        else:
-            bins = accepted(last, lambda: draw_isolated_histogram(rng, taps, 0, 3).bins,
-                            lambda result: len(result.entries) >= wanted)
+        template = 1 if which == "hist" else 0
+        bins = checked(last, lambda: draw_isolated_histogram(rng, taps, template, 3)).bins
         last.histogram(channel, bins)
+
+    # After the core reset, hold the reset CFAR values to their targets
+    if which == "core":
+        add_reset_targets(last, taps, log)
     last.read(hdp.ADDRESS_IRQ_STATUS)
     log("  after reset: " + "; ".join(f"template {r.template} {summary(r)}" for r in last.results))
     log(f"  records a {len(first.records)}, b {len(middle.records)}, c {len(last.records)},"
@@ -407,6 +406,45 @@ def make_reset(taps, log, which):
     return [first, middle, last]
 
 
+# Reset-value targets at 12 taps: the weakest and a saturated lone return, equal pairs just
+# resolved, and background alone at every level of the cases
+LOWEST_PEAK = 8 * 40 * 0.7
+SATURATED_PEAK = 40000
+RESOLVED_SPACING = {taps: taps + 1 for taps in TAPS_LIST}
+
+
+def lone_target(result, cells):
+    found = sorted(entry.cell for entry in result.entries)
+    return (len(found) == len(cells) and not result.overflow
+            and all(near(cell, target) for cell, target in zip(found, sorted(cells))))
+
+
+def reset_target_histograms(rng, taps):
+    spacing = RESOLVED_SPACING[taps]
+    shapes = TEMPLATES[taps]
+    return [
+        ("weakest lone return, background 3", noisy_bins(rng, taps, shapes[0], 3, [(LOWEST_PEAK, 300)]), [300]),
+        ("weakest lone return, background 16", noisy_bins(rng, taps, shapes[1], 16, [(LOWEST_PEAK, 700)]), [700]),
+        ("saturated lone return", noisy_bins(rng, taps, shapes[2], 16, [(SATURATED_PEAK, 500)]), [500]),
+        ("weakest equal pair", noisy_bins(rng, taps, shapes[0], 3,
+                                          [(LOWEST_PEAK, 400), (LOWEST_PEAK, 400 + spacing)]), [400, 400 + spacing]),
+        ("saturated equal pair", noisy_bins(rng, taps, shapes[3], 16,
+                                            [(SATURATED_PEAK, 600), (SATURATED_PEAK, 600 + spacing)]),
+         [600, 600 + spacing]),
+    ] + [(f"background {level} alone", noisy_bins(rng, taps, shapes[0], level, []), [])
+         for level in BACKGROUND]
+
+
+def add_reset_targets(case, taps, log):
+    rng = random.Random(8400 + taps)
+    for channel, (label, bins, cells) in enumerate(reset_target_histograms(rng, taps)):
+        result = case.histogram(channel, bins)
+        met = lone_target(result, cells)
+        log(f"  {label}: {summary(result)}{'' if met else ', target missed'}")
+        if taps == 12 and not met:
+            raise RuntimeError(f"{case.name}: {label} misses its target at 12 taps")
+
+
 def make_barrier(taps, log):
     rng = random.Random(8300 + taps)
     case = Case("barrier", hdp.HdpModel(taps, GUARD))
diff --git a/model/test_model.py b/model/test_model.py
index 36ae5cf..bffd5ae 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -46,6 +46,11 @@ def pulse_model():
         for k, c in enumerate(PULSE):
             model.write_register(hdp.template_address(t, k), c)
         model.write_register(hdp.gain_address(t), 76260)
+
+    # Program the CFAR values that release 1.0 had at reset, which these checks were written for
+    model.write_register(hdp.ADDRESS_CFAR_RANK, 0x4)
+    model.write_register(hdp.ADDRESS_CFAR_SCALE, 0x30)
+    model.write_register(hdp.ADDRESS_MIN_LEVEL, 0x200)
     return model
 
 
@@ -65,7 +70,7 @@ def test_reset_values():
     model = hdp.HdpModel(8, 3)
     expected = {
         0x000: 0x10, 0x007: 0x10, 0x008: 0, 0x00F: 0, 0x037: 0x10,
-        0x040: 0x4, 0x041: 0x30, 0x042: 0x000200,
+        0x040: 0xC, 0x041: 0x20, 0x042: 0x003000,
         0x044: 0x001000, 0x045: 0x004000, 0x046: 0x010000,
         0x048: 0x02000, 0x04B: 0x02000, 0x04C: 0xB,
         0x050: 0xF, 0x051: 0x0, 0x052: 0x010803,
@@ -334,7 +339,7 @@ def test_core_reset():
     model.run([hdp.RESET_CORE])
     assert model.irq_status == 0
     assert model.run([7, 8]) == [] and model.irq_status == 0
-    assert read(model, 0x040) == (0, 0x4) and read(model, 0x455) == (0, 0)
+    assert read(model, 0x040) == (0, 0xC) and read(model, 0x455) == (0, 0)
     assert len(model.run(hdp.histogram_packet(1, 4, flat()))) == 1
 
 
@@ -427,6 +432,126 @@ def test_review_residue_not_listed():
     assert [entry.cell for entry in entries] == [504, 204, 304, 704] and not overflow
 
 
+# Check the reset CFAR values at 12 taps
+
+def reset_detection():
+    return hdp.HdpModel(12, 3).detection(0)
+
+
+def flat_return_outputs(level, cells, background=0):
+    # Filter outputs of flat 12-bin returns of one level over a flat background
+    bins = [background] * hdp.BINS
+    for cell in cells:
+        for b in range(cell - 6, cell + 6):
+            bins[b] = min(hdp.MAX_BIN, bins[b] + level)
+    return hdp.filter_outputs(bins, reset_detection(), -30, 1053)
+
+
+def test_reset_threshold_derivation():
+    # A flat return's outputs fall by 1/12 of its peak a cell, so the fourth smallest
+    # reference output is 2/12 of a lone return's peak and 4/12 of a pair's
+    detection = reset_detection()
+    assert detection.cfar_rank == 12 and detection.cfar_scale == 0x20
+    outputs = flat_return_outputs(4095, [500])
+    assert outputs[500] == 12 * 16 * 4095
+    assert hdp.threshold(outputs, 500, detection) * 3 == outputs[500]
+    outputs = flat_return_outputs(4095, [500, 513])
+    assert outputs[500] == outputs[513] == 12 * 16 * 4095
+    assert hdp.threshold(outputs, 500, detection) * 3 == outputs[500] * 2
+    assert hdp.threshold(outputs, 513, detection) * 3 == outputs[513] * 2
+
+
+def test_reset_min_level_covers_ends():
+    # At the histogram's ends the reference cells outside it read 0, so MIN_LEVEL alone
+    # holds the threshold above the highest background of the cases
+    detection = reset_detection()
+    assert detection.min_level == 18432
+    outputs = hdp.filter_outputs([80] * hdp.BINS, detection, -30, 1053)
+    assert hdp.threshold(outputs, 1018, detection) == detection.min_level
+    assert hdp.threshold(outputs, 7, detection) == detection.min_level
+    assert outputs[1018] == 15360 and outputs[500] == 15360
+    assert hdp.threshold(outputs, 500, detection) == 2 * 15360
+
+
+def reset_target_draws(seed, count, peaks, background, spacing=None):
+    rng = make_cases.random.Random(seed)
+    model = hdp.HdpModel(12, 3)
+    misses = []
+    for n in range(count):
+        shape = make_cases.TEMPLATES[12][n % 4]
+        cell = rng.randrange(60, 900)
+        cells = [cell] if spacing is None else [cell, cell + spacing]
+        returns = [(peak, target) for peak, target in zip(peaks, cells)]
+        result = model.analyse(make_cases.noisy_bins(rng, 12, shape, background, returns))
+        if not make_cases.lone_target(result, cells[:len(peaks)]):
+            misses.append((n, [entry.cell for entry in result.entries]))
+    return misses
+
+
+def lowest_case_peak(template):
+    return 8 * max(40, 2.5 * make_cases.BACKGROUND[template]) * 0.7
+
+
+def test_reset_target_lone_returns():
+    for template, background in enumerate(make_cases.BACKGROUND):
+        for peak in (lowest_case_peak(template), make_cases.SATURATED_PEAK):
+            misses = reset_target_draws(8500 + template, 40, [peak], background)
+            assert not misses, (background, peak, misses)
+
+
+def test_reset_target_equal_pairs():
+    spacing = make_cases.RESOLVED_SPACING[12]
+    assert spacing == 13
+    for template, background in enumerate(make_cases.BACKGROUND):
+        for peak in (lowest_case_peak(template), make_cases.SATURATED_PEAK):
+            misses = reset_target_draws(8600 + template, 40, [peak, peak], background, spacing)
+            assert not misses, (background, peak, misses)
+
+
+def test_reset_target_background_alone():
+    for background in make_cases.BACKGROUND:
+        misses = reset_target_draws(8700 + background, 100, [], background)
+        assert not misses, (background, misses)
+
+
+def exact_bins(background, returns):
+    shape = make_cases.TEMPLATES[12][0]
+    return [min(hdp.MAX_BIN, round(value)) for value in make_cases.expected_bins(12, shape, background, returns)]
+
+
+def detects(background, returns):
+    result = hdp.HdpModel(12, 3).analyse(exact_bins(background, returns))
+    return make_cases.lone_target(result, [cell for _, cell in returns])
+
+
+def test_reset_cost_weakest_return():
+    # Weakest lone return found, at the peak of template 0's pulse, without noise
+    for background, weakest in ((0, 178), (3, 172), (16, 148)):
+        assert detects(background, [(weakest, 500)]), background
+        assert not detects(background, [(weakest - 1, 500)]), background
+
+
+def test_reset_cost_beside_stronger_return():
+    # Past T bins a weaker return is found down to the lone floor; within T bins the
+    # residue of the flat template's subtraction hides it
+    for strong in (1000, 4095):
+        assert detects(3, [(strong, 500), (172, 513)]), strong
+        assert not detects(3, [(strong, 500), (171, 513)]), strong
+        for spacing in range(7, 12):
+            assert not any(detects(3, [(strong, 500), (weak, 500 + spacing)]) for weak in range(20, strong, 20))
+
+
+def test_reset_cost_background_at_ends():
+    # MIN_LEVEL alone holds the ends, up to about 90 photons a bin
+    rng = make_cases.random.Random(8800)
+    model = hdp.HdpModel(12, 3)
+    false = {}
+    for background in (80, 90, 100):
+        bins = [make_cases.noisy_bins(rng, 12, make_cases.TEMPLATES[12][0], background, []) for _ in range(100)]
+        false[background] = sum(bool(model.analyse(histogram).entries) for histogram in bins)
+    assert false[80] == 0 and false[90] <= 5 and false[100] >= 90, false
+
+
 # Check the case files
 
 def read_hex(path, digits):
diff --git a/rtl/config_regs.v b/rtl/config_regs.v
index f0daaee..8d9df87 100644
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -44,6 +44,10 @@ module config_regs #(
   // The reset gain matches the flat reset template: 2^24 / (T * 16^2)
   localparam [19:0] RESET_GAIN = 65536 / TAPS;
 
+  // The reset floor is the flat template's output over 96 photons a bin, which clears the
+  // background at the histogram's ends, where the reference cells outside it read 0
+  localparam [23:0] RESET_MIN_LEVEL = 1536 * TAPS;
+
   localparam IDLE = 3'd0;
   localparam APPLY = 3'd1;
   localparam WALK_LATCH = 3'd2;
@@ -190,9 +194,9 @@ module config_regs #(
   always @(posedge file_clk or negedge rst_n)
     if (!rst_n) begin
       coefficients <= {4*TAPS{8'h10}};
-      cfar_rank <= 4'h4;
-      cfar_scale <= 8'h30;
-      min_level <= 24'h000200;
+      cfar_rank <= 4'hc;
+      cfar_scale <= 8'h20;
+      min_level <= RESET_MIN_LEVEL;
       rate_thresholds <= {22'h010000, 22'h004000, 22'h001000};
       gains <= {4{RESET_GAIN}};
       column_last <= 4'hb;
diff --git a/tb/rainfall_hdp_tb.sv b/tb/rainfall_hdp_tb.sv
index 5038589..8d34bdf 100644
--- a/tb/rainfall_hdp_tb.sv
+++ b/tb/rainfall_hdp_tb.sv
@@ -64,6 +64,7 @@ module rainfall_hdp_tb;
   localparam int REG_WALK = 5;
 
   // Control register slots, address minus 0x040
+  localparam int SLOT_MIN_LEVEL = 2;
   localparam int SLOT_RATE = 4;
   localparam int SLOT_GAIN = 8;
   localparam int SLOT_COLUMN_LAST = 12;
@@ -377,9 +378,10 @@ module rainfall_hdp_tb;
 
   function automatic logic [23:0] control_reset_value(input logic [11:0] address);
     case (address)
-      12'h040: return 24'h000004;
-      12'h041: return 24'h000030;
-      12'h042: return 24'h000200;
+      12'h040: return 24'h00000C;
+      12'h041: return 24'h000020;
+      // MIN_LEVEL: 1,536 * T, 0 until INFO gives T
+      12'h042: return known_taps == 0 ? 24'h000000 : 24'(1536 * known_taps);
       12'h044: return 24'h001000;
       12'h045: return 24'h004000;
       12'h046: return 24'h010000;
@@ -1013,7 +1015,8 @@ module rainfall_hdp_tb;
     beat_total++;
     wait (source_next == source_end);
     wait (!info_probe_pending);
-    // GAIN reset value needs T
+    // MIN_LEVEL and GAIN reset values need T
+    control_shadow[SLOT_MIN_LEVEL] = control_reset_value(12'h042);
     for (int i = 0; i < 4; i++)
       control_shadow[SLOT_GAIN + i] = control_reset_value(12'h048 + 12'(i));
     if (!cases_given) begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index f8cab46..07adc91 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -83,8 +83,14 @@ Cases
      - ``a`` configures the block, sets ``IRQ_ENABLE`` to 0x5, ``COLUMN_LAST`` to 2
        and every fourth walk entry, and sends two histograms. ``b`` is one histogram
        packet. ``c`` reads every register kind back at its reset value, then sends
-       two histograms that are processed with the reset configuration.
-     - ``rst_core_n`` alone in mid-histogram
+       two histograms that are processed with the reset configuration. Then nine
+       histograms hold the CFAR reset values to their targets: the weakest lone
+       return of the cases (224 a bin at the pulse's peak) over backgrounds of 3 and
+       16, a lone saturated return, an equal pair of the weakest returns and a
+       saturated equal pair, each T + 1 bins apart, and each background level of the
+       cases alone. At 12 taps the generator stops unless every return is found and
+       the backgrounds give none.
+     - ``rst_core_n`` alone in mid-histogram, and the CFAR reset values
    * - ``reset_hist_a``, ``_b``, ``_c``
      - The same packets, but ``c`` reads back the configuration written in ``a`` and
        the column-done flag that ``a`` raised, and its histograms use that
