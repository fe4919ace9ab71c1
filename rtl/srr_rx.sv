// LRP secure-ranging receiver baseband: correlator bank, profile fold and release check.
module srr_rx (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SAMPLE BUS
  input  logic [47:0] smp_data,
  input  logic        smp_valid,

  // KEYSTREAM
  input  logic [31:0] ks_data,
  input  logic        ks_valid,
  output logic        ks_ready,

  // RESULT
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // CONFIGURATION RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_so,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import srr_pkg::*;

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  srr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  srr_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // CONFIGURATION
  logic [CFG_BITS-1:0] upd_data;
  logic                upd_req;
  logic                upd_ack;
  logic [CFG_BITS-1:0] cfg;
  logic                cfg_ok;
  logic                cfg_pending;
  logic                busy;
  logic                done_toggle;
  logic [7:0]          last_status;
  logic [6:0]          fold_max;

  srr_ring u_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .test_en      (scan_en),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_so      (ring_so),
    .upd_data     (upd_data),
    .req          (upd_req),
    .ack          (upd_ack),
    .cfg_ok       (cfg_ok),
    .busy         (busy),
    .done_toggle  (done_toggle),
    .last_status  (last_status),
    .fold_max     (fold_max)
  );

  srr_shadow u_shadow (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .test_en  (scan_en),
    .upd_data (upd_data),
    .req      (upd_req),
    .ack      (upd_ack),
    .busy     (busy),
    .cfg      (cfg),
    .cfg_ok   (cfg_ok),
    .pending  (cfg_pending)
  );

  // FRONT END
  logic [GROUPS*2*ACC_BITS-1:0] group_data;
  logic [GROUPS-1:0]            group_clip;
  logic [TAP_BITS-1:0]          drain_sel;
  logic                         sb_done;
  logic [2:0]                   sb_seg;
  logic [4:0]                   sb_index;
  logic [7:0]                   sb_global;
  logic                         sb_first_seg;
  logic                         sb_first_meas;
  logic                         sb_last;
  logic [TIME_BITS-1:0]         meas_t0;
  logic                         meas_lost;
  logic                         back_idle;

  srr_front u_front (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_en       (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .ks_data       (ks_data),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .cfg_ok        (cfg_ok),
    .cfg_pending   (cfg_pending),
    .cfg_nseg_m1   (cfg[CFG_NSEG +: 3]),
    .cfg_nsb_m1    (cfg[CFG_NSB +: 5]),
    .cfg_sb_period (cfg[CFG_SB_PERIOD +: 10]),
    .cfg_sb_words  (cfg[CFG_SB_WORDS +: 4]),
    .cfg_nco_freq  (cfg[CFG_NCO_FREQ +: 16]),
    .cfg_nco_phase (cfg[CFG_NCO_PHASE +: 16]),
    .drain_sel     (drain_sel),
    .group_data    (group_data),
    .group_clip    (group_clip),
    .sb_done       (sb_done),
    .sb_seg        (sb_seg),
    .sb_index      (sb_index),
    .sb_global     (sb_global),
    .sb_first_seg  (sb_first_seg),
    .sb_first_meas (sb_first_meas),
    .sb_last       (sb_last),
    .meas_t0       (meas_t0),
    .meas_lost     (meas_lost),
    .back_idle     (back_idle),
    .busy          (busy),
    .done_toggle   (done_toggle)
  );

  // BACK END
  srr_back u_back (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .cfg_nseg_m1     (cfg[CFG_NSEG +: 3]),
    .cfg_nsb_m1      (cfg[CFG_NSB +: 5]),
    .cfg_fp_thresh   (cfg[CFG_FP_THRESH +: 28]),
    .cfg_fp_shift    (cfg[CFG_FP_SHIFT +: 3]),
    .cfg_spread_max  (cfg[CFG_SPREAD_MAX +: 5]),
    .cfg_early       (cfg[CFG_EARLY +: 4]),
    .cfg_guard       (cfg[CFG_GUARD +: 3]),
    .cfg_early_shift (cfg[CFG_EARLY_SHIFT +: 5]),
    .cfg_ant_delay   (cfg[CFG_ANT_DELAY +: 16]),
    .cfg_readout     (cfg[CFG_READOUT]),
    .drain_sel       (drain_sel),
    .group_data      (group_data),
    .group_clip      (group_clip),
    .sb_done         (sb_done),
    .sb_seg          (sb_seg),
    .sb_index        (sb_index),
    .sb_global       (sb_global),
    .sb_first_seg    (sb_first_seg),
    .sb_first_meas   (sb_first_meas),
    .sb_last         (sb_last),
    .meas_t0         (meas_t0),
    .meas_lost       (meas_lost),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .back_idle       (back_idle),
    .last_status     (last_status),
    .fold_max        (fold_max)
  );

  // SCAN
  // The chains are stitched in the layout flow; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
