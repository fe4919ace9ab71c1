// Measurement sequencer: start, sub-burst timing, window flags, drain window and status.
module srr_sequencer
  import srr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 en,              // pipeline enable, also high in every flush cycle
  input  logic                 smp_valid_q,
  input  logic                 cfg_ok,
  input  logic [2:0]           cfg_nseg_m1,
  input  logic [4:0]           cfg_nsb_m1,
  input  logic [9:0]           cfg_sb_period,
  input  logic [3:0]           cfg_sb_words,
  input  logic                 filled_next,     // the FIFO holds a word after this edge
  input  logic                 take,            // a keystream word transfers at this edge
  input  logic                 back_idle,
  output logic                 fifo_ne_q,
  output logic                 flush_q,
  output logic                 idle,
  output logic                 idle_next,
  output logic                 sample_span_q,
  output logic                 pop,
  output logic                 window_add,
  output logic                 window_first,
  output logic [2:0]           nibble_sel,
  output logic                 drain_window_q,
  output logic                 sb_done,
  output logic [2:0]           sb_seg,
  output logic [4:0]           sb_index,
  output logic [7:0]           sb_global,
  output logic                 sb_first_seg,
  output logic                 sb_first_meas,
  output logic                 sb_last,
  output logic [TIME_BITS-1:0] meas_t0,
  output logic                 meas_lost,
  output logic                 busy,
  output logic                 done_toggle      // flips when busy falls
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    TAIL,
    WAIT
  } state_t;

  // The counters here run with the pin register (stage 0). Samples take four en stages through
  // the derotator, the template three in srr_template and one in the lane group, so both reach
  // the lane sum register as stage 5, and the accumulator adds at the end of that en cycle.
  localparam int ADD_STAGE = 5;

  state_t state_q;
  state_t state_next;
  logic   group;
  logic   run;
  logic   flush;
  logic   tail;
  logic   start;
  logic   finish;
  logic   add_done;

  // A sample group advances the pipeline. In flush en also runs without one, and the counters
  // count only groups, so that the final period's count-out is the same with and without gaps.
  assign group = en & smp_valid_q;

  assign idle = state_q == IDLE;
  assign run = state_q == RUN;
  assign flush = state_q == FLUSH;
  assign tail = state_q == TAIL;
  assign start = idle && en && cfg_ok;
  // The drain window is waited out too, so that a back end that shows busy late cannot return
  // the sequencer to idle under a drain.
  assign finish = state_q == WAIT && back_idle && !drain_window_q;

  // SUB-BURST COUNTERS
  logic       count_clk;
  logic [9:0] sb_cycle_q;
  logic [4:0] sb_q;
  logic [2:0] seg_q;
  logic [7:0] global_q;
  logic       window_q;
  logic [3:0] word_q;
  logic [2:0] nibble_q;
  logic       last_cycle;
  logic       last_nibble;
  logic       last_sb;
  logic       window_end;

  assign last_cycle = sb_cycle_q == cfg_sb_period - 10'd1;
  assign last_nibble = nibble_q == 3'd7;
  assign last_sb = seg_q == cfg_nseg_m1 && sb_q == cfg_nsb_m1;
  assign window_end = window_q && last_nibble && word_q == cfg_sb_words - 4'd1;

  srr_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (start | (group & (run | flush)) | finish),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  // The counters sit at zero while idle, so the start cycle steps from sub-burst cycle 0.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_cycle_q <= '0;
      sb_q       <= '0;
      seg_q      <= '0;
      global_q   <= '0;
      window_q   <= 1'b0;
      word_q     <= '0;
      nibble_q   <= '0;
    end else if (finish) begin
      sb_cycle_q <= '0;
      sb_q       <= '0;
      seg_q      <= '0;
      global_q   <= '0;
      window_q   <= 1'b0;
      word_q     <= '0;
      nibble_q   <= '0;
    end else begin
      sb_cycle_q <= last_cycle ? '0 : sb_cycle_q + 10'd1;
      if (last_cycle) begin
        sb_q     <= (sb_q == cfg_nsb_m1) ? '0 : sb_q + 5'd1;
        seg_q    <= (sb_q == cfg_nsb_m1) ? seg_q + 3'd1 : seg_q;
        global_q <= global_q + 8'd1;
      end
      window_q <= sb_cycle_q == 10'(WDLY - 1) || (window_q && !window_end);
      nibble_q <= window_q ? nibble_q + 3'd1 : '0;
      word_q   <= !window_q ? '0 : last_nibble ? word_q + 4'd1 : word_q;
    end
  end

  // WINDOW FLAGS TO THE TEMPLATE
  assign window_add = window_q;
  assign window_first = window_q && word_q == 4'd0 && nibble_q == 3'd0;
  assign nibble_sel = nibble_q;
  assign pop = en && window_q && last_nibble;

  // STATE
  // Flush carries the last window to the lanes. Tail then counts out the rest of the final
  // sub-burst's period, so that its groups still belong to this measurement and cannot start the
  // next one. Busy does not follow the tail, which may outlast the result: from the last add on,
  // the back end holds busy until its result has been taken.
  logic       tail_clk;
  logic [9:0] tail_left_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:    if (start) state_next = RUN;
      RUN:     if (en && window_end && last_sb) state_next = FLUSH;
      FLUSH:   if (add_done) state_next = TAIL;
      TAIL:    if (group && tail_left_q == 10'd0) state_next = WAIT;
      default: if (finish) state_next = IDLE;
    endcase
  end

  assign idle_next = state_next == IDLE;

  // BUSY AND ITS END
  // The ring copies the status pair when it sees the toggle change, because busy may be low for
  // only a few core cycles between two measurements, too briefly for the ring's synchronizer.
  logic busy_next;

  assign busy_next = state_next == RUN || state_next == FLUSH || add_done || filled_next || take
                  || !back_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      fifo_ne_q   <= 1'b0;
      flush_q     <= 1'b0;
      busy        <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      state_q     <= state_next;
      fifo_ne_q   <= filled_next || state_next == FLUSH || state_next == TAIL;
      flush_q     <= state_next == FLUSH;
      busy        <= busy_next;
      done_toggle <= done_toggle ^ (busy & !busy_next);
    end
  end

  // The tail length is taken while busy holds the configuration, because a new one may be
  // loaded during the tail. A last add without a group leaves the current group still to count.
  srr_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  ((flush & add_done) | (group & tail)),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_left_q <= '0;
    end else if (flush) begin
      tail_left_q <= cfg_sb_period - 10'd2 - sb_cycle_q + {9'd0, !smp_valid_q};
    end else begin
      tail_left_q <= tail_left_q - 10'd1;
    end
  end

  // LAST ADD OF A SUB-BURST
  logic                 mark_clk;
  logic [ADD_STAGE-1:0] mark_q;

  assign add_done = en && mark_q[ADD_STAGE-1];

  srr_clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (en),
    .test_en (test_en),
    .gclk    (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_q <= '0;
    end else begin
      mark_q <= {mark_q[ADD_STAGE-2:0], window_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_done <= 1'b0;
    end else begin
      sb_done <= add_done;
    end
  end

  // SAMPLE SPAN
  // The lanes read samples of sub-burst cycles 0 up to the window's end only: the first sum finds
  // cycle 0 in the oldest tap, and the last sum, ADD_STAGE - 1 en cycles after window_end, reads
  // loads made up to three cycles after it. The derotator stages and the delay line load only in
  // that span. It opens with the count's step to cycle 0 and at the return to idle, and closes after
  // the en cycle in which mark_q[2] is set. Opening takes priority over closing.
  logic span_open;
  logic span_close;

  assign span_open = finish || (group && (run || flush) && last_cycle);
  assign span_close = en && mark_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_span_q <= 1'b1;
    end else if (span_open) begin
      sample_span_q <= 1'b1;
    end else if (span_close) begin
      sample_span_q <= 1'b0;
    end
  end

  // SUB-BURST STATUS
  // The counters still name the finished sub-burst here, because the next one starts at least
  // 2 x LANES + 2 en cycles after the last add.
  logic status_clk;

  srr_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (add_done),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_seg        <= '0;
      sb_index      <= '0;
      sb_global     <= '0;
      sb_first_seg  <= 1'b0;
      sb_first_meas <= 1'b0;
      sb_last       <= 1'b0;
    end else begin
      sb_seg        <= seg_q;
      sb_index      <= sb_q;
      sb_global     <= global_q;
      sb_first_seg  <= sb_q == 5'd0;
      sb_first_meas <= global_q == 8'd0;
      sb_last       <= last_sb;
    end
  end

  // DRAIN WINDOW
  localparam logic [6:0] DRAIN_CYCLES = 7'(2 * LANES + 4);

  logic       drain_clk;
  logic [6:0] drain_left_q;

  srr_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (add_done | drain_window_q),
    .test_en (test_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left_q   <= '0;
      drain_window_q <= 1'b0;
    end else begin
      drain_left_q   <= add_done ? DRAIN_CYCLES : drain_left_q - 7'd1;
      drain_window_q <= add_done || drain_left_q > 7'd1;
    end
  end

  // CYCLE COUNTER AND MEASUREMENT START
  // The counter runs as two halves, the upper one stepping on a carry registered a cycle ahead,
  // so that no 54-bit carry chain has to close in one cycle. The value read is exact.
  localparam int LOW_BITS  = TIME_BITS / 2;
  localparam int HIGH_BITS = TIME_BITS - LOW_BITS;

  logic                 t0_clk;
  logic [LOW_BITS-1:0]  time_low_q;
  logic [HIGH_BITS-1:0] time_high_q;
  logic                 time_carry_q;
  logic [TIME_BITS-1:0] time_now;

  assign time_now = {time_high_q, time_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_q   <= '0;
      time_high_q  <= '0;
      time_carry_q <= 1'b0;
    end else begin
      time_low_q   <= time_low_q + LOW_BITS'(1);
      time_high_q  <= time_high_q + HIGH_BITS'(time_carry_q);
      time_carry_q <= time_low_q == {{(LOW_BITS-1){1'b1}}, 1'b0};
    end
  end

  srr_clock_gate u_t0_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (t0_clk)
  );

  always_ff @(posedge t0_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_t0 <= '0;
    end else begin
      meas_t0 <= time_now;
    end
  end

  // LOST SAMPLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_lost <= 1'b0;
    end else if (start) begin
      meas_lost <= 1'b0;
    end else if (run && smp_valid_q && !fifo_ne_q) begin
      meas_lost <= 1'b1;
    end
  end

endmodule
