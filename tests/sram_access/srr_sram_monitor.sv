// Checks every access at the six profile SRAMs' pins against the fold, check and read-out that call for it.
module srr_sram_monitor
  import srr_pkg::LANES;
(
  input logic                clk,
  input logic                rst_n,
  input logic [118:0]        cfg,                // configuration, ring bits 118:0

  // PORTS
  input logic                ks_valid,
  input logic                ks_ready,
  input logic                res_valid,
  input logic                res_ready,
  input logic [63:0]         res_data,

  // SRAM PINS
  // Index 0 is COH, 1 is ENG, 2 to 5 are RAW0 to RAW3.
  input logic [5:0]          men,
  input logic [5:0]          wen,
  input logic [5:0]          ren,
  input logic [5:0][7:0]     addr,
  input logic [31:0]         eng_din,

  input longint              cycle
);

  localparam int COH = 0;
  localparam int ENG = 1;
  localparam int RAW = 2;
  localparam int MEMORIES = 6;
  localparam int FOLD_LIMIT = 80;

  // CONFIGURATION FIELDS, interface specification, lowest bit of each
  localparam int CFG_NSEG     = 0;        // nseg_m1, 3 bits
  localparam int CFG_NSB      = 3;        // nsb_m1, 5 bits
  localparam int CFG_SB_WORDS = 18;       // sb_words, 4 bits
  localparam int CFG_FP_SHIFT = 82;       // fp_shift, 3 bits
  localparam int CFG_EARLY    = 90;       // early, 4 bits
  localparam int CFG_GUARD    = 94;       // guard, 3 bits
  localparam int CFG_READOUT  = 118;      // readout, 1 bit

  // RESULT CODES, interface specification
  localparam logic [7:0] CODE_ACCEPT      = 8'h00;
  localparam logic [7:0] CODE_SAMPLE_LOST = 8'h01;
  localparam logic [7:0] CODE_NO_PATH     = 8'h02;

  function automatic string memory_name(input int memory);
    case (memory)
      COH:     return "COH";
      ENG:     return "ENG";
      default: return $sformatf("RAW%0d", memory - RAW);
    endcase
  endfunction

  function automatic string word_name(input int memory, input int address);
    return $sformatf("%s word %0d", memory_name(memory), address);
  endfunction

  // RUN SETTINGS
  string test_name;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
  end

  // FAILURE
  bit failed;

  initial begin
    failed = 1'b0;
  end

  // Only the first failure is printed, since the task that found it runs on to its end.
  task automatic fail(input string message);
    if (!failed) begin
      $display("SRAM FAIL test %s cycle %0d (%0t ps): %s", test_name, cycle, $time, message);
      failed = 1'b1;
      $finish;
    end
  endtask

  // MEASUREMENT
  // A measurement is pending from its first keystream word to its last beat, and every access
  // belongs to the pending one. The configuration cannot change in that time.
  bit          pending;
  int          segments;
  int          per_segment;              // sub-bursts per segment
  int          subbursts;                // N
  int          words;                    // W
  bit          readout;
  int          early;
  int          guard;
  int          fp_shift;
  int          words_taken;
  int          beats;                    // result word and read-out beats
  int          beats_taken;
  bit          written [MEMORIES][256];  // words written in this measurement
  logic [31:0] energy [LANES];

  // FOLD
  // Folds are disjoint in time, so each access before the final fold is complete belongs to the
  // oldest fold that still has words to write.
  int          fold;                     // sub-burst whose fold is in progress
  int          fold_writes;
  bit          fold_started;
  longint      fold_start;
  bit          fold_read [2][LANES];     // COH, ENG
  longint      read_cycle [2][LANES];
  bit          fold_written [3][LANES];  // COH, ENG, RAW

  // CHECK
  bit          check_over;
  bit          check_eng [LANES];
  bit          check_raw [4][256];
  int          path_tap;                 // fp_p from the ENG words written
  int          window_first;
  int          window_last;

  // RESULT AND READ-OUT
  bit          result_seen;
  logic [7:0]  code;
  int          profile_words;
  int          profile_next;

  // RUN TOTALS
  longint      accesses;
  longint      reads [MEMORIES];
  longint      writes [MEMORIES];
  longint      fold_reads;
  longint      check_reads;
  longint      readout_reads;
  int          measurements;
  int          dropped;
  int          folds;
  int          windows;                  // accepted results with every window word read

  initial begin
    pending = 1'b0;
    accesses = 0;
    fold_reads = 0;
    check_reads = 0;
    readout_reads = 0;
    measurements = 0;
    dropped = 0;
    folds = 0;
    windows = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      reads[m] = 0;
      writes[m] = 0;
    end
  end

  task automatic start_measurement();
    segments = int'(cfg[CFG_NSEG +: 3]) + 1;
    per_segment = int'(cfg[CFG_NSB +: 5]) + 1;
    subbursts = segments * per_segment;
    words = subbursts * int'(cfg[CFG_SB_WORDS +: 4]);
    readout = cfg[CFG_READOUT];
    early = int'(cfg[CFG_EARLY +: 4]);
    guard = int'(cfg[CFG_GUARD +: 3]);
    fp_shift = int'(cfg[CFG_FP_SHIFT +: 3]);
    profile_words = readout ? (segments + 1) * LANES : 0;
    beats = 1 + profile_words / 2;
    words_taken = 1;
    beats_taken = 0;
    fold = 0;
    check_over = 1'b0;
    result_seen = 1'b0;
    profile_next = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < 256; a++) begin
        written[m][a] = 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        check_raw[b][a] = 1'b0;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      check_eng[k] = 1'b0;
    end
    clear_fold();
    pending = 1'b1;
  endtask

  task automatic clear_fold();
    fold_writes = 0;
    fold_started = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      for (int unit = 0; unit < 3; unit++) begin
        fold_written[unit][k] = 1'b0;
      end
      for (int unit = 0; unit < 2; unit++) begin
        fold_read[unit][k] = 1'b0;
      end
    end
  endtask

  // FOLD RULES
  function automatic string fold_name();
    return $sformatf("the fold of sub-burst %0d (segment %0d, sub-burst %0d of it)", fold, fold / per_segment,
                     fold % per_segment);
  endfunction

  function automatic string fold_missing();
    string text;
    text = "";
    for (int unit = 0; unit < 3; unit++) begin
      for (int k = 0; k < LANES; k++) begin
        if (!fold_written[unit][k]) begin
          text = {text, $sformatf(" %s tap %0d", unit == 0 ? "COH" : unit == 1 ? "ENG" : "RAW", k)};
        end
      end
    end
    return text;
  endfunction

  task automatic fold_access(input int memory, input bit write, input int address);
    int    slot;
    int    unit;
    int    tap;
    int    base;
    bit    reads_old;
    string word;
    slot = fold % 32;
    word = word_name(memory, address);
    if (memory == COH) begin
      unit = 0;
      base = 32 * (fold / per_segment);
      reads_old = (fold % per_segment) != 0;
    end else if (memory == ENG) begin
      unit = 1;
      base = 0;
      reads_old = fold != 0;
    end else begin
      unit = 2;
      base = 32 * (slot % 8);
      reads_old = 1'b0;
      if (memory != RAW + slot / 8) begin
        fail($sformatf("%s accesses %s, but its slot %0d is kept in RAW%0d", fold_name(), word, slot, slot / 8));
      end
    end
    tap = address - base;
    if (tap < 0 || tap >= LANES) begin
      fail($sformatf("%s accesses %s, outside its words %s %0d to %0d (still to write:%s)", fold_name(), word,
                     memory_name(memory), base, base + LANES - 1, fold_missing()));
      return;
    end
    if (!fold_started) begin
      fold_started = 1'b1;
      fold_start = cycle;
    end

    if (write) begin
      if (fold_written[unit][tap]) begin
        fail($sformatf("%s writes %s twice (still to write:%s)", fold_name(), word, fold_missing()));
      end
      if (reads_old && !fold_read[unit][tap]) begin
        fail($sformatf("%s writes %s without reading the old value that the sum needs", fold_name(), word));
      end
      if (reads_old && read_cycle[unit][tap] != cycle - 3) begin
        fail($sformatf("%s writes %s %0d cycles after reading it, where the write follows the read by three",
                       fold_name(), word, cycle - read_cycle[unit][tap]));
      end
      fold_written[unit][tap] = 1'b1;
      fold_writes++;
      if (memory == ENG) begin
        energy[tap] = eng_din;
      end
    end else begin
      if (unit == 2) begin
        fail($sformatf("%s reads %s, and a fold only writes RAW", fold_name(), word));
      end
      if (!reads_old) begin
        fail($sformatf("%s reads %s, but the %s first fold writes %s without reading it", fold_name(), word,
                       memory == ENG ? "measurement's" : "segment's", memory_name(memory)));
      end
      if (fold_read[unit][tap] || fold_written[unit][tap]) begin
        fail($sformatf("%s reads %s a second time", fold_name(), word));
      end
      fold_read[unit][tap] = 1'b1;
      read_cycle[unit][tap] = cycle;
      fold_reads++;
    end

    // fold complete
    if (fold_writes == 3 * LANES) begin
      if (cycle - fold_start + 1 > FOLD_LIMIT) begin
        fail($sformatf("%s takes %0d cycles from its first access to its last write, more than %0d", fold_name(),
                       cycle - fold_start + 1, FOLD_LIMIT));
      end
      folds++;
      fold++;
      clear_fold();
      if (fold == subbursts) begin
        find_path();
      end
    end
  endtask

  // CHECK RULES
  // fp_p and the early window follow from the ENG words that the final fold wrote.
  task automatic find_path();
    logic [31:0] peak;
    peak = '0;
    for (int k = 0; k < LANES; k++) begin
      if (energy[k] > peak) begin
        peak = energy[k];
      end
    end
    path_tap = 0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (energy[k] >= (peak >> fp_shift)) begin
        path_tap = k;
      end
    end
    window_first = path_tap - early;
    window_last = path_tap - guard - 1;
  endtask

  task automatic check_access(input int memory, input bit write, input int address);
    int slot;
    int tap;
    if (write) begin
      fail($sformatf("%s is written after the final fold, where the check and the read-out only read",
                     word_name(memory, address)));
    end
    if (memory == ENG) begin
      if (address >= LANES) begin
        fail($sformatf("the check reads %s, above the taps 0 to %0d", word_name(memory, address), LANES - 1));
        return;
      end
      check_eng[address] = 1'b1;
    end else begin
      slot = 8 * (memory - RAW) + address / 32;
      tap = address % 32;
      if (!written[memory][address]) begin
        fail($sformatf("the check reads %s (slot %0d, tap %0d), which no sub-burst of this measurement stored",
                       word_name(memory, address), slot, tap));
      end
      if (tap < window_first || tap > window_last) begin
        fail($sformatf("the check reads %s (slot %0d, tap %0d), outside the early window of taps %0d to %0d (fp_p %0d)",
                       word_name(memory, address), slot, tap, window_first, window_last, path_tap));
      end
      check_raw[memory - RAW][address] = 1'b1;
    end
    check_reads++;
  endtask

  // The outcome needs fp_p unless the sample loss or the missing path decides it, and fp_p needs every
  // ENG word. An accepted result needs every word of the early window.
  task automatic judge_result();
    if (fold < subbursts) begin
      fail($sformatf("the result leaves before %s is complete (still to write:%s)", fold_name(), fold_missing()));
    end
    if (code != CODE_SAMPLE_LOST && code != CODE_NO_PATH) begin
      for (int k = 0; k < LANES; k++) begin
        if (!check_eng[k]) begin
          fail($sformatf("result code %02h leaves, but the check never read ENG word %0d, and fp_p depends on it",
                         code, k));
        end
      end
    end
    if (code == CODE_ACCEPT) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (written[RAW + slot / 8][32 * (slot % 8)]) begin
          for (int tap = window_first < 0 ? 0 : window_first; tap <= window_last; tap++) begin
            if (!check_raw[slot / 8][32 * (slot % 8) + tap]) begin
              fail($sformatf("the result is ACCEPT, but the check never read tap %0d of slot %0d in the early window (fp_p %0d)",
                             tap, slot, path_tap));
            end
          end
        end
      end
      windows++;
    end
  endtask

  // READ-OUT RULES
  // Each beat carries two profile words, so every read-out read fetches the next word of the profile.
  // A read of any other word brings data that no beat carries.
  task automatic readout_access(input int memory, input bit write, input int address);
    int expected_memory;
    int expected_address;
    if (write) begin
      fail($sformatf("%s is written after the final fold, where the check and the read-out only read",
                     word_name(memory, address)));
    end
    if (!readout) begin
      fail($sformatf("%s is read after the check, but readout is off, so nothing takes its data",
                     word_name(memory, address)));
    end
    if (profile_next == profile_words) begin
      fail($sformatf("read-out reads %s after the profile's last word", word_name(memory, address)));
    end
    if (profile_next < segments * LANES) begin
      expected_memory = COH;
      expected_address = 32 * (profile_next / LANES) + profile_next % LANES;
    end else begin
      expected_memory = ENG;
      expected_address = profile_next - segments * LANES;
    end
    if (memory != expected_memory || address != expected_address) begin
      fail($sformatf("read-out reads %s where the profile's next word is %s, so no beat carries that read's data",
                     word_name(memory, address), word_name(expected_memory, expected_address)));
    end
    profile_next++;
    readout_reads++;
  endtask

  // ACCESSES
  task automatic access(input int memory, input bit write, input int address);
    if (failed) begin
      return;
    end
    accesses++;
    if (write) begin
      writes[memory]++;
    end else begin
      reads[memory]++;
    end
    if (!pending) begin
      fail($sformatf("%s is %s while no measurement is pending", word_name(memory, address),
                     write ? "written" : "read"));
      return;
    end
    if (fold < subbursts) begin
      fold_access(memory, write, address);
    end else if (!check_over && !(memory == COH && !write)) begin
      check_access(memory, write, address);
    end else begin
      check_over = 1'b1;
      readout_access(memory, write, address);
    end

    // Every word that is read must have been written in the same measurement.
    if (!write && !written[memory][address]) begin
      fail($sformatf("%s is read, but no fold of this measurement has written it", word_name(memory, address)));
    end
    if (write) begin
      written[memory][address] = 1'b1;
    end
  endtask

  // TRANSFERS
  // The bench drives ks_valid and res_ready at the falling edge, so they are read at the rising edge,
  // with ks_ready and res_valid as they stood at the falling edge before it.
  logic ks_ready_seen;
  logic res_valid_seen;
  bit   word_edge;
  bit   beat_edge;

  initial begin
    ks_ready_seen = 1'b0;
    res_valid_seen = 1'b0;
    word_edge = 1'b0;
    beat_edge = 1'b0;
  end

  always @(posedge clk) begin
    word_edge = ks_valid === 1'b1 && ks_ready_seen === 1'b1;
    beat_edge = res_valid_seen === 1'b1 && res_ready === 1'b1;
  end

  task automatic take_transfers();
    if (word_edge) begin
      if (!pending) begin
        start_measurement();
      end else begin
        words_taken++;
        if (words_taken > words) begin
          fail($sformatf("keystream word %0d is taken, past the measurement's %0d, before its last beat",
                         words_taken, words));
        end
      end
    end
    if (beat_edge) begin
      if (!pending) begin
        fail("a result beat is taken while no measurement is pending");
      end
      beats_taken++;
      if (beats_taken == beats) begin
        if (profile_next != profile_words) begin
          fail($sformatf("the last beat is taken after %0d of the profile's %0d words were read", profile_next,
                         profile_words));
        end
        measurements++;
        pending = 1'b0;
      end
    end
    word_edge = 1'b0;
    beat_edge = 1'b0;
  endtask

  // CYCLE CHECK
  // The pins are register outputs, so they are read at the falling edge, as the macros take them at the
  // next rising edge. Judging starts after the internal reset has fallen and risen again, because a
  // random start need not give the gated flops a reset edge.
  int live_step;
  bit live;

  initial begin
    live_step = 0;
    live = 1'b0;
  end

  always @(negedge clk) begin
    if (!live) begin
      if (live_step == 0 && rst_n === 1'b1) begin
        live_step = 1;
      end else if (live_step == 1 && rst_n === 1'b0) begin
        live_step = 2;
      end else if (live_step == 2 && rst_n === 1'b1) begin
        live = 1'b1;
      end
    end

    if (live && !failed) begin
      take_transfers();

      if (rst_n !== 1'b1) begin
        if (pending) begin
          dropped++;
        end
        pending = 1'b0;
        if (men != '0) begin
          fail($sformatf("SRAM enables %b during a core reset", men));
        end
      end else begin
        // result word
        if (pending && res_valid === 1'b1 && !result_seen) begin
          result_seen = 1'b1;
          check_over = 1'b1;
          code = res_data[63:56];
          judge_result();
        end

        // read-out beat
        if (pending && res_valid === 1'b1 && beats_taken > 0 && profile_next < 2 * beats_taken) begin
          fail($sformatf("read-out beat %0d leaves after only %0d profile words were read", beats_taken,
                         profile_next));
        end

        for (int m = 0; m < MEMORIES; m++) begin
          if (men[m] === 1'b1) begin
            if (wen[m] === 1'b1 && ren[m] !== 1'b1) begin
              access(m, 1'b1, int'(addr[m]));
            end else if (ren[m] === 1'b1 && wen[m] !== 1'b1) begin
              access(m, 1'b0, int'(addr[m]));
            end else begin
              fail($sformatf("%s is selected with A_WEN %b and A_REN %b, which is no single read or write",
                             memory_name(m), wen[m], ren[m]));
            end
          end
        end
      end
    end

    ks_ready_seen = ks_ready;
    res_valid_seen = res_valid;
  end

  // RUN SUMMARY
  final begin
    if (!failed) begin
      if (accesses == 0) begin
        $display("SRAM FAIL test %s: no SRAM access was seen", test_name);
      end else if (measurements == 0) begin
        $display("SRAM FAIL test %s: no measurement ended with its last beat", test_name);
      end else begin
        $display("SRAM PASS test %s: %0d measurements (%0d dropped at a core reset), %0d folds, %0d accepted with the whole early window read",
                 test_name, measurements, dropped, folds, windows);
        $display("SRAM PASS test %s: reads COH %0d ENG %0d RAW %0d, writes COH %0d ENG %0d RAW %0d; fold reads %0d, check reads %0d, read-out reads %0d",
                 test_name, reads[COH], reads[ENG], reads[2] + reads[3] + reads[4] + reads[5], writes[COH],
                 writes[ENG], writes[2] + writes[3] + writes[4] + writes[5], fold_reads, check_reads, readout_reads);
      end
    end
  end

endmodule
