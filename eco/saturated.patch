diff --git a/design.json b/design.json
index 3287485..dde0a4c 100644
--- a/design.json
+++ b/design.json
@@ -50,7 +50,8 @@
       "+test=readout +seed=5",
       "+test=ring +seed=6",
       "+test=core_reset +seed=7",
-      "+test=ring_reset +seed=8"
+      "+test=ring_reset +seed=8",
+      "+test=saturated +seed=9"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index f4be0ec..662f36a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -75,6 +75,7 @@ Code         Name                     Meaning
 0x03         UNOBSERVABLE             the early window starts before tap 0
 0x04         SPREAD                   sub-burst first paths spread beyond spread_max
 0x05         EARLY_ENERGY             energy found in the early window
+0x06         SATURATED                the energy profile's peak reached 2^32 - 1
 ============ ======================== ============================================
 
 Configuration ring
diff --git a/doc/spec.rst b/doc/spec.rst
index 3e3d29b..1599326 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -126,12 +126,15 @@ Code  Name              Condition
 ===== ================= ==============================================================
 0x01  SAMPLE_LOST       a sample group was lost during the sampling phase
 0x02  NO_PATH           no sub-burst had a first path fp_j
+0x06  SATURATED         E_max = 2^32 - 1
 0x03  UNOBSERVABLE      fp_p < early: part of the early window lies before tap 0
 0x04  SPREAD            ``max(abs(fp_max - fp_p), abs(fp_min - fp_p)) > spread_max``
 0x05  EARLY_ENERGY      E_early > ET
 0x00  ACCEPT            none of the above
 ===== ================= ==============================================================
 
+ENG saturates at 2^32 - 1, so a saturated peak is clipped and the threshold of step 2 lies below the one that the true peak would give. fp_p may then fall on a tap ahead of the true first path, which shortens the measured distance. SATURATED therefore comes before every condition that uses fp_p. ENG cannot tell a sum that ends exactly at 2^32 - 1 from a clipped one, so both are rejected. SATURATED is decided on E_max alone and does not change which early-window reads are made, so a SATURATED reject leaves the check at the same cycle as the measurement would have without it. Because e is at most 2^27, E_max can reach 2^32 - 1 only when N is at least 32. The lane accumulators clip too, at -8192 and 8191. A clipped lane lowers its tap's ENG without saturating it, and SATURATED does not detect that.
+
 Taps below 0 or at LANES and above are never read. An accepted result carries the timestamp::
 
   TS = (4 x T0 + OFF + fp_p - ant_delay) mod 2^56
diff --git a/model/srr_model.py b/model/srr_model.py
index 9c6cab8..91a8e6c 100644
--- a/model/srr_model.py
+++ b/model/srr_model.py
@@ -22,6 +22,7 @@ NO_PATH = 0x02
 UNOBSERVABLE = 0x03
 SPREAD = 0x04
 EARLY_ENERGY = 0x05
