// Self-checking top-level testbench of srr_rx, one test per run.
module srr_rx_tb;

  // LANES and what follows from it come from the RTL's package; every other stated figure is typed here.
  import srr_pkg::LANES;
  import srr_pkg::WDLY;
  import srr_pkg::OFF;

  // SIZES
  localparam int KS_MAX   = 1 << 16;
  localparam int SMP_MAX  = 1 << 20;
  localparam int EXP_MAX  = 1 << 15;
  localparam int MEAS_MAX = 64;
  localparam int PLAN_MAX = 64;
  localparam int FOLD_MIN = 2 * (LANES - 1) + 1;   // one tap drained every two cycles
  localparam int FOLD_CYCLES = 2 * LANES + 5;
  localparam int LATENCY_MAX = 400;                // group LASTG at the pins to res_valid
  localparam int PAIR_EDGES  = 6;                  // ring edges after a last beat until the pair is current
  localparam int LATE_GAP    = 776;                // valid low right after group LASTG
  localparam int PERIOD_MIN  = 137;                // least sb_period, specification
  localparam int EDGE_WORDS  = (PERIOD_MIN - 2 * LANES - 2) / 8 + 1;
  localparam int EDGE_PERIOD = 8 * EDGE_WORDS + 2 * LANES + 2;

  // RING LAYOUT, interface specification
  localparam int RING_LENGTH     = 138;
  localparam int CONFIG_LENGTH   = 119;
  localparam int STATUS_LENGTH   = RING_LENGTH - CONFIG_LENGTH;
  localparam int REFUSED_BIT     = 119;
  localparam int PENDING_BIT     = 120;
  localparam int CFG_OK_BIT      = 121;
  localparam int BUSY_BIT        = 122;
  localparam int LAST_STATUS_BIT = 123;
  localparam int FOLD_MAX_BIT    = 131;

  // CONFIGURATION FIELDS, interface specification, lowest bit of each
  localparam int CFG_NSEG        = 0;      // nseg_m1, 3 bits
  localparam int CFG_NSB         = 3;      // nsb_m1, 5 bits
  localparam int CFG_SB_PERIOD   = 8;      // sb_period, 10 bits
  localparam int CFG_SB_WORDS    = 18;     // sb_words, 4 bits
  localparam int CFG_NCO_FREQ    = 22;     // nco_freq, 16 bits
  localparam int CFG_NCO_PHASE   = 38;     // nco_phase, 16 bits
  localparam int CFG_FP_THRESH   = 54;     // fp_thresh, 28 bits
  localparam int CFG_FP_SHIFT    = 82;     // fp_shift, 3 bits
  localparam int CFG_SPREAD_MAX  = 85;     // spread_max, 5 bits
  localparam int CFG_EARLY       = 90;     // early, 4 bits
  localparam int CFG_GUARD       = 94;     // guard, 3 bits
  localparam int CFG_EARLY_SHIFT = 97;     // early_shift, 5 bits
  localparam int CFG_ANT_DELAY   = 102;    // ant_delay, 16 bits
  localparam int CFG_READOUT     = 118;    // readout, 1 bit

  // RESULT CODES, interface specification
  localparam logic [7:0] CODE_ACCEPT       = 8'h00;
  localparam logic [7:0] CODE_SAMPLE_LOST  = 8'h01;
  localparam logic [7:0] CODE_NO_PATH      = 8'h02;
  localparam logic [7:0] CODE_UNOBSERVABLE = 8'h03;
  localparam logic [7:0] CODE_SPREAD       = 8'h04;
  localparam logic [7:0] CODE_EARLY_ENERGY = 8'h05;
  localparam logic [7:0] CODE_SATURATED    = 8'h06;

  // MODES
  localparam int PACE_FULL    = 0;                 // a word offered in every cycle
  localparam int PACE_RANDOM  = 1;                 // 0 to 3 idle cycles between words
  localparam int GAP_NONE     = 0;
  localparam int GAP_RANDOM   = 1;
  localparam int GAP_WINDOW   = 2;                 // fixed gaps around every window, plus random ones
  localparam int GAP_LATE     = 3;                 // one gap of LATE_GAP cycles right after group LASTG
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;                // random, with long low stretches
  localparam int READY_HOLD    = 3;
  localparam int SMP_WAIT  = 0;                    // waiting for the entry's first word
  localparam int SMP_RUN   = 1;
  localparam int SMP_TAIL  = 2;                    // ignored groups after the last one
  localparam int SMP_UNTIL = 3;                    // ignored groups until res_valid
  localparam int ENTRY_NORMAL = 0;
  localparam int ENTRY_LOST   = 1;                 // the keystream stalls, SAMPLE_LOST expected

  // DUT
  logic        core_clk;
  logic        core_rst_n;
  logic [47:0] smp_data;
  logic        smp_valid;
  logic [31:0] ks_data;
  logic        ks_valid;
  logic        ks_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_si;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_so;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  srr_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .ks_data      (ks_data),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_so      (ring_so),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       cases_dir;               // replaces tests/cases when the bench runs against a copy
  int          seed;
  real         core_period;
  int          period_ps;
  longint      watchdog_cycles;

  initial begin
    test_name = "workload";
    cases_dir = "tests/cases";
    seed = 1;
    core_period = 7.299;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0 + 0.5);
  end

  // CLOCKS
  // The two halves of core_clk are set in whole picoseconds so that the period is exact.
  initial begin
    core_clk = 1'b0;
    #0.001;                                  // after the settings are read
    forever begin
      #((period_ps / 2) * 0.001) core_clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001) core_clk = 1'b0;
    end
  end

  // ring_clk starts off the core grid, and 50 ns is no multiple of the core period, so the phase drifts.
  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // RANDOM NUMBERS
  // Own generators, so that a run repeats whatever the simulator seeds.
  logic [31:0] drive_rng;
  logic [31:0] seq_rng;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int drive_below(input int bound);
    drive_rng = next_random(drive_rng);
    return int'(drive_rng % 32'(bound));
  endfunction

  function automatic logic [31:0] drive_word();
    drive_rng = next_random(drive_rng);
    return drive_rng;
  endfunction

  function automatic int seq_below(input int bound);
    seq_rng = next_random(seq_rng);
    return int'(seq_rng % 32'(bound));
  endfunction

  // CYCLE COUNTS
  longint cycle;                 // core_clk rising edges since time 0
  longint edge_count;            // rising edges that sampled core_rst_n high since the last core reset
  logic   core_reset_q;          // core_rst_n was low at the last rising edge
  logic   core_live;             // the start-up resets have acted, so outputs are judged

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_reset_q <= !core_rst_n;
    if (core_rst_n) begin
      edge_count <= edge_count + 1;
    end else begin
      edge_count <= 0;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
    end
  end

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t ps)", message, test_name, cycle, $time);
    $finish;
  endtask

  // core-side state is changed by the test sequence only at rising edges, away from the drivers
  task automatic core_sync();
    @(posedge core_clk);
  endtask

  // TEST CASES
  logic [31:0]              ks_mem   [KS_MAX];
  logic [47:0]              smp_mem  [SMP_MAX];
  logic [63:0]              exp_mem  [EXP_MAX];
  logic [63:0]              meta_mem [MEAS_MAX + 1];
  logic [CONFIG_LENGTH-1:0] cfg_mem  [1];
  logic [CONFIG_LENGTH-1:0] case_cfg;
  string                    case_name;
  int                       meas_count;
  int                       meas_words  [MEAS_MAX];
  int                       meas_groups [MEAS_MAX];
  int                       meas_beats  [MEAS_MAX];
  int                       meas_lastg  [MEAS_MAX];
  int                       ks_base     [MEAS_MAX];
  int                       smp_base    [MEAS_MAX];
  int                       exp_base    [MEAS_MAX];
  string                    case_files [5];

  function automatic int cfg_segments(input logic [CONFIG_LENGTH-1:0] value);
    return int'(value[CFG_NSEG +: 3]) + 1;
  endfunction

  function automatic int cfg_subbursts(input logic [CONFIG_LENGTH-1:0] value);
    return cfg_segments(value) * (int'(value[CFG_NSB +: 5]) + 1);
  endfunction

  function automatic int cfg_period(input logic [CONFIG_LENGTH-1:0] value);
    return int'(value[CFG_SB_PERIOD +: 10]);
  endfunction

  function automatic int cfg_words(input logic [CONFIG_LENGTH-1:0] value);
    return int'(value[CFG_SB_WORDS +: 4]);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_cfg(input string name, output logic [CONFIG_LENGTH-1:0] value);
    string path;
    path = $sformatf("%s/%s/cfg.hex", cases_dir, name);
    if (!file_exists(path)) begin
      fail($sformatf("test case file %s is missing", path));
    end
    $readmemh(path, cfg_mem);
    value = cfg_mem[0];
  endtask

  task automatic load_case(input string name);
    string   folder;
    int      words;
    int      groups;
    int      beats;
    int      subbursts;
    int      lastg;
    int      total_words;
    int      total_groups;
    int      total_beats;
    folder = $sformatf("%s/%s", cases_dir, name);
    foreach (case_files[i]) begin
      if (!file_exists($sformatf("%s/%s", folder, case_files[i]))) begin
        fail($sformatf("test case file %s/%s is missing", folder, case_files[i]));
      end
    end
    read_case_cfg(name, case_cfg);
    $readmemh({folder, "/meta.hex"}, meta_mem);
    meas_count = int'(meta_mem[0]);
    if (meas_count < 1 || meas_count > MEAS_MAX) begin
      fail($sformatf("case %s holds %0d measurements", name, meas_count));
    end

    // derive the counts from the configuration and hold the case file to them
    subbursts = cfg_subbursts(case_cfg);
    words = subbursts * cfg_words(case_cfg);
    groups = subbursts * cfg_period(case_cfg);
    beats = case_cfg[CFG_READOUT] ? 1 + cfg_segments(case_cfg) * LANES / 2 + LANES / 2 : 1;
    lastg = (subbursts - 1) * cfg_period(case_cfg) + WDLY + 8 * cfg_words(case_cfg) - 1;
    total_words = 0;
    total_groups = 0;
    total_beats = 0;
    for (int m = 0; m < meas_count; m++) begin
      if (meta_mem[m + 1] != {16'(words), 16'(groups), 16'(beats), 16'(lastg)}) begin
        fail($sformatf("case %s measurement %0d: meta %h disagrees with its configuration", name, m, meta_mem[m + 1]));
      end
      meas_words[m] = words;
      meas_groups[m] = groups;
      meas_beats[m] = beats;
      meas_lastg[m] = lastg;
      ks_base[m] = total_words;
      smp_base[m] = total_groups;
      exp_base[m] = total_beats;
      total_words += words;
      total_groups += groups;
      total_beats += beats;
    end
    if (total_words > KS_MAX || total_groups > SMP_MAX || total_beats > EXP_MAX) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
    end
    $readmemh({folder, "/ks.hex"}, ks_mem, 0, total_words - 1);
    $readmemh({folder, "/smp.hex"}, smp_mem, 0, total_groups - 1);
    $readmemh({folder, "/exp.hex"}, exp_mem, 0, total_beats - 1);
    case_name = name;
    $display("case %s: %0d measurements, N %0d, P %0d, W %0d, G %0d, beats %0d",
             name, meas_count, subbursts, cfg_period(case_cfg), words, groups, beats);
  endtask

  // BUILT CASES
  // Zero keystream words give one +1 chip in every four, and with the NCO at phase 0 a path sample of I = 4
  // derotates to 8. The bench can then work out every tap's sum itself, for one path per measurement.
  localparam int PATH_LEVEL = 4;
  localparam int PATH_GAIN  = 8;

  function automatic int path_overlap(input int tap, input int path, input int window);
    int distance;
    distance = tap > path ? tap - path : path - tap;
    if (distance % 4 != 0 || distance / 4 >= window) begin
      return 0;
    end
    return window - distance / 4;
  endfunction

  function automatic logic [CONFIG_LENGTH-1:0] built_cfg(input int segments, input int per_segment, input int period,
                                                         input int words, input int threshold, input bit readout);
    logic [CONFIG_LENGTH-1:0] value;
    value = '0;
    value[CFG_NSEG +: 3] = 3'(segments - 1);
    value[CFG_NSB +: 5] = 5'(per_segment - 1);
    value[CFG_SB_PERIOD +: 10] = 10'(period);
    value[CFG_SB_WORDS +: 4] = 4'(words);
    value[CFG_FP_THRESH +: 28] = 28'(threshold);
    value[CFG_FP_SHIFT +: 3] = 3'd1;
    value[CFG_SPREAD_MAX +: 5] = 5'd31;
    value[CFG_EARLY +: 4] = 4'd8;
    value[CFG_EARLY_SHIFT +: 5] = 5'd31;
    value[CFG_READOUT] = readout;
    return value;
  endfunction

  // the decision of the check for equal sub-bursts with the given tap sums
  function automatic logic [63:0] built_result(input logic [CONFIG_LENGTH-1:0] value, input int sum [LANES]);
    int     subbursts;
    int     first;
    int     profile_first;
    int     early;
    int     guard;
    longint energy;
    longint energy_max;
    longint energy_first;
    longint early_max;
    longint threshold;
    subbursts = cfg_subbursts(value);
    early = int'(value[CFG_EARLY +: 4]);
    guard = int'(value[CFG_GUARD +: 3]);
    first = -1;
    energy_max = 0;
    for (int k = LANES - 1; k >= 0; k--) begin
      energy = longint'(sum[k]) * sum[k];
      if (energy >= longint'(value[CFG_FP_THRESH +: 28])) begin
        first = k;
      end
      if (subbursts * energy > energy_max) begin
        energy_max = subbursts * energy;
      end
    end
    if (first < 0) begin
      return {CODE_NO_PATH, 56'h0};
    end
    for (int k = LANES - 1; k >= 0; k--) begin
      energy = subbursts * longint'(sum[k]) * sum[k];
      if (energy >= (energy_max >> value[CFG_FP_SHIFT +: 3])) begin
        profile_first = k;
        energy_first = energy;
      end
    end
    if (profile_first < early) begin
      return {CODE_UNOBSERVABLE, 56'h0};
    end
    if ((first > profile_first ? first - profile_first : profile_first - first) > int'(value[CFG_SPREAD_MAX +: 5])) begin
      return {CODE_SPREAD, 56'h0};
    end
    threshold = (energy_first >> value[CFG_EARLY_SHIFT +: 5]) / subbursts;
    early_max = 0;
    for (int k = profile_first - early; k < profile_first - guard; k++) begin
      if (longint'(sum[k]) * sum[k] > early_max) begin
        early_max = longint'(sum[k]) * sum[k];
      end
    end
    if (early_max > threshold) begin
      return {CODE_EARLY_ENERGY, 56'h0};
    end
    return {CODE_ACCEPT, 56'(OFF + profile_first) - 56'(value[CFG_ANT_DELAY +: 16])};
  endfunction

  // one measurement for each path tap, played like a case read from files
  task automatic build_case(input string name, input logic [CONFIG_LENGTH-1:0] value, input int paths [$]);
    int          subbursts;
    int          period;
    int          window;
    int          place;
    int          sum [LANES];
    logic [31:0] profile [];
    subbursts = cfg_subbursts(value);
    period = cfg_period(value);
    window = 8 * cfg_words(value);
    case_cfg = value;
    case_name = name;
    meas_count = paths.size();
    profile = new[(cfg_segments(value) + 1) * LANES];
    for (int m = 0; m < meas_count; m++) begin
      meas_words[m] = subbursts * cfg_words(value);
      meas_groups[m] = subbursts * period;
      meas_beats[m] = value[CFG_READOUT] ? 1 + profile.size() / 2 : 1;
      meas_lastg[m] = (subbursts - 1) * period + WDLY + window - 1;
      ks_base[m] = m == 0 ? 0 : ks_base[m - 1] + meas_words[m - 1];
      smp_base[m] = m == 0 ? 0 : smp_base[m - 1] + meas_groups[m - 1];
      exp_base[m] = m == 0 ? 0 : exp_base[m - 1] + meas_beats[m - 1];
      for (int w = 0; w < meas_words[m]; w++) begin
        ks_mem[ks_base[m] + w] = '0;
      end

      // the path arrives OFF + tap samples into every sub-burst
      place = OFF + paths[m];
      for (int g = 0; g < meas_groups[m]; g++) begin
        smp_mem[smp_base[m] + g] = '0;
      end
      for (int j = 0; j < subbursts; j++) begin
        for (int w = 0; w < window; w++) begin
          smp_mem[smp_base[m] + j * period + place / 4 + w][12 * (place % 4) +: 6] = 6'(PATH_LEVEL);
        end
      end

      // result and profile: COH of every segment, then ENG
      for (int k = 0; k < LANES; k++) begin
        sum[k] = PATH_GAIN * path_overlap(k, paths[m], window);
        for (int s = 0; s < cfg_segments(value); s++) begin
          profile[s * LANES + k] = {16'h0, 16'(sum[k] * subbursts / cfg_segments(value))};
        end
        profile[cfg_segments(value) * LANES + k] = 32'(subbursts * sum[k] * sum[k]);
      end
      exp_mem[exp_base[m]] = built_result(value, sum);
      for (int b = 1; b < meas_beats[m]; b++) begin
        exp_mem[exp_base[m] + b] = {profile[2 * b - 1], profile[2 * b - 2]};
      end
    end
    $display("case %s built: %0d measurements, N %0d, P %0d, W %0d, beats %0d",
             name, meas_count, subbursts, period, meas_words[0], meas_beats[0]);
  endtask

  // MEASUREMENT PLAN
  int     plan_meas  [PLAN_MAX];     // case measurement of each entry
  int     plan_kind  [PLAN_MAX];
  int     plan_len;
  bit     word_taken [PLAN_MAX];
  longint word_cycle [PLAN_MAX];     // cycle whose closing edge took the entry's first word
  longint t0         [PLAN_MAX];
  longint first_group_cycle [PLAN_MAX];
  longint last_group_cycle  [PLAN_MAX];
  longint lastg_cycle       [PLAN_MAX];
  bit     lastg_seen [PLAN_MAX];
  longint latency    [PLAN_MAX];     // group LASTG at the pins to the result beat
  bit     entry_done [PLAN_MAX];
  longint end_cycle  [PLAN_MAX];     // cycle whose closing edge took the entry's last beat
  longint end_edge   [PLAN_MAX];     // ring_clk rising edges before that core edge
  bit     end_pending;
  int     end_entry;
  bit     groups_done [PLAN_MAX];    // the last group is on the pins, so the sampling phase is over
  logic [7:0] entry_code [PLAN_MAX];

  // keystream engine
  bit ks_active;
  int ks_entry;
  int ks_word;
  bit ks_offer;
  int ks_delay;
  int ks_pace;
  int ks_stall_entry;
  int ks_stall_word;
  int ks_stall_left;

  // sample driver
  int smp_state;
  int smp_entry;
  int smp_group;
  int smp_extra;
  int smp_lead;                      // cycles from an entry's first word to its first group, before smp_extra
  int smp_extra_min;
  int smp_extra_max;
  int gap_mode;
  int gap_left;
  bit gap_decided;
  int tail_groups;
  int tail_left;
  bit idle_groups;                   // offer ignored groups while waiting

  // result sink
  int         ready_mode;
  int         stretch_left;
  int         res_entry;
  int         res_beat;
  bit         beat_seen;
  logic [63:0] held_data;
  bit         held;

  // expectations on ks_ready
  bit ks_hold_low;                   // an entry's last word is taken, and its last beat or last group is not
  int hold_entry;
  bit expect_ks_low;
  bit expect_ks_high;

  // figures
  longint max_latency;
  int     max_fold;
  real    min_msps;
  int     latency_count;

  task automatic plan_clear();
    plan_len = 0;
    ks_entry = 0;
    ks_word = 0;
    ks_offer = 1'b0;
    ks_delay = 0;
    ks_stall_entry = -1;
    ks_stall_left = 0;
    smp_state = SMP_WAIT;
    smp_entry = 0;
    smp_group = 0;
    smp_extra = start_delay();
    gap_left = 0;
    gap_decided = 1'b0;
    tail_left = 0;
    res_entry = 0;
    res_beat = 0;
    beat_seen = 1'b0;
    ks_hold_low = 1'b0;
    hold_entry = 0;
  endtask

  task automatic plan_add(input int meas, input int kind);
    if (plan_len == PLAN_MAX) begin
      fail("measurement plan overflow");
    end
    word_taken[plan_len] = 1'b0;
    lastg_seen[plan_len] = 1'b0;
    entry_done[plan_len] = 1'b0;
    groups_done[plan_len] = 1'b0;
    plan_meas[plan_len] = meas;
    plan_kind[plan_len] = kind;
    plan_len = plan_len + 1;
  endtask

  task automatic plan_case(input int kind);
    for (int m = 0; m < meas_count; m++) begin
      plan_add(m, kind);
    end
  endtask

  task automatic set_pacing(input int pace, input int gaps, input int ready, input int extra);
    ks_pace = pace;
    gap_mode = gaps;
    ready_mode = ready;
    smp_extra_min = 0;
    smp_extra_max = extra;
  endtask

  function automatic int entry_timeout(input int entry);
    return 4 * meas_groups[plan_meas[entry]] + 20000;
  endfunction

  task automatic wait_entry(input int entry);
    longint limit;
    limit = cycle + entry_timeout(entry);
    while (!entry_done[entry]) begin
      core_sync();
      if (cycle > limit) begin
        fail($sformatf("no complete result for case %s measurement %0d: %0d of %0d words taken, %0d of %0d groups presented, %0d beats taken",
                       case_name, plan_meas[entry], entry == ks_entry ? ks_word : (entry < ks_entry ? meas_words[plan_meas[entry]] : 0),
                       meas_words[plan_meas[entry]], entry == smp_entry ? smp_group : (entry < smp_entry ? meas_groups[plan_meas[entry]] : 0),
                       meas_groups[plan_meas[entry]], entry == res_entry ? res_beat : 0));
      end
    end
  endtask

  // bounded waits outside the measurement plan
  task automatic wait_word_taken();
    longint limit;
    limit = cycle + 20000;
    while (!word_taken[0]) begin
      core_sync();
      if (cycle > limit) begin
        fail("time-out waiting for the first keystream word");
      end
    end
  endtask

  task automatic wait_result_valid();
    longint limit;
    limit = cycle + 20000;
    while (!res_valid) begin
      core_sync();
      if (cycle > limit) begin
        fail("time-out waiting for res_valid");
      end
    end
  endtask

  // every result taken and every group presented, since a result may leave before its sampling phase ends
  task automatic wait_plan();
    longint limit;
    for (int entry = 0; entry < plan_len; entry++) begin
      wait_entry(entry);
    end
    limit = cycle + 20000;
    while (smp_entry < plan_len) begin
      core_sync();
      if (cycle > limit) begin
        fail("time-out waiting for the last sample groups");
      end
    end
  endtask

  task automatic run_case(input string name);
    core_sync();
    plan_clear();
    plan_case(ENTRY_NORMAL);
    wait_plan();
    $display("case %s passed (%0d measurements)", name, meas_count);
  endtask

  // CORE-SIDE DRIVERS AND CHECKS
  // Inputs change at the falling edge and outputs are read there, so every value holds across the rising edge.
  // Skipped at time 0, where a random start can give the clocks a falling edge before any variable is set.
  always @(negedge core_clk) begin
    if ($realtime > 0.5) begin
      check_outputs();
      drive_keystream();
      drive_samples();
      drive_results();
      release_keystream();
    end
  end

  task automatic check_outputs();
    if (!core_rst_n && core_reset_q && core_live) begin
      if (ks_ready) begin
        fail("ks_ready high during core reset");
      end
      if (res_valid) begin
        fail("res_valid high during core reset");
      end
    end
    if (core_rst_n && core_live) begin
      if (held && !core_reset_q) begin
        if (!res_valid) begin
          fail("res_valid fell while a beat was held with res_ready low");
        end
        if (res_data != held_data) begin
          fail($sformatf("res_data changed from %h to %h while held", held_data, res_data));
        end
      end
      if (ks_hold_low && ks_ready) begin
        fail("ks_ready high between a measurement's last word and the end of its result or sampling phase");
      end
      if (expect_ks_low && ks_ready) begin
        fail("ks_ready high without a loaded valid configuration");
      end
      if (expect_ks_high) begin
        expect_ks_high = 1'b0;
        if (!ks_ready) begin
          fail("ks_ready low while idle with a valid configuration");
        end
      end
    end
  endtask

  // The stall of a lost measurement hides when its sampling ends, so there the last beat alone releases ks_ready.
  task automatic release_keystream();
    if (ks_hold_low && entry_done[hold_entry]
        && (groups_done[hold_entry] || plan_kind[hold_entry] == ENTRY_LOST)) begin
      ks_hold_low = 1'b0;
    end
  endtask

  task automatic drive_keystream();
    int meas;
    if (!ks_offer && ks_active && ks_entry < plan_len) begin
      if (ks_delay > 0) begin
        ks_delay = ks_delay - 1;
      end else if (ks_entry == ks_stall_entry && ks_word == ks_stall_word && ks_stall_left > 0) begin
        ks_stall_left = ks_stall_left - 1;
      end else begin
        ks_offer = 1'b1;
      end
    end
    meas = ks_entry < plan_len ? plan_meas[ks_entry] : 0;
    ks_valid = ks_offer;
    ks_data = ks_offer ? ks_mem[ks_base[meas] + ks_word] : drive_word();

    // taken at the coming edge
    if (ks_offer && ks_ready) begin
      if (ks_word == 0) begin
        word_taken[ks_entry] = 1'b1;
        word_cycle[ks_entry] = cycle;
      end
      ks_word = ks_word + 1;
      if (ks_word == meas_words[meas]) begin
        ks_hold_low = 1'b1;
        hold_entry = ks_entry;
        ks_entry = ks_entry + 1;
        ks_word = 0;
      end
      ks_offer = 1'b0;
      ks_delay = ks_pace == PACE_RANDOM ? drive_below(4) : 0;
    end
  endtask

  function automatic int gap_before(input int meas, input int group);
    int period;
    int place;
    int window;
    period = cfg_period(case_cfg);
    place = group % period;
    window = 8 * cfg_words(case_cfg);
    if (group == 0 || gap_mode == GAP_NONE) begin
      return 0;
    end
    if (gap_mode == GAP_LATE) begin
      return group == meas_lastg[meas] + 1 ? LATE_GAP : 0;
    end
    if (gap_mode == GAP_WINDOW) begin
      // single gaps give the pattern 1,1,0,1,1 and 1,0,1 at the pins
      if (place == WDLY || place == WDLY + 2 || place == WDLY + 4 || place == WDLY + window - 1) begin
        return 1;
      end
      if (place == WDLY + 7) begin
        return 3;
      end
      if (place == WDLY + window / 2) begin
        return 17;
      end
      if (place == WDLY + window) begin
        return 9;
      end
      if (group == meas_lastg[meas] + 1) begin
        return 5;
      end
      if (place > WDLY && place < WDLY + window + 8 && drive_below(5) == 0) begin
        return 1;
      end
      return 0;
    end
    if (group == meas_lastg[meas] + 1 && drive_below(2) == 0) begin
      return 200 + drive_below(400);
    end
    case (drive_below(100)) inside
      [0:7]:   return 1;
      [8:9]:   return 2 + drive_below(6);
      10:      return 10 + drive_below(40);
      default: return 0;
    endcase
  endfunction

  function automatic int start_delay();
    return smp_extra_min + (smp_extra_max > smp_extra_min ? drive_below(smp_extra_max - smp_extra_min + 1) : 0);
  endfunction

  task automatic next_sample_entry();
    smp_entry = smp_entry + 1;
    smp_group = 0;
    smp_state = SMP_WAIT;
    smp_extra = start_delay();
  endtask

  task automatic present_group();
    int meas;
    meas = plan_meas[smp_entry];
    if (!gap_decided) begin
      gap_left = gap_before(meas, smp_group);
      gap_decided = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      return;
    end
    smp_valid = 1'b1;
    smp_data = smp_mem[smp_base[meas] + smp_group];
    if (smp_group == 0) begin
      // captured at edge edge_count + 1, and T0 is that edge's number minus 2
      t0[smp_entry] = edge_count - 1;
      first_group_cycle[smp_entry] = cycle;
    end
    if (smp_group == meas_lastg[meas]) begin
      lastg_cycle[smp_entry] = cycle;
      lastg_seen[smp_entry] = 1'b1;
    end
    smp_group = smp_group + 1;
    gap_decided = 1'b0;
    if (smp_group == meas_groups[meas]) begin
      last_group_cycle[smp_entry] = cycle;
      groups_done[smp_entry] = 1'b1;
      if (plan_kind[smp_entry] == ENTRY_LOST) begin
        smp_state = SMP_UNTIL;
      end else if (tail_groups > 0) begin
        smp_state = SMP_TAIL;
        tail_left = tail_groups;
      end else begin
        next_sample_entry();
      end
    end
  endtask

  task automatic drive_samples();
    smp_valid = 1'b0;
    smp_data = {drive_word(), drive_word()};
    case (smp_state)
      SMP_WAIT: begin
        if (smp_entry < plan_len && word_taken[smp_entry] && cycle >= word_cycle[smp_entry] + smp_lead + smp_extra) begin
          smp_state = SMP_RUN;
          gap_decided = 1'b0;
          present_group();
        end else begin
          smp_valid = idle_groups;
        end
      end
      SMP_RUN: begin
        present_group();
      end
      SMP_TAIL: begin
        smp_valid = 1'b1;
        tail_left = tail_left - 1;
        if (tail_left == 0) begin
          next_sample_entry();
        end
      end
      SMP_UNTIL: begin
        if (res_valid) begin
          next_sample_entry();
        end else begin
          smp_valid = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_beat();
    int          meas;
    logic [63:0] expected;
    bit          timed;
    meas = plan_meas[res_entry];
    expected = exp_mem[exp_base[meas] + res_beat];
    timed = 1'b0;
    if (res_beat == 0) begin
      if (res_data[63:56] != CODE_ACCEPT && res_data[55:0] != 56'h0) begin
        fail($sformatf("reject %h carries nonzero lower bits %h", res_data[63:56], res_data[55:0]));
      end
      if (plan_kind[res_entry] == ENTRY_LOST) begin
        expected = {CODE_SAMPLE_LOST, 56'h0};
      end else if (expected[63:56] == CODE_ACCEPT) begin
        expected[55:0] = expected[55:0] + 56'(4 * t0[res_entry]);
      end
      entry_code[res_entry] = expected[63:56];
      if (lastg_seen[res_entry] && plan_kind[res_entry] == ENTRY_NORMAL) begin
        timed = 1'b1;
        latency[res_entry] = cycle - lastg_cycle[res_entry];
        if (latency[res_entry] > max_latency) begin
          max_latency = latency[res_entry];
        end
        latency_count = latency_count + 1;
      end
    end else if (plan_kind[res_entry] == ENTRY_LOST) begin
      return;
    end
    if (res_data != expected) begin
      fail($sformatf("case %s measurement %0d beat %0d: res_data %h, expected %h (T0 %0d)",
                     case_name, meas, res_beat, res_data, expected, t0[res_entry]));
    end
    if (timed && latency[res_entry] > LATENCY_MAX) begin
      $display("FIGURE result_latency_cycles %0d", latency[res_entry]);
      fail($sformatf("case %s measurement %0d: result latency %0d cycles, over %0d", case_name, meas,
                     latency[res_entry], LATENCY_MAX));
    end
  endtask

  task automatic drive_results();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = drive_below(2) == 0;
      READY_STRETCH: begin
        if (stretch_left > 0) begin
          stretch_left = stretch_left - 1;
          ready = 1'b0;
        end else if (drive_below(48) == 0) begin
          stretch_left = 40 + drive_below(360);
          ready = 1'b0;
        end else begin
          ready = drive_below(4) != 0;
        end
      end
      default: ready = 1'b0;
    endcase

    // no beat is taken while ignored groups follow the measurement
    if (smp_state == SMP_TAIL && smp_entry == res_entry) begin
      ready = 1'b0;
    end
    res_ready = ready;
    held = 1'b0;
    if (res_valid && core_rst_n && core_live) begin
      if (res_entry >= plan_len) begin
        fail($sformatf("unexpected result beat %h", res_data));
      end
      if (!beat_seen) begin
        check_beat();
        beat_seen = 1'b1;
      end
      held = !ready;
      held_data = res_data;
      if (ready) begin
        res_beat = res_beat + 1;
        beat_seen = 1'b0;
        if (res_beat == meas_beats[plan_meas[res_entry]]) begin
          entry_done[res_entry] = 1'b1;
          end_pending = 1'b1;
          end_entry = res_entry;
          res_entry = res_entry + 1;
          res_beat = 0;
        end
      end
    end
  endtask

  // CONFIGURATION RING
  // The bench keeps its own copy of the shift register and compares ring_so with every bit that it knows.
  logic [RING_LENGTH-1:0]   ring_model;
  logic [RING_LENGTH-1:0]   ring_known;
  logic [CONFIG_LENGTH-1:0] update_model;
  logic                     update_known;
  logic                     ring_live;
  logic                     refuse_expected;
  logic                     si_q;
  logic                     shift_q;
  logic                     capture_q;
  logic                     update_q;
  logic                     refuse_q;
  bit                       ring_reading;               // a read-out is checked as a whole by its caller
  longint                   ring_edge;                  // ring_clk rising edges since time 0
  longint                   capture_edge;               // the edge at which the last capture acted
  longint                   capture_cycle;              // core cycle in which its ring_capture was driven

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
  end

  // ring edge count at the core edge that takes a measurement's last beat
  always @(posedge core_clk) begin
    if (end_pending) begin
      end_edge[end_entry] = ring_edge;
      end_cycle[end_entry] = cycle;
      end_pending = 1'b0;
    end
  end

  // The ring's logic leaves reset at the second edge after the pin rises.
  logic [1:0] ring_release;
  logic       ring_model_rst_n;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_release <= '0;
    end else begin
      ring_release <= {ring_release[0], 1'b1};
    end
  end

  assign ring_model_rst_n = ring_release[1];

  always @(posedge ring_clk or negedge ring_model_rst_n) begin
    if (!ring_model_rst_n) begin
      ring_model <= '0;
      ring_known <= '1;
      si_q <= 1'b0;
      shift_q <= 1'b0;
      capture_q <= 1'b0;
      update_q <= 1'b0;
      refuse_q <= 1'b0;
    end else begin
      if (capture_q) begin
        ring_model <= {{STATUS_LENGTH{1'b0}}, update_model};
        ring_known <= {{STATUS_LENGTH{1'b0}}, {CONFIG_LENGTH{update_known}}};
      end else if (shift_q) begin
        ring_model <= {si_q, ring_model[RING_LENGTH-1:1]};
        ring_known <= {1'b1, ring_known[RING_LENGTH-1:1]};
      end
      if (update_q && !refuse_q) begin
        update_model <= ring_model[CONFIG_LENGTH-1:0];
        update_known <= &ring_known[CONFIG_LENGTH-1:0];
      end
      si_q <= ring_si;
      shift_q <= ring_shift;
      capture_q <= ring_capture;
      update_q <= ring_update;
      refuse_q <= refuse_expected;
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > 0.5 && ring_live && !ring_reading && ring_known[0] && ring_so !== ring_model[0]) begin
      fail($sformatf("ring_so %b, expected %b", ring_so, ring_model[0]));
    end
  end

  task automatic ring_cycle(input logic si, input logic shift, input logic capture, input logic update);
    @(negedge ring_clk);
    ring_si = si;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    refuse_expected = 1'b0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic ring_write(input logic [CONFIG_LENGTH-1:0] value);
    logic [RING_LENGTH-1:0] bits;
    bits = {STATUS_LENGTH'(seq_below(1 << STATUS_LENGTH)), value};
    for (int i = 0; i < RING_LENGTH; i++) begin
      ring_cycle(bits[i], 1'b1, 1'b0, 1'b0);
    end
    ring_idle(1);
  endtask

  task automatic ring_update_pulse(input logic refuse);
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1);
    refuse_expected = refuse;
    ring_idle(1);
  endtask

  // capture, optionally with an update in the same cycle, and shift the whole ring out
  task automatic ring_read(output logic [RING_LENGTH-1:0] value, input logic with_update, input logic refuse = 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b1, with_update);
    refuse_expected = refuse;
    capture_edge = ring_edge + 2;
    capture_cycle = cycle;
    ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
    ring_reading = 1'b1;
    for (int i = 0; i < RING_LENGTH; i++) begin
      @(negedge ring_clk);
      value[i] = ring_so;
      if (i == RING_LENGTH - 2) begin
        ring_shift = 1'b0;
      end
    end
    ring_reading = 1'b0;
  endtask

  function automatic logic [7:0] status_code(input logic [RING_LENGTH-1:0] value);
    return value[LAST_STATUS_BIT +: 8];
  endfunction

  function automatic int status_fold(input logic [RING_LENGTH-1:0] value);
    return int'(value[FOLD_MAX_BIT +: 7]);
  endfunction

  // expected flag values, or -1 where the bench does not judge the flag
  task automatic check_status(input logic [RING_LENGTH-1:0] value, input int refused, input int pending,
                              input int config_ok, input int busy, input string where);
    int expected [4];
    int position [4];
    string name [4];
    expected = '{refused, pending, config_ok, busy};
    position = '{REFUSED_BIT, PENDING_BIT, CFG_OK_BIT, BUSY_BIT};
    name = '{"refused", "pending", "cfg_ok", "busy"};
    for (int i = 0; i < 4; i++) begin
      if (expected[i] >= 0 && value[position[i]] != expected[i][0]) begin
        fail($sformatf("%s: ring status %s is %b", where, name[i], value[position[i]]));
      end
    end
    if (update_known && value[CONFIG_LENGTH-1:0] != update_model) begin
      fail($sformatf("%s: update register reads %h, expected %h", where, value[CONFIG_LENGTH-1:0], update_model));
    end
  endtask

  // wait until the handshake is over, and return the status read then
  task automatic ring_settle(output logic [RING_LENGTH-1:0] value);
    ring_idle(12);
    for (int tries = 0; tries < 12; tries++) begin
      ring_read(value, 1'b0);
      if (!value[PENDING_BIT]) begin
        return;
      end
      ring_idle(4);
    end
    fail("the update handshake never completed");
  endtask

  task automatic load_config(input logic [CONFIG_LENGTH-1:0] value, input bit valid);
    logic [RING_LENGTH-1:0] status;
    ring_write(value);
    core_sync();
    expect_ks_low = 1'b0;
    ring_update_pulse(1'b0);
    ring_settle(status);
    check_status(status, 0, 0, valid, -1, "configuration load");
    core_sync();
    if (valid) begin
      expect_ks_high = plan_len == 0 || res_entry == plan_len;
    end else begin
      expect_ks_low = 1'b1;
    end
  endtask

  // status pair of a measurement, with a plausible fold time
  task automatic check_pair(input logic [RING_LENGTH-1:0] value, input logic [7:0] code, input int busy,
                            input string where);
    int fold;
    check_status(value, -1, 0, 1, busy, where);
    if (status_code(value) != code) begin
      fail($sformatf("%s: last_status %h, expected %h", where, status_code(value), code));
    end
    fold = status_fold(value);
    if (fold < FOLD_MIN) begin
      fail($sformatf("%s: fold_max %0d is shorter than the drain of %0d lanes", where, fold, LANES));
    end
    if (fold > max_fold) begin
      max_fold = fold;
    end
  endtask

  task automatic check_idle_status(input logic [RING_LENGTH-1:0] value, input logic [7:0] code, input string where);
    check_pair(value, code, 0, where);
  endtask

  // A capture that acts at the given ring edge after the core edge of an entry's last beat, or later, must
  // read that entry's pair until the next entry's last beat.
  task automatic read_after_end(input int entry, input int edges, output logic [RING_LENGTH-1:0] value);
    wait (ring_edge >= end_edge[entry] + edges - 2);
    ring_read(value, 1'b0);
    if (capture_edge != end_edge[entry] + edges) begin
      fail($sformatf("capture at ring edge %0d after the last beat, planned at %0d", capture_edge - end_edge[entry], edges));
    end
  endtask

  task automatic check_next_running(input int entry, input string where);
    if (entry + 1 < plan_len && !(word_taken[entry + 1] && word_cycle[entry + 1] < capture_cycle)) begin
      fail($sformatf("%s: the next measurement had not started at the capture", where));
    end
    if (entry + 1 < plan_len && entry_done[entry + 1] && end_edge[entry + 1] < capture_edge) begin
      fail($sformatf("%s: the next measurement ended before the capture", where));
    end
  endtask

  task automatic read_idle_status(input logic [7:0] code, input string where);
    logic [RING_LENGTH-1:0] status;
    ring_idle(8);
    ring_read(status, 1'b0);
    check_idle_status(status, code, where);
  endtask

  // RESETS
  task automatic abort_plan();
    plan_clear();
    idle_groups = 1'b0;
    ks_active = 1'b0;
  endtask

  // asserted between edges, released a quarter period after a rising edge
  task automatic core_reset_pulse(input int cycles);
    core_sync();
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    abort_plan();
    repeat (cycles) begin
      core_sync();
    end
    #(core_period * 0.25);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles, input logic update_after);
    @(negedge ring_clk);
    #7.0;
    ring_rst_n = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    repeat (cycles) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;

    // The reset synchronizer releases the ring at the second edge after the pin, so the third edge is the
    // first one at which the ring samples its pins.
    ring_idle(1);
    ring_cycle(1'b0, 1'b0, 1'b0, update_after);
    ring_idle(1);
  endtask

  // Both resets are asserted twice. From a random start a synchronizer output may already be low, so the first
  // assertion gives the flops no reset edge. The second one, after a release, does.
  task automatic start_up();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      #1.0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_live = pass == 1;
      ring_live = pass == 1;
      repeat (3) begin
        @(negedge ring_clk);
      end
      ring_rst_n = 1'b1;
      repeat (4) begin
        core_sync();
      end
      #(core_period * 0.25);
      core_rst_n = 1'b1;
      if (pass == 0) begin
        ring_idle(4);
        core_sync();
      end
    end
    ring_idle(2);
  endtask

  // PRINTED FIGURES
  task automatic print_figures(input bit with_rate);
    if (with_rate) begin
      $display("FIGURE msps %0.2f", min_msps);
    end
    if (max_fold > 0) begin
      $display("FIGURE fold_cycles %0d", max_fold);
    end
    if (latency_count > 0) begin
      $display("FIGURE result_latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // TESTS
  task automatic test_workload();
    logic [RING_LENGTH-1:0] status;
    real                  rate;
    load_case("workload");
    load_config(case_cfg, 1'b1);
    core_sync();
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 12);
    smp_extra_min = 12;                        // lets the FIFO fill before the first group
    plan_clear();
    plan_case(ENTRY_NORMAL);
    for (int entry = 0; entry < plan_len; entry++) begin
      wait_entry(entry);
      core_sync();

      // status pair at the sixth ring edge after the last beat, while the next measurement runs
      read_after_end(entry, PAIR_EDGES, status);
      check_pair(status, entry_code[entry], -1, $sformatf("workload measurement %0d", entry));
      check_next_running(entry, $sformatf("workload measurement %0d", entry));
      rate = 4.0 * meas_groups[plan_meas[entry]] * 1000.0
             / (real'(last_group_cycle[entry] - first_group_cycle[entry] + 1) * core_period);
      if (entry == 0 || rate < min_msps) begin
        min_msps = rate;
      end
      $display("workload measurement %0d: code %h, %0.1f MS/s, fold_max %0d", entry, entry_code[entry], rate,
               status_fold(status));
    end
    print_figures(1'b1);
  endtask

  task automatic run_cases(input string names [$], input bit read_status);
    foreach (names[i]) begin
      load_case(names[i]);
      load_config(case_cfg, 1'b1);
      run_case(names[i]);
      if (read_status) begin
        read_idle_status(entry_code[plan_len - 1], names[i]);
      end
    end
  endtask

  task automatic test_random();
    string names [$];
    names = '{"random0", "random1", "random2", "random3"};
    set_pacing(PACE_RANDOM, GAP_RANDOM, READY_STRETCH, 40);
    run_cases(names, 1'b1);
    print_figures(1'b0);
  endtask

  // threshold goes first, so that the first ET division after reset decides an EARLY_ENERGY reject
  task automatic test_rejects();
    string names [$];
    names.push_back("threshold");
    names.push_back("rejects");
    names.push_back("edges");
    names.push_back("order");
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 20);
    run_cases(names, 1'b1);

    // back to back, with the first measurement's samples still in the delay line
    names = '{"stale"};
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 0);
    run_cases(names, 1'b1);
    print_figures(1'b0);
  endtask

  // Valid gaps inside the windows, one measurement at a time. Each is offered exactly its own words, so no later
  // word keeps the FIFO filled, and ignored groups follow its last group.
  task automatic test_gaps();
    string names [2];
    names = '{"smoke", "stale"};
    set_pacing(PACE_RANDOM, GAP_WINDOW, READY_RANDOM, 10);
    tail_groups = 40;
    foreach (names[i]) begin
      load_case(names[i]);
      load_config(case_cfg, 1'b1);
      for (int m = 0; m < meas_count; m++) begin
        core_sync();
        plan_clear();
        plan_add(m, ENTRY_NORMAL);
        wait_plan();
        read_idle_status(entry_code[0], $sformatf("%s measurement %0d with gaps", names[i], m));
      end
      $display("case %s passed with valid gaps", names[i]);
    end
    tail_groups = 0;

    // valid low for LATE_GAP cycles right after group LASTG, then the rest of the final period
    build_case("late_gap", late_cfg(), '{11});
    load_config(case_cfg, 1'b1);
    set_pacing(PACE_FULL, GAP_LATE, READY_ALWAYS, 10);
    core_sync();
    plan_clear();
    plan_add(0, ENTRY_NORMAL);
    wait_plan();
    read_idle_status(entry_code[0], "late gap");
    $display("gap of %0d cycles after group LASTG: result latency %0d cycles", LATE_GAP, latency[0]);
    print_figures(1'b0);
  endtask

  // 2 segments of 3 sub-bursts, P 155, L 16, read-out, and one path at tap 11 that is accepted
  function automatic logic [CONFIG_LENGTH-1:0] late_cfg();
    logic [CONFIG_LENGTH-1:0] value;
    value = built_cfg(2, 3, 155, 2, 16384, 1'b1);
    value[CFG_FP_SHIFT +: 3] = 3'd0;
    value[CFG_EARLY +: 4] = 4'd4;
    value[CFG_EARLY_SHIFT +: 5] = 5'd0;
    return value;
  endfunction

  task automatic check_pair_fold(input logic [RING_LENGTH-1:0] value, input logic [7:0] code, input int busy,
                                 input string where);
    check_pair(value, code, busy, where);
    if (status_fold(value) != FOLD_CYCLES) begin
      fail($sformatf("%s: fold_max %0d, expected %0d", where, status_fold(value), FOLD_CYCLES));
    end
  endtask

  // A leaves NO_PATH while the block is idle. B to E follow one another with the keystream offered throughout,
  // and each one's result is held until two captures have been made while it runs.
  task automatic test_status_pair();
    logic [RING_LENGTH-1:0] status;
    logic [7:0]           code_before;
    string                names [4];
    string                where;
    names = '{"B", "C", "D", "E"};

    // A: no sub-burst reaches fp_thresh
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 0);
    build_case("pair_a", built_cfg(1, 2, 137, 1, (1 << 28) - 1, 1'b0), '{3});
    load_config(case_cfg, 1'b1);
    run_case("pair_a");
    ring_idle(8);
    ring_read(status, 1'b0);
    check_pair_fold(status, CODE_NO_PATH, 0, "A");
    code_before = CODE_NO_PATH;

    // B, C and E are UNOBSERVABLE, D is EARLY_ENERGY
    build_case("pair_b_to_e", built_cfg(1, 2, 137, 1, 0, 1'b1), '{3, 3, 19, 3});
    load_config(case_cfg, 1'b1);
    smp_lead = 1;
    core_sync();
    plan_clear();
    ready_mode = READY_HOLD;
    plan_case(ENTRY_NORMAL);
    for (int entry = 0; entry < plan_len; entry++) begin
      where = $sformatf("capture during %s", names[entry]);
      if (entry == 0) begin
        wait_word_taken();
        ring_read(status, 1'b0);
      end else begin
        read_after_end(entry - 1, PAIR_EDGES, status);
        where = $sformatf("%s at ring edge %0d after the last beat of %s", where, PAIR_EDGES, names[entry - 1]);
        check_next_running(entry - 1, where);
      end
      check_pair_fold(status, code_before, -1, where);
      $display("%s: last_status %h fold_max %0d", where, status_code(status), status_fold(status));

      // again with the result held
      wait_result_valid();
      ring_read(status, 1'b0);
      check_pair_fold(status, code_before, 1, $sformatf("capture during %s with its result held", names[entry]));
      ready_mode = READY_ALWAYS;
      wait_entry(entry);
      ready_mode = READY_HOLD;
      core_sync();
      if (entry > 0) begin
        $display("%s started %0d cycles after the last beat of %s", names[entry],
                 first_group_cycle[entry] - end_cycle[entry - 1], names[entry - 1]);
      end
      code_before = entry_code[entry];
    end

    // after E, with the block idle
    ready_mode = READY_ALWAYS;
    read_after_end(plan_len - 1, PAIR_EDGES, status);
    check_pair_fold(status, code_before, -1, $sformatf("capture at ring edge %0d after the last beat of E", PAIR_EDGES));
    read_idle_status(code_before, "idle after E");
    smp_lead = 5;
    $display("status pair read at ring edge %0d after every last beat", PAIR_EDGES);
    print_figures(1'b0);
  endtask

  task automatic test_lost();
    logic [RING_LENGTH-1:0] status;
    int                   words;
    load_case("smoke");
    load_config(case_cfg, 1'b1);
    words = cfg_words(case_cfg);

    // groups while idle with an empty FIFO start nothing
    core_sync();
    idle_groups = 1'b1;
    repeat (300) begin
      core_sync();
    end
    idle_groups = 1'b0;
    ring_read(status, 1'b0);
    check_status(status, 0, 0, 1, 0, "groups while idle");
    expect_ks_high = 1'b1;
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 0);
    run_case("smoke after ignored groups");

    // the keystream stops inside the first window, then between sub-bursts
    for (int variant = 0; variant < 2; variant++) begin
      core_sync();
      plan_clear();
      plan_add(0, ENTRY_LOST);
      ks_stall_entry = 0;
      ks_stall_word = variant == 0 ? 1 : words;
      ks_stall_left = 150;
      wait_plan();
      read_idle_status(CODE_SAMPLE_LOST, $sformatf("keystream stall %0d", variant));
      $display("keystream stall %0d gave SAMPLE_LOST", variant);
      run_case("smoke after a lost measurement");
    end
  endtask

  // read-out under back-pressure, each case run twice so that the next words wait on the read-out
  task automatic test_readout();
    string names [2];
    names = '{"readout", "saturation"};
    set_pacing(PACE_RANDOM, GAP_RANDOM, READY_STRETCH, 20);
    tail_groups = 60;
    foreach (names[i]) begin
      load_case(names[i]);
      load_config(case_cfg, 1'b1);
      core_sync();
      plan_clear();
      plan_case(ENTRY_NORMAL);
      plan_case(ENTRY_NORMAL);
      wait_plan();
      read_idle_status(entry_code[plan_len - 1], names[i]);
      $display("case %s passed twice under back-pressure", names[i]);
    end
    tail_groups = 0;
    print_figures(1'b0);
  endtask

  // configuration variants around the validity bounds
  function automatic logic [CONFIG_LENGTH-1:0] variant_cfg(input logic [CONFIG_LENGTH-1:0] base, input int words,
                                                           input int period, input int early, input int guard);
    logic [CONFIG_LENGTH-1:0] value;
    value = base;
    value[CFG_SB_WORDS +: 4] = 4'(words);
    value[CFG_SB_PERIOD +: 10] = 10'(period);
    value[CFG_EARLY +: 4] = 4'(early);
    value[CFG_GUARD +: 3] = 3'(guard);
    return value;
  endfunction

  task automatic test_ring();
    logic [RING_LENGTH-1:0] status;
    logic [CONFIG_LENGTH-1:0]  smoke_cfg;
    logic [CONFIG_LENGTH-1:0]  next_cfg;
    logic [7:0]           code_before;
    int                   fold_before;
    int                   variants [10][5];

    // nothing loaded yet
    ring_read(status, 1'b0);
    check_status(status, 0, 0, 0, 0, "after reset");
    repeat (50) begin
      core_sync();
    end

    // written and read back
    read_case_cfg("smoke", smoke_cfg);
    load_config(smoke_cfg, 1'b1);

    // capture and update in one cycle: the capture reads the old update register
    load_case("readout");
    ring_write(case_cfg);
    ring_read(status, 1'b1);
    if (status[CONFIG_LENGTH-1:0] != smoke_cfg) begin
      fail($sformatf("capture with update read %h, expected the old %h", status[CONFIG_LENGTH-1:0], smoke_cfg));
    end
    ring_settle(status);
    check_status(status, 0, 0, 1, 0, "after capture with update");
    set_pacing(PACE_RANDOM, GAP_NONE, READY_ALWAYS, 8);
    run_case("readout");
    ring_idle(8);
    ring_read(status, 1'b0);
    check_idle_status(status, entry_code[plan_len - 1], "readout");
    code_before = status_code(status);
    fold_before = status_fold(status);

    // an update during a measurement pends until its last beat, and a second one is refused
    load_case("smoke");
    load_config(smoke_cfg, 1'b1);
    read_case_cfg("order", next_cfg);
    ring_write(next_cfg);
    core_sync();
    plan_clear();
    ready_mode = READY_HOLD;
    plan_add(0, ENTRY_NORMAL);
    wait_word_taken();
    ring_update_pulse(1'b0);
    ring_idle(2);
    ring_read(status, 1'b0);
    check_status(status, 0, 1, 1, 1, "update during a measurement");
    if (status_code(status) != code_before || status_fold(status) != fold_before) begin
      fail($sformatf("status during a measurement reads code %h fold %0d, expected the last measurement's %h %0d",
                     status_code(status), status_fold(status), code_before, fold_before));
    end
    ring_write(variant_cfg(smoke_cfg, 0, 137, 4, 1));
    ring_update_pulse(1'b1);
    ring_read(status, 1'b0);
    check_status(status, 1, 1, 1, 1, "second update while pending");
    ring_read(status, 1'b0);
    check_status(status, 0, 1, 1, 1, "capture after the refused bit was read");

    // a refusal in the cycle of a capture is read by the next capture
    ring_write(variant_cfg(smoke_cfg, 4, 300, 5, 2));
    ring_read(status, 1'b1, 1'b1);
    check_status(status, 0, 1, 1, 1, "capture with a refused update");
    ring_read(status, 1'b0);
    check_status(status, 1, 1, 1, 1, "capture after a refusal in a capture cycle");

    // the next case's words wait for the load that follows the last beat
    core_sync();
    ready_mode = READY_ALWAYS;
    wait_plan();
    load_case("order");
    core_sync();
    plan_clear();
    plan_case(ENTRY_NORMAL);
    wait_plan();
    ring_idle(8);
    ring_read(status, 1'b0);
    check_idle_status(status, entry_code[plan_len - 1], "case loaded after a pending update");
    $display("pending update served after the measurement");

    // validity rules at their boundaries: {sb_words, sb_period, early, guard, valid}
    // EDGE_WORDS is the fewest words whose drain bound lies above the minimum period, EDGE_PERIOD that bound.
    variants = '{'{0, 200, 4, 1, 0},
              '{EDGE_WORDS, EDGE_PERIOD, 4, 1, 1},
              '{EDGE_WORDS, EDGE_PERIOD - 1, 4, 1, 0},
              '{1, 136, 4, 1, 0},
              '{8, 137, 4, 1, 1},
              '{4, 200, 0, 0, 0},
              '{4, 200, 9, 0, 0},
              '{4, 200, 8, 7, 1},
              '{4, 200, 3, 3, 0},
              '{15, 1023, 1, 0, 1}};
    foreach (variants[i]) begin
      load_config(variant_cfg(smoke_cfg, variants[i][0], variants[i][1], variants[i][2], variants[i][3]), variants[i][4][0]);
      repeat (40) begin
        core_sync();
      end
    end
    load_case("smoke");
    load_config(smoke_cfg, 1'b1);
    run_case("smoke after the validity checks");
  endtask

  task automatic test_core_reset();
    logic [RING_LENGTH-1:0] status;
    logic [CONFIG_LENGTH-1:0]  order_cfg;
    logic [7:0]           code_before;
    int                   fold_before;
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 4);
    load_case("smoke");
    load_config(case_cfg, 1'b1);
    run_case("smoke");

    // mid-measurement: no result, ks_ready low until the next update, a word offered at once is not taken
    core_sync();
    plan_clear();
    plan_add(0, ENTRY_NORMAL);
    wait_word_taken();
    repeat (meas_groups[0] / 2) begin
      core_sync();
    end
    core_reset_pulse(3);
    expect_ks_low = 1'b1;
    ks_active = 1'b1;
    plan_add(0, ENTRY_NORMAL);
    idle_groups = 1'b1;
    repeat (600) begin
      core_sync();
    end
    idle_groups = 1'b0;
    ring_read(status, 1'b0);
    check_status(status, 0, 0, 0, 0, "after a core reset");
    if (word_taken[0]) begin
      fail("a keystream word was taken after the core reset");
    end
    load_config(case_cfg, 1'b1);
    wait_plan();
    $display("measurement after a core reset and reload passed");

    // a request pending at the reset is served after it
    read_case_cfg("order", order_cfg);
    ring_write(order_cfg);
    core_sync();
    plan_clear();
    ready_mode = READY_HOLD;
    plan_add(0, ENTRY_NORMAL);
    wait_word_taken();
    ring_update_pulse(1'b0);
    ring_idle(2);
    ring_read(status, 1'b0);
    check_status(status, 0, 1, 1, 1, "update pending before a core reset");
    core_reset_pulse(2);
    ready_mode = READY_ALWAYS;
    ring_settle(status);
    check_status(status, 0, 0, 1, 0, "pending update after a core reset");
    load_case("order");
    ks_active = 1'b1;
    run_case("order after a core reset");

    // a held result beat is dropped by the reset
    core_sync();
    plan_clear();
    ready_mode = READY_HOLD;
    plan_add(0, ENTRY_NORMAL);
    wait_result_valid();
    repeat (20) begin
      core_sync();
    end
    core_reset_pulse(4);
    expect_ks_low = 1'b1;
    ready_mode = READY_ALWAYS;
    repeat (200) begin
      core_sync();
    end
    ks_active = 1'b1;
    load_config(case_cfg, 1'b1);
    run_case("order after a reset with a held result");

    // status pair across a reset: a reject leaves a nonzero code and fold time
    load_case("rejects");
    load_config(case_cfg, 1'b1);
    core_sync();
    plan_clear();
    plan_add(1, ENTRY_NORMAL);
    wait_plan();
    ring_idle(8);
    ring_read(status, 1'b0);
    check_idle_status(status, entry_code[0], "reject before a core reset");
    code_before = status_code(status);
    fold_before = status_fold(status);
    if (code_before == CODE_ACCEPT) begin
      fail("the measurement before the core reset left last_status at ACCEPT");
    end

    // reset in mid-measurement, held over a whole ring read
    core_sync();
    plan_clear();
    plan_add(2, ENTRY_NORMAL);
    wait_word_taken();
    repeat (meas_groups[2] / 2) begin
      core_sync();
    end
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    abort_plan();
    expect_ks_low = 1'b1;

    // What a capture in the reset reads is not defined, because the pair clears asynchronously while the ring
    // may be copying it. Its flags and update register are checked, and the pair is only printed.
    ring_read(status, 1'b0);
    check_status(status, 0, 0, -1, -1, "capture in a core reset");
    $display("capture in a core reset: last_status %h fold_max %0d (before the reset %h %0d, not judged)",
             status_code(status), status_fold(status), code_before, fold_before);

    // Release between the edge that samples ring_capture and the capture edge, so the capture is the first
    // ring edge after the release. It must read the cleared pair.
    fork
      ring_read(status, 1'b0);
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        core_sync();
        #(core_period * 0.25);
        core_rst_n = 1'b1;
      end
    join
    check_status(status, 0, 0, 0, 0, "capture at the first ring edge after a core reset");
    if (status_code(status) != CODE_ACCEPT || status_fold(status) != 0) begin
      fail($sformatf("capture at the first ring edge after a core reset: last_status %h fold_max %0d, expected 0",
                     status_code(status), status_fold(status)));
    end
    $display("capture at the first ring edge after a core reset: last_status %h fold_max %0d",
             status_code(status), status_fold(status));

    // the next measurement sets the pair again
    ks_active = 1'b1;
    load_config(case_cfg, 1'b1);
    core_sync();
    plan_clear();
    plan_add(1, ENTRY_NORMAL);
    wait_plan();
    read_idle_status(code_before, "reject after a core reset");
    $display("status pair cleared by a core reset and set again by the next measurement");
  endtask

  task automatic test_ring_reset();
    logic [RING_LENGTH-1:0] status;
    logic [CONFIG_LENGTH-1:0]  smoke_cfg;
    logic [CONFIG_LENGTH-1:0]  invalid_cfg;
    logic [CONFIG_LENGTH-1:0]  order_cfg;
    int                   delays [3];
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 4);
    load_case("smoke");
    smoke_cfg = case_cfg;
    load_config(smoke_cfg, 1'b1);
    run_case("smoke");

    // mid-measurement, with a pending and a refused update: the request is withdrawn and the shadow kept
    invalid_cfg = variant_cfg(smoke_cfg, 0, 200, 4, 1);
    ring_write(invalid_cfg);
    core_sync();
    plan_clear();
    ready_mode = READY_HOLD;
    plan_add(0, ENTRY_NORMAL);
    wait_word_taken();
    ring_update_pulse(1'b0);
    ring_write(smoke_cfg);
    ring_update_pulse(1'b1);
    ring_read(status, 1'b0);
    check_status(status, 1, 1, 1, 1, "refused update before a ring reset");
    repeat (40) begin
      ring_cycle(seq_below(2) == 1, 1'b1, 1'b0, 1'b0);
    end
    ring_reset_pulse(3, 1'b0);
    ring_idle(4);
    ring_read(status, 1'b0);
    check_status(status, 0, 0, 1, 1, "after a ring reset in mid-measurement");

    // the ring has not seen the core idle since its reset
    if (status_code(status) != 8'h00 || status_fold(status) != 0) begin
      fail($sformatf("after a ring reset in mid-measurement: last_status %h and fold_max %0d, expected 0",
                     status_code(status), status_fold(status)));
    end
    core_sync();
    ready_mode = READY_ALWAYS;
    wait_plan();
    read_idle_status(entry_code[0], "measurement across a ring reset");
    run_case("smoke with the shadow kept across a ring reset");

    // an update sampled at the first edge after the release of the ring's logic is served, with no handshake and in mid-handshake
    read_case_cfg("order", order_cfg);
    delays = '{-1, 0, 2};
    foreach (delays[i]) begin
      ring_write(order_cfg);
      core_sync();
      expect_ks_low = 1'b0;
      if (delays[i] >= 0) begin
        ring_update_pulse(1'b0);
        ring_idle(delays[i]);
      end
      ring_reset_pulse(2, 1'b1);
      ring_settle(status);
      check_status(status, 0, 0, 0, 0, $sformatf("update at the first edge that samples the ring pins after a ring reset (handshake delay %0d)", delays[i]));
      $display("update at once after a ring reset (handshake delay %0d): update register %h, cfg_ok %b",
               delays[i], status[CONFIG_LENGTH-1:0], status[CFG_OK_BIT]);
      core_sync();
      expect_ks_low = 1'b1;
      repeat (40) begin
        core_sync();
      end
    end
    load_config(smoke_cfg, 1'b1);
    run_case("smoke after ring resets in mid-handshake");
  endtask

  task automatic wait_last_group(input int entry);
    longint limit;
    limit = cycle + entry_timeout(entry);
    while (!lastg_seen[entry]) begin
      core_sync();
      if (cycle > limit) begin
        fail("time-out waiting for the last group that reaches a lane");
      end
    end
  endtask

  // SATURATED against the codes around it, over the ring, across SAMPLE_LOST and across a core reset in the check
  task automatic test_saturated();
    string                names [$];
    logic [RING_LENGTH-1:0] status;
    int                   at_limit;
    int                   below_limit;
    int                   clipped;
    longint               reset_delay;

    // each case ends on its last code: a clipped lane, NO_PATH, then SATURATED twice
    names = '{"clipped", "saturated_no_path", "saturated_long", "saturated"};
    set_pacing(PACE_RANDOM, GAP_RANDOM, READY_RANDOM, 20);
    run_cases(names, 1'b1);

    // The peak tap has saturated before the stall in the final sub-burst, so only SAMPLE_LOST hides it.
    at_limit = 0;
    below_limit = 1;
    clipped = 2;
    set_pacing(PACE_FULL, GAP_NONE, READY_ALWAYS, 0);
    core_sync();
    plan_clear();
    plan_add(clipped, ENTRY_LOST);
    ks_stall_entry = 0;
    ks_stall_word = meas_words[clipped] - 1;
    ks_stall_left = 150;
    wait_plan();
    read_idle_status(CODE_SAMPLE_LOST, "saturated peak with a lost group");
    $display("saturated peak with a lost group gave SAMPLE_LOST");

    // once through, to time the check
    core_sync();
    plan_clear();
    plan_add(at_limit, ENTRY_NORMAL);
    wait_plan();
    read_idle_status(CODE_SATURATED, "peak at the word limit");

    // Reset 40 cycles before the result would leave. The decision and the result register take about
    // 8 of them, so the reset lands in the early-window reads.
    reset_delay = latency[0] - 40;
    if (reset_delay <= max_fold + 2 * LANES) begin
      fail($sformatf("a core reset %0d cycles after the last group may come before the check", reset_delay));
    end
    core_sync();
    plan_clear();
    plan_add(at_limit, ENTRY_NORMAL);
    wait_last_group(0);
    while (cycle < lastg_cycle[0] + reset_delay) begin
      core_sync();
    end
    if (res_valid) begin
      fail("the result left before the core reset in the check");
    end
    core_reset_pulse(3);
    $display("core reset %0d cycles after the last group, in the check of a saturated measurement", reset_delay);

    // The words wait with ks_valid high and groups arrive in every cycle, so the first word is taken in the
    // first cycle of ks_ready, and the measurement must start on the group that follows it at once.
    expect_ks_low = 1'b1;
    smp_lead = 1;
    ks_active = 1'b1;
    plan_add(below_limit, ENTRY_NORMAL);
    plan_add(at_limit, ENTRY_NORMAL);
    idle_groups = 1'b1;
    repeat (200) begin
      core_sync();
    end
    ring_read(status, 1'b0);
    check_status(status, 0, 0, 0, 0, "after a core reset in the check");
    if (status_code(status) != CODE_ACCEPT || status_fold(status) != 0) begin
      fail($sformatf("after a core reset in the check: last_status %h fold_max %0d, expected 0",
                     status_code(status), status_fold(status)));
    end
    if (word_taken[0]) begin
      fail("a keystream word was taken after the core reset");
    end
    load_config(case_cfg, 1'b1);
    wait_plan();
    idle_groups = 1'b0;
    smp_lead = 5;
    read_idle_status(CODE_SATURATED, "saturated measurement after a core reset");
    $display("measurements from the first accepted cycle after a core reset passed (T0 %0d)", t0[0]);
    print_figures(1'b0);
  endtask

  // SEQUENCE
  initial begin
    drive_rng = 32'h9e37_79b9 ^ 32'(seed);
    seq_rng = 32'h7f4a_7c15 ^ (32'(seed) << 8);
    drive_rng = next_random(drive_rng);
    seq_rng = next_random(seq_rng);
    case_files = '{"cfg.hex", "meta.hex", "ks.hex", "smp.hex", "exp.hex"};
    cycle = 0;
    edge_count = 0;
    ring_edge = 0;
    end_pending = 1'b0;
    core_live = 1'b0;
    core_reset_q = 1'b0;
    ring_live = 1'b0;
    ring_known = '0;
    update_known = 1'b0;
    watchdog_cycles = 500_000;
    smp_data = '0;
    smp_valid = 1'b0;
    ks_data = '0;
    ks_valid = 1'b0;
    res_ready = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    refuse_expected = 1'b0;
    ring_reading = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ks_active = 1'b1;
    ks_pace = PACE_FULL;
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    smp_lead = 5;
    smp_extra_min = 0;
    smp_extra_max = 0;
    stretch_left = 0;
    tail_groups = 0;
    idle_groups = 1'b0;
    held = 1'b0;
    expect_ks_low = 1'b0;
    expect_ks_high = 1'b0;
    max_latency = 0;
    latency_count = 0;
    max_fold = 0;
    min_msps = 0.0;
    meas_count = 0;
    plan_clear();
    start_up();
    expect_ks_low = 1'b1;
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "rejects":     test_rejects();
      "gaps":        test_gaps();
      "lost":        test_lost();
      "readout":     test_readout();
      "ring":        test_ring();
      "status_pair": test_status_pair();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "saturated":   test_saturated();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) begin
      core_sync();
    end
    if (!core_live || !ring_live) begin
      fail("a reset never acted");
    end
    $display("test %s: %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
