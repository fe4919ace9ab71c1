// Compares the sequencer's sample span with the value that its state calls for, cycle by cycle.
module srr_span_monitor
  import srr_pkg::WDLY;
(
  input logic       clk,
  input logic       rst_n,
  input logic       test_en,
  input logic       en,
  input logic       group,
  input logic       idle,
  input logic [2:0] state,
  input logic [9:0] sb_cycle,
  input logic [9:0] sb_period,
  input logic [3:0] sb_words,
  input logic       sample_span,
  input longint     cycle
);

  // SEQUENCER STATES
  // The order of state_t in srr_sequencer.
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] RUN   = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] TAIL  = 3'd3;
  localparam logic [2:0] WAIT  = 3'd4;

  function automatic string state_name(input logic [2:0] value);
    case (value)
      IDLE:    return "IDLE";
      RUN:     return "RUN";
      FLUSH:   return "FLUSH";
      TAIL:    return "TAIL";
      WAIT:    return "WAIT";
      default: return $sformatf("unknown (%0d)", value);
    endcase
  endfunction

  // EXPECTED SPAN
  // The last lane sum of a sub-burst reads derotator and delay line loads made up to three en cycles
  // after the window's last cycle, WDLY + L - 1, so the span stays open through WDLY + L + 2. The
  // final window's end moves the sequencer to flush, where en also runs without sample groups and
  // the sub-burst count stands still, so there the span is open for the first three en cycles.
  logic [10:0] span_end;
  int          flush_en;
  logic        expected;

  assign span_end = 11'(WDLY) + {4'd0, sb_words, 3'd0} + 11'd2;

  always_comb begin
    case (state)
      IDLE:    expected = 1'b1;
      RUN:     expected = {1'b0, sb_cycle} <= span_end;
      FLUSH:   expected = flush_en < 3;
      default: expected = 1'b0;
    endcase
  end

  // RUN SETTINGS
  string test_name;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
  end

  // CYCLE CHECK
  // Every input is a register output, so it is read at the falling edge, away from the updates.
  longint     checked;
  longint     open_cycles;
  longint     closed_cycles;
  longint     sub_bursts;
  logic [2:0] state_last;
  logic       failed;

  initial begin
    checked = 0;
    flush_en = 0;
    open_cycles = 0;
    closed_cycles = 0;
    sub_bursts = 0;
    state_last = IDLE;
    failed = 1'b0;
  end

  task automatic fail(input string message);
    $display("SPAN FAIL test %s cycle %0d (%0t ps): %s", test_name, cycle, $time, message);
    failed = 1'b1;
    $finish;
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1 && test_en === 1'b0) begin
      checked++;

      if ((state == IDLE) !== idle || state > WAIT) begin
        fail($sformatf("state_q %0d does not match the sequencer's state encoding", state));
      end else if (sample_span !== expected) begin
        fail($sformatf("sample_span_q is %b and should be %b (state %s, sb_cycle_q %0d, sb_words %0d, en %b, span open to sub-burst cycle %0d)",
                       sample_span, expected, state_name(state), sb_cycle, sb_words, en, span_end));
      end

      if (en) begin
        if (sample_span) begin
          open_cycles++;
        end else begin
          closed_cycles++;
        end
      end

      if (state != FLUSH) begin
        flush_en = 0;
      end else if (en) begin
        flush_en++;
      end

      // A sub-burst is whole once its period ends, which for the final one is the step to WAIT.
      if (group && (state == RUN || state == FLUSH) && sb_cycle == sb_period - 10'd1) begin
        sub_bursts++;
      end
      if (state_last == TAIL && state == WAIT) begin
        sub_bursts++;
      end
    end

    state_last = state;
  end

  // RUN SUMMARY
  final begin
    if (!failed) begin
      if (checked == 0) begin
        $display("SPAN FAIL test %s: no cycle was checked", test_name);
      end else if (sub_bursts > 0 && closed_cycles == 0) begin
        $display("SPAN FAIL test %s: the span never closed in %0d whole sub-bursts (%0d en cycles open)",
                 test_name, sub_bursts, open_cycles);
      end else begin
        $display("SPAN PASS test %s: %0d cycles checked, %0d whole sub-bursts, en cycles with the span open %0d and closed %0d",
                 test_name, checked, sub_bursts, open_cycles, closed_cycles);
      end
    end
  end

endmodule