+SATURATED = 0x06
 
 CODE_NAMES = {
     ACCEPT: "ACCEPT",
@@ -30,6 +31,7 @@ CODE_NAMES = {
     UNOBSERVABLE: "UNOBSERVABLE",
     SPREAD: "SPREAD",
     EARLY_ENERGY: "EARLY_ENERGY",
+    SATURATED: "SATURATED",
 }
 
 
@@ -351,6 +353,9 @@ def check(config, memories, first_paths, lost=False):
         code = SAMPLE_LOST
     elif not paths:
         code = NO_PATH
+    elif e_max == WORD_MAX:
+        # A clipped peak lowers the level of step 2, so nothing that uses fp_p is decided.
+        code = SATURATED
     elif not observable:
         code = UNOBSERVABLE
     elif max(abs(fp_max - fp_p), abs(fp_min - fp_p)) > config.spread_max:
diff --git a/model/test_model.py b/model/test_model.py
index 9df88a8..3f4043c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,6 +257,77 @@ class Check(unittest.TestCase):
             model.check(config, memories, [10, 12, 10])
 
 
+class Saturated(unittest.TestCase):
+    # ENG peak at the word limit on tap 12, first path 2^30 at tap 10 (level (2^32 - 1) >> 2 = 2^30 - 1),
+    # ET = (2^30 >> 1) // 2 = 2^28, early window taps 6 to 8. (12000, 12000) at tap 7 is above ET.
+
+    eng = {10: 1 << 30, 12: model.WORD_MAX}
+
+    def decide(self, peak=model.WORD_MAX, raw_tap7=(0, 0), first_paths=(10, 12), lost=False, **fields):
+        memories = profile_memories({10: 1 << 30, 12: peak}, [{7: raw_tap7}, {}])
+        return model.check(tiny_config(**fields), memories, list(first_paths), lost)
+
+    def test_word_limit_is_saturated(self):
+        decision = self.decide()
+        self.assertEqual((decision.e_max, decision.fp_p, decision.et), (model.WORD_MAX, 10, 1 << 28))
+        self.assertEqual(decision.code, model.SATURATED)
+
+    def test_one_below_limit_is_not(self):
+        decision = self.decide(peak=model.WORD_MAX - 1)
+        self.assertEqual((decision.fp_p, decision.et), (10, 1 << 28))
+        self.assertEqual(decision.code, model.ACCEPT)
+
+    def test_one_below_limit_keeps_early_energy(self):
+        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, raw_tap7=(12000, 12000)).code,
+                         model.EARLY_ENERGY)
+
+    def test_before_early_energy(self):
+        decision = self.decide(raw_tap7=(12000, 12000))
+        self.assertGreater(decision.e_early, decision.et)
+        self.assertEqual(decision.code, model.SATURATED)
+
+    def test_before_spread(self):
+        decision = self.decide(first_paths=(10, 20))
+        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, first_paths=(10, 20)).code, model.SPREAD)
+        self.assertEqual(decision.code, model.SATURATED)
+
+    def test_before_unobservable(self):
+        decision = self.decide(early=11, guard=0)
+        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, early=11, guard=0).code, model.UNOBSERVABLE)
+        self.assertIsNone(decision.e_early)
+        self.assertEqual(decision.code, model.SATURATED)
+
+    def test_before_every_later_code_at_once(self):
+        decision = self.decide(raw_tap7=(12000, 12000), first_paths=(10, 20), early=11, guard=0)
+        self.assertEqual(decision.code, model.SATURATED)
+
+    def test_no_path_wins(self):
+        self.assertEqual(self.decide(first_paths=(None, None)).code, model.NO_PATH)
+
+    def test_sample_lost_wins(self):
+        self.assertEqual(self.decide(first_paths=(None, None), lost=True).code, model.SAMPLE_LOST)
+        self.assertEqual(self.decide(lost=True).code, model.SAMPLE_LOST)
+
+    def test_reject_hides_timestamp(self):
+        decision = self.decide()
+        self.assertEqual(model.result_word(tiny_config(), decision, t0=777), 0x0600000000000000)
+
+    def test_folded_sum_at_and_below_limit(self):
+        # 31 x 2^27 + 2 x 8191^2 + 181^2 + 2^2 is 2^32 - 1 with no clipping, and
+        # 8190 and (211, 68) in place of the last two lanes give 2^32 - 2.
+        config = model.Config(nseg_m1=1, nsb_m1=16, fp_thresh=1 << 26, fp_shift=1, early=1)
+        for last, limit in (([(8191, 8191), (181, 2)], model.WORD_MAX),
+                            ([(8191, 8190), (211, 68)], model.WORD_MAX - 1)):
+            memories = model.Memories()
+            first_paths = []
+            lanes = [(-8192, -8192)] * 31 + last + [(0, 0)]
+            for j, lane in enumerate(lanes):
+                first_paths.append(model.fold(config, memories, j, [(0, 0)] * 5 + [lane] * 19))
+            decision = model.check(config, memories, first_paths)
+            self.assertEqual(memories.eng[5], limit)
+            self.assertEqual(decision.code, model.SATURATED if limit == model.WORD_MAX else model.ACCEPT)
+
+
 class Result(unittest.TestCase):
 
     def test_timestamp_wraps_below_zero(self):
diff --git a/rtl/srr_check.sv b/rtl/srr_check.sv
index 477fd2c..e37227b 100644
--- a/rtl/srr_check.sv
+++ b/rtl/srr_check.sv
@@ -437,8 +437,12 @@ module srr_check
   // DECISION
   logic [7:0]           code;
   logic [55:0]          timestamp;
