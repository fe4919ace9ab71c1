// Front end: input conditioning, keystream, sequencer, template, delay line and lane strip.
module srr_front
  import srr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // SAMPLES AND KEYSTREAM
  input  logic [47:0]                  smp_data,
  input  logic                         smp_valid,
  input  logic [31:0]                  ks_data,
  input  logic                         ks_valid,
  output logic                         ks_ready,

  // CONFIGURATION
  input  logic                         cfg_ok,
  input  logic                         cfg_pending,
  input  logic [2:0]                   cfg_nseg_m1,
  input  logic [4:0]                   cfg_nsb_m1,
  input  logic [9:0]                   cfg_sb_period,
  input  logic [3:0]                   cfg_sb_words,
  input  logic [15:0]                  cfg_nco_freq,
  input  logic [15:0]                  cfg_nco_phase,

  // DRAIN
  // Bits 4 to 2 pick the group in the back end's drain stage.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAP_BITS-1:0]          drain_sel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUPS*2*ACC_BITS-1:0] group_data,
  output logic [GROUPS-1:0]            group_clip,

  // SUB-BURST AND MEASUREMENT STATUS
  output logic                         sb_done,
  output logic [2:0]                   sb_seg,
  output logic [4:0]                   sb_index,
  output logic [7:0]                   sb_global,
  output logic                         sb_first_seg,
  output logic                         sb_first_meas,
  output logic                         sb_last,
  output logic [TIME_BITS-1:0]         meas_t0,
  output logic                         meas_lost,
  input  logic                         back_idle,
  output logic                         busy,
  output logic                         done_toggle
);

  localparam int SAMPLE_BITS = 2 * SMP_BITS;

  // LOCKSTEP ENABLE
  // Flush advances the pipeline without sample groups too, so that a gap after the last group
  // that reaches a lane cannot hold the final window, and with it the result, in the pipeline.
  logic smp_valid_q;
  logic fifo_ne_q;
  logic flush_q;
  logic en;

  assign en = (smp_valid_q | flush_q) & fifo_ne_q;

  // INPUT CONDITIONING
  logic                     idle;
  logic                     idle_next;
  logic                     sample_span;
  logic [4*SAMPLE_BITS-1:0] drot;

  srr_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .en            (en),
    .sample_span   (sample_span),
    .idle_next     (idle_next),
    .cfg_nco_freq  (cfg_nco_freq),
    .cfg_nco_phase (cfg_nco_phase),
    .smp_valid_q   (smp_valid_q),
    .drot_q        (drot)
  );

  // KEYSTREAM
  logic [31:0] head;
  logic        pop;
  logic        take;
  logic        filled_next;

  srr_keystream u_keystream (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .ks_data      (ks_data),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .cfg_ok       (cfg_ok),
    .cfg_pending  (cfg_pending),
    .cfg_nseg_m1  (cfg_nseg_m1),
    .cfg_nsb_m1   (cfg_nsb_m1),
    .cfg_sb_words (cfg_sb_words),
    .idle         (idle),
    .pop          (pop),
    .head         (head),
    .take         (take),
    .filled_next  (filled_next)
  );

  // SEQUENCER
  logic       window_add;
  logic       window_first;
  logic [2:0] nibble_sel;
  logic       drain_window;

  srr_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .en             (en),
    .smp_valid_q    (smp_valid_q),
    .cfg_ok         (cfg_ok),
    .cfg_nseg_m1    (cfg_nseg_m1),
    .cfg_nsb_m1     (cfg_nsb_m1),
    .cfg_sb_period  (cfg_sb_period),
    .cfg_sb_words   (cfg_sb_words),
    .filled_next    (filled_next),
    .take           (take),
    .back_idle      (back_idle),
    .fifo_ne_q      (fifo_ne_q),
    .flush_q        (flush_q),
    .idle           (idle),
    .idle_next      (idle_next),
    .sample_span_q  (sample_span),
    .pop            (pop),
    .window_add     (window_add),
    .window_first   (window_first),
    .nibble_sel     (nibble_sel),
    .drain_window_q (drain_window),
    .sb_done        (sb_done),
    .sb_seg         (sb_seg),
    .sb_index       (sb_index),
    .sb_global      (sb_global),
    .sb_first_seg   (sb_first_seg),
    .sb_first_meas  (sb_first_meas),
    .sb_last        (sb_last),
    .meas_t0        (meas_t0),
    .meas_lost      (meas_lost),
    .busy           (busy),
    .done_toggle    (done_toggle)
  );

  // TEMPLATE
  logic [9:0] tmpl;

  srr_template u_template (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .en           (en),
    .head         (head),
    .nibble_sel   (nibble_sel),
    .window_add   (window_add),
    .window_first (window_first),
    .tmpl_q       (tmpl)
  );

  // DELAY LINE
  logic [(LANES+3)*SAMPLE_BITS-1:0] taps;

  srr_delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .en          (en),
    .sample_span (sample_span),
    .newest      (drot),
    .taps        (taps)
  );

  // LANE GROUPS
  // Group g holds lanes 4g to 4g + 3, which read delay-line positions LANES - 4 - 4g upward.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    srr_lane_group u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .en           (en),
      .drain_window (drain_window),
      .tmpl         (tmpl),
      .taps         (taps[(LANES-4-4*group)*SAMPLE_BITS +: 7*SAMPLE_BITS]),
      .drain_sel    (drain_sel[1:0]),
      .drain_q      (group_data[group*2*ACC_BITS +: 2*ACC_BITS]),
      .drain_clip_q (group_clip[group])
    );
  end

endmodule