+  logic                 saturated;
   logic                 decide_clk;
 
+  // A clipped peak lowers the profile threshold, so fp_p may lie ahead of the true first path.
+  assign saturated = &peak;
+
   srr_clock_gate u_decide_gate (
     .clk     (clk),
     .enable  (state == DECIDE),
@@ -455,6 +459,8 @@ module srr_check
         code <= CODE_SAMPLE_LOST;
       end else if (!fp_found) begin
         code <= CODE_NO_PATH;
+      end else if (saturated) begin
+        code <= CODE_SATURATED;
       end else if (unobservable) begin
         code <= CODE_UNOBSERVABLE;
       end else if (spread) begin
diff --git a/rtl/srr_pkg.sv b/rtl/srr_pkg.sv
index adde14b..8e1fb32 100644
--- a/rtl/srr_pkg.sv
+++ b/rtl/srr_pkg.sv
@@ -46,5 +46,6 @@ package srr_pkg;
   localparam logic [7:0] CODE_UNOBSERVABLE = 8'h03;
   localparam logic [7:0] CODE_SPREAD       = 8'h04;
   localparam logic [7:0] CODE_EARLY_ENERGY = 8'h05;
+  localparam logic [7:0] CODE_SATURATED    = 8'h06;
 
 endpackage
diff --git a/tb/srr_rx_tb.sv b/tb/srr_rx_tb.sv
index 9d61220..b71afa3 100644
--- a/tb/srr_rx_tb.sv
+++ b/tb/srr_rx_tb.sv
@@ -79,6 +79,7 @@ module srr_rx_tb;
 
   // RUN SETTINGS
   string       test_name;
+  string       cases_dir;               // replaces tests/cases when the bench runs against a copy
   int          seed;
   real         core_period;
   int          period_ps;
@@ -86,9 +87,11 @@ module srr_rx_tb;
 
   initial begin
     test_name = "workload";
+    cases_dir = "tests/cases";
     seed = 1;
     core_period = 7.299;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     period_ps = int'(core_period * 1000.0 + 0.5);
@@ -217,7 +220,7 @@ module srr_rx_tb;
 
   task automatic read_case_cfg(input string name, output logic [CFG_BITS-1:0] value);
     string path;
-    path = $sformatf("tests/cases/%s/cfg.hex", name);
+    path = $sformatf("%s/%s/cfg.hex", cases_dir, name);
     if (!file_exists(path)) begin
       fail($sformatf("test case file %s is missing", path));
     end
@@ -235,7 +238,7 @@ module srr_rx_tb;
     int      total_words;
     int      total_groups;
     int      total_beats;
-    folder = $sformatf("tests/cases/%s", name);
+    folder = $sformatf("%s/%s", cases_dir, name);
     foreach (case_files[i]) begin
       if (!file_exists($sformatf("%s/%s", folder, case_files[i]))) begin
         fail($sformatf("test case file %s/%s is missing", folder, case_files[i]));
@@ -294,6 +297,7 @@ module srr_rx_tb;
   longint last_group_cycle  [PLAN_MAX];
   longint lastg_cycle       [PLAN_MAX];
   bit     lastg_seen [PLAN_MAX];
+  longint latency    [PLAN_MAX];     // group LASTG at the pins to the result beat
   bit     tail_gap   [PLAN_MAX];     // a valid gap after group LASTG, so no latency figure
   bit     entry_done [PLAN_MAX];
   bit     groups_done [PLAN_MAX];    // the last group is on the pins, so the sampling phase is over
@@ -316,6 +320,7 @@ module srr_rx_tb;
   int smp_entry;
   int smp_group;
   int smp_extra;
+  int smp_lead;                      // cycles from an entry's first word to its first group, before smp_extra
   int smp_extra_min;
   int smp_extra_max;
   int gap_mode;
@@ -645,7 +650,7 @@ module srr_rx_tb;
     smp_data = {drive_word(), drive_word()};
     case (smp_state)
       SMP_WAIT: begin
-        if (smp_entry < plan_len && word_taken[smp_entry] && cycle >= word_cycle[smp_entry] + 5 + smp_extra) begin
+        if (smp_entry < plan_len && word_taken[smp_entry] && cycle >= word_cycle[smp_entry] + smp_lead + smp_extra) begin
           smp_state = SMP_RUN;
           gap_decided = 1'b0;
           present_group();
@@ -691,6 +696,7 @@ module srr_rx_tb;
       end
       entry_code[res_entry] = expected[63:56];
       if (lastg_seen[res_entry] && !tail_gap[res_entry] && plan_kind[res_entry] == ENTRY_NORMAL) begin
+        latency[res_entry] = cycle - lastg_cycle[res_entry];
         if (cycle - lastg_cycle[res_entry] > max_latency) begin
           max_latency = cycle - lastg_cycle[res_entry];
         end
@@ -1510,6 +1516,101 @@ module srr_rx_tb;
     run_case("smoke after ring resets in mid-handshake");
   endtask
 
+  task automatic wait_last_group(input int entry);
+    longint limit;
+    limit = cycle + entry_timeout(entry);
+    while (!lastg_seen[entry]) begin
+      core_sync();
+      if (cycle > limit) begin
+        fail("time-out waiting for the last group that reaches a lane");
+      end
+    end
+  endtask
+
+  // SATURATED against the codes around it, over the ring, across SAMPLE_LOST and across a core reset in the check
+  task automatic test_saturated();
+    string                names [$];
+    logic [RING_BITS-1:0] status;
+    int                   at_limit;
+    int                   below_limit;
+    int                   clipped;
+    longint               reset_delay;
+
+    // each case ends on its last code: NO_PATH, then SATURATED twice
+    names = '{"saturated_no_path", "saturated_long", "saturated"};
+    set_pacing(PACE_RANDOM, GAP_RANDOM, READY_RANDOM, 20);
+    run_cases(names, 1'b1);
+
+    // The peak tap has saturated before the stall in the final sub-burst, so only SAMPLE_LOST hides it.
+    at_limit = 0;
+    below_limit = 1;
+    clipped = 2;
+    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 0);
+    core_sync();
+    plan_clear();
+    plan_add(clipped, ENTRY_LOST);
+    ks_stall_entry = 0;
+    ks_stall_word = meas_words[clipped] - 1;
+    ks_stall_left = 150;
+    wait_plan();
+    read_idle_status(CODE_SAMPLE_LOST, "saturated peak with a lost group");
+    $display("saturated peak with a lost group gave SAMPLE_LOST");
+
+    // once through, to time the check
+    core_sync();
+    plan_clear();
+    plan_add(at_limit, ENTRY_NORMAL);
+    wait_plan();
+    read_idle_status(CODE_SATURATED, "peak at the word limit");
+
+    // Reset 40 cycles before the result would leave. The decision and the result register take about
+    // 8 of them, so the reset lands in the early-window reads.
+    reset_delay = latency[0] - 40;
+    if (reset_delay <= max_fold + 2 * LANES) begin
+      fail($sformatf("a core reset %0d cycles after the last group may come before the check", reset_delay));
+    end
+    core_sync();
+    plan_clear();
+    plan_add(at_limit, ENTRY_NORMAL);
+    wait_last_group(0);
+    while (cycle < lastg_cycle[0] + reset_delay) begin
+      core_sync();
+    end
+    if (res_valid) begin
+      fail("the result left before the core reset in the check");
+    end
+    core_reset_pulse(3);
+    $display("core reset %0d cycles after the last group, in the check of a saturated measurement", reset_delay);
+
+    // The words wait with ks_valid high and groups arrive in every cycle, so the first word is taken in the
+    // first cycle of ks_ready, and the measurement must start on the group that follows it at once.
+    expect_ks_low = 1'b1;
+    smp_lead = 1;
+    ks_active = 1'b1;
+    plan_add(below_limit, ENTRY_NORMAL);
+    plan_add(at_limit, ENTRY_NORMAL);
+    idle_groups = 1'b1;
+    repeat (200) begin
+      core_sync();
+    end
+    ring_read(status, 1'b0);
+    check_status(status, 0, 0, 0, 0, "after a core reset in the check");
+    if (status_code(status) != CODE_ACCEPT || status_fold(status) != 0) begin
+      fail($sformatf("after a core reset in the check: last_status %h fold_max %0d, expected 0",
+                     status_code(status), status_fold(status)));
+    end
+    if (word_taken[0]) begin
+      fail("a keystream word was taken after the core reset");
+    end
+    load_config(case_cfg, 1'b1);
+    wait_plan();
+    idle_groups = 1'b0;
+    smp_lead = 5;
+    read_idle_status(CODE_SATURATED, "saturated measurement after a core reset");
+    $display("measurements from the first accepted cycle after a core reset passed (T0 %0d)", t0[0]);
+    print_figures(1'b0);
+  endtask
+
   // SEQUENCE
   initial begin
     drive_rng = 32'h9e37_79b9 ^ 32'(seed);
@@ -1544,6 +1645,7 @@ module srr_rx_tb;
     ks_pace = PACE_FULL;
     gap_mode = GAP_NONE;
     ready_mode = READY_ALWAYS;
+    smp_lead = 5;
     smp_extra_min = 0;
     smp_extra_max = 0;
     stretch_left = 0;
@@ -1571,6 +1673,7 @@ module srr_rx_tb;
       "ring":       test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
+      "saturated":  test_saturated();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) begin
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 3008c02..38432c3 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -185,7 +185,7 @@ def saturation():
                           early=8, guard=3, early_shift=1, ant_delay=0x0040, readout=1)
     rotation = cmath.exp(-2j * math.pi * config.nco_phase / 65536)
     channel = Channel([Ray(16, -40 * (1 + 1j) * rotation)])
-    return Case("saturation", config, [channel], [(model.ACCEPT, 16)], check_saturation)
+    return Case("saturation", config, [channel], [(model.SATURATED, 16)], check_saturation)
 
 
 def check_saturation(results):
@@ -330,6 +330,203 @@ def exact_early_channel(config, rng, offset, path_tap, early_tap, subburst):
     raise SystemExit(f"no channel gives an early-window energy of ET + {offset}")
 
 
+# SATURATED PEAKS
+CLIPPED = -40 * (1 + 1j)           # every pulse clips at the pins, so the lane at the ray's tap ends at (-8192, -8192)
+LANE_ENERGY_MAX = 1 << 27
+HALF_WORD_MAX = (1 << 31) - 1     # bits 30 to 0 set, so a peak test that leaves out bit 31 calls it saturated
+
+
+def saturated_config(**fields):
+    # The longest window at the shortest period, so that a clipped pulse train fills the lane.
+    period = 8 * 15 + 2 * model.LANES + 2
+    config = model.Config(nseg_m1=1, nsb_m1=16, sb_period=period, sb_words=15,
+                          nco_freq=0x0000, nco_phase=0x0000,
+                          fp_thresh=1 << 26, fp_shift=1, spread_max=2,
+                          early=8, guard=3, early_shift=3, ant_delay=0x0123, readout=1)
+    for name, value in fields.items():
+        setattr(config, name, value)
+    return config
+
+
+def pulse_lane(chips, gain):
+    # Lane of a noiseless ray at its own tap with zero NCO phase and frequency
+    pulse = (int(gain.real), int(gain.imag))
+    positive = model.derotate(pulse, 0)
+    negative = model.derotate((-pulse[0], -pulse[1]), 0)
+    plus = chips.count(1)
+    minus = chips.count(-1)
+    return (plus * positive[0] - minus * negative[0], plus * positive[1] - minus * negative[1])
+
+
+def energy(lane):
+    return lane[0] * lane[0] + lane[1] * lane[1]
+
+
+def lane_pairs(first, second, total, reach):
+    # Lanes within reach of first and second whose energies add up to total, nearest first. Only
+    # even moves are tried, because a raw step moves a derotated component by two at most gains.
+    moves = [(dx, dy) for dx in range(-reach, reach + 1, 2) for dy in range(-reach, reach + 1, 2)]
+    norms = {}
+    for dx, dy in moves:
+        point = (second[0] + dx, second[1] + dy)
+        norms.setdefault(energy(point), []).append(point)
+    found = []
+    for dx, dy in moves:
+        point = (first[0] + dx, first[1] + dy)
+        for other in norms.get(total - energy(point), ()):
+            distance = abs(dx) + abs(dy) + abs(other[0] - second[0]) + abs(other[1] - second[1])
+            found.append((distance, point, other))
+    found.sort()
+    return [(point, other) for _, point, other in found]
+
+
+def exact_peak_channel(config, rng, tap, target):
+    """A noiseless channel whose ENG word at tap adds up to exactly target, with no clipping.
+
+    A clipped ray fills the lane in as many leading sub-bursts as the target leaves room
+    for. A weaker ray in the next three brings the sum near the target, and single raw steps
+    in two of them then set it. Later sub-bursts carry no ray. A keystream whose templates
+    leave the lanes the wrong parities is drawn again.
+    """
+    if config.nco_phase or config.nco_freq:
+        raise SystemExit("exact peaks need zero NCO phase and frequency")
+    for _ in range(20):
+        words = [rng.getrandbits(32) for _ in range(config.words)]
+        channel = weak_peak_channel(config, words, tap, target)
+        if channel is not None:
+            return channel
+    raise SystemExit(f"no channel gives an ENG word of exactly {target}")
+
+
+def weak_peak_channel(config, words, tap, target):
+    clipped = (target - 1) // LANE_ENERGY_MAX
+    if not 0 <= clipped <= config.subbursts - 3:
+        raise SystemExit(f"{config.subbursts} sub-bursts cannot reach an ENG word of exactly {target}")
+    weak = range(clipped, clipped + 3)
+    remainder = target - clipped * LANE_ENERGY_MAX
+    chips = {j: model.expand_template(words[j * config.sb_words:(j + 1) * config.sb_words]) for j in weak}
+
+    # Integer gains land every pulse on the raw grid, so the pulse values are known exactly. Even
+    # moves keep every lane energy modulo 4, so the sum must already agree with the target there.
+    gains = []
+    for re in range(6, 25):
+        for im in range(6, 25):
+            gain = complex(re, im)
+            weak_energy = sum(energy(pulse_lane(chips[j], gain)) for j in weak)
+            if (weak_energy - remainder) % 4 == 0:
+                gains.append((abs(weak_energy - remainder), gain))
+    gains.sort(key=lambda item: item[0])
+
+    for _, gain in gains[:8]:
+        channel = Channel([Ray(tap, CLIPPED, range(clipped)), Ray(tap, gain, weak)], noise=0, words=words)
+        samples = raw_samples(config, words, channel, random.Random(0))
+        lanes = {j: lane_value(config, words, samples, j, tap) for j in weak}
+
+        # Any two of the three may take the edits.
+        for kept in weak:
+            first, second = (j for j in weak if j != kept)
+            total = remainder - energy(lanes[kept])
+            for lane_first, lane_second in lane_pairs(lanes[first], lanes[second], total, 80)[:20]:
+                edits = {}
+                for j, lane in ((first, lane_first), (second, lane_second)):
+                    start = 4 * j * config.sb_period + model.OFF + tap
+                    free = [n for n, chip in enumerate(chips[j]) if chip]
+                    more = lane_edits(config, samples, chips[j], start, free, lanes[j], lane)
+                    if more is None:
+                        break
+                    edits.update(more)
+                else:
+                    channel.edits = edits
+                    result = model.measure(config, words, synthesize(config, words, channel, random.Random(0)))
+                    peak = sum(energy(subburst_lanes[tap]) for subburst_lanes in result.lanes)
+                    if peak == target == result.memories.eng[tap]:
+                        return channel
+    return None
+
+
+def saturated():
+    # Two exact peaks, at the word limit and one below it, then a clipped peak together with
+    # the conditions of UNOBSERVABLE, SPREAD and EARLY_ENERGY, which it must hide. The peak
+    # with bits 30 to 0 set and bit 31 clear sits before the last measurement, because the
+    # case must end on SATURATED.
+    config = saturated_config()
+    rng = random.Random(3306)
+    count = config.subbursts
+    channels = [
+        exact_peak_channel(config, rng, 16, model.WORD_MAX),
+        exact_peak_channel(config, rng, 16, model.WORD_MAX - 1),
+        Channel([Ray(5, CLIPPED)]),
+        Channel([Ray(12, CLIPPED, range(0, 32)), Ray(18, CLIPPED, range(32, count))]),
+        exact_peak_channel(config, rng, 16, HALF_WORD_MAX),
+        Channel([Ray(16, CLIPPED), Ray(10, polar(25, 135), (20,))]),
+    ]
+    expect = [
+        (model.SATURATED, 16),
+        (model.ACCEPT, 16),
+        (model.SATURATED, 5),
+        (model.SATURATED, 12),
+        (model.ACCEPT, 16),
+        (model.SATURATED, 16),
+    ]
+    return Case("saturated", config, channels, expect, check_saturated)
+
+
+def check_saturated(results):
+    at, below, unobservable, spread, half, early = (result.decision for result in results)
+    config = results[0].config
+    for result in (results[0], results[1], results[4]):
+        peak = sum(energy(subburst_lanes[16]) for subburst_lanes in result.lanes)
+        assert peak == result.decision.e_max, "the exact peak is clipped"
+    assert at.e_max == model.WORD_MAX, "peak is not at the word limit"
+    assert below.e_max == model.WORD_MAX - 1, "peak is not one below the word limit"
+    assert half.e_max == HALF_WORD_MAX, "peak is not 2^31 - 1"
+    for decision in (unobservable, spread, early):
+        assert decision.e_max == model.WORD_MAX, "peak does not saturate"
+    assert unobservable.fp_p < config.early, "the early window is observable"
+    assert spread.fp_p >= config.early, "spread measurement is unobservable"
+    assert max(abs(spread.fp_max - spread.fp_p), abs(spread.fp_min - spread.fp_p)) > config.spread_max, \
+        "first paths do not spread"
+    assert early.fp_p >= config.early and early.fp_min == early.fp_max == early.fp_p, \
+        "early-energy measurement rejects for another reason"
+    assert early.e_early > early.et, "no early energy above ET"
+
+
+def saturated_no_path():
+    # fp_thresh lies above the largest lane energy, so no sub-burst has a first path.
+    config = saturated_config(fp_thresh=(1 << 28) - 1, readout=0)
+    channel = Channel([Ray(16, CLIPPED)])
+    return Case("saturated_no_path", config, [channel], [(model.NO_PATH, None)], check_saturated_no_path)
+
+
+def check_saturated_no_path(results):
+    decision = results[0].decision
+    assert decision.e_max == model.WORD_MAX, "peak does not saturate"
+    assert decision.fp_min is None
+
+
+def saturated_long():
+    # N = 256 at the shortest period. The peak tap's sum passes 2^32 after about 150 sub-bursts,
+    # and COH saturates in every segment.
+    config = model.Config(nseg_m1=7, nsb_m1=31, sb_period=137, sb_words=8,
+                          nco_freq=0x0155, nco_phase=0x7000,
+                          fp_thresh=1 << 23, fp_shift=2, spread_max=2,
+                          early=6, guard=2, early_shift=2, ant_delay=0x0200, readout=1)
+    channel = Channel([Ray(9, polar(28, 60)), Ray(14, polar(12, -30))])
+    return Case("saturated_long", config, [channel], [(model.SATURATED, 9)], check_saturated_long)
+
+
+def check_saturated_long(results):
+    result = results[0]
+    partial = 0
+    for index, subburst_lanes in enumerate(result.lanes):
+        partial += energy(subburst_lanes[9])
+        if partial > model.WORD_MAX:
+            break
+    assert result.config.subbursts == 256
+    assert 32 < index < 255, "the peak saturates too early or not at all"
+    assert result.decision.e_max == model.WORD_MAX
+
+
 RANDOM_SHAPES = {                  # seed, nseg, nsb, longest period, measurements, read-out
     "random0": (1100, (1, 2), (1, 6), 300, 2, 0),
     "random1": (1207, (2, 2), (17, 20), 170, 2, 0),
@@ -369,7 +566,7 @@ def random_case(name):
 
 BUILDERS = {builder.__name__: builder
             for builder in (smoke, workload, rejects, edges, order, stale, saturation, readout,
-                            threshold)}
+                            threshold, saturated, saturated_no_path, saturated_long)}
 for random_name in RANDOM_SHAPES:
     BUILDERS[random_name] = (lambda name=random_name: random_case(name))
 
