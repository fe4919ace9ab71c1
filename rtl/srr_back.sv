// Back end: drain, fold, check and result around the six profile SRAMs.
module srr_back
  import srr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // CONFIGURATION
  input  logic [2:0]                   cfg_nseg_m1,
  input  logic [4:0]                   cfg_nsb_m1,
  input  logic [27:0]                  cfg_fp_thresh,
  input  logic [2:0]                   cfg_fp_shift,
  input  logic [4:0]                   cfg_spread_max,
  input  logic [3:0]                   cfg_early,
  input  logic [2:0]                   cfg_guard,
  input  logic [4:0]                   cfg_early_shift,
  input  logic [15:0]                  cfg_ant_delay,
  input  logic                         cfg_readout,

  // FRONT END
  output logic [TAP_BITS-1:0]          drain_sel,
  input  logic [GROUPS*2*ACC_BITS-1:0] group_data,
  input  logic [GROUPS-1:0]            group_clip,
  input  logic                         sb_done,
  input  logic [2:0]                   sb_seg,
  input  logic [4:0]                   sb_index,
  input  logic [7:0]                   sb_global,
  input  logic                         sb_first_seg,
  input  logic                         sb_first_meas,
  input  logic                         sb_last,
  input  logic [TIME_BITS-1:0]         meas_t0,
  input  logic                         meas_lost,

  // RESULT PORT
  output logic [63:0]                  res_data,
  output logic                         res_valid,
  input  logic                         res_ready,

  // STATUS
  output logic                         back_idle,
  output logic [7:0]                   last_status,
  output logic [6:0]                   fold_max
);

  // DRAIN
  logic [2*ACC_BITS-1:0] drain_word;
  logic                  drain_clip;

  srr_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sb_done    (sb_done),
    .group_data (group_data),
    .group_clip (group_clip),
    .drain_sel  (drain_sel),
    .word       (drain_word),
    .word_clip  (drain_clip)
  );

  // FOLD
  logic [31:0]           coh_rdata;
  logic [31:0]           eng_rdata;
  logic [3:0][31:0]      raw_rdata;
  logic                  fold_coh_enable;
  logic                  fold_eng_enable;
  logic                  fold_write;
  logic [7:0]            fold_coh_addr;
  logic [7:0]            fold_eng_addr;
  logic [31:0]           fold_coh_wdata;
  logic [31:0]           fold_eng_wdata;
  logic [3:0]            fold_raw_enable;
  logic [7:0]            fold_raw_addr;
  logic [31:0]           fold_raw_wdata;
  logic                  share_select;
  logic                  share_valid;
  logic [2*ACC_BITS-1:0] share_word;
  logic                  share_energy_valid;
  logic [2*ACC_BITS-1:0] share_energy;
  logic                  fold_busy;
  logic                  final_done;
  logic                  fp_found;
  logic [TAP_BITS-1:0]   fp_min;
  logic [TAP_BITS-1:0]   fp_max;
  logic [6:0]            fold_longest;
  logic                  clipped;

  // sb_index is not needed: sb_seg, sb_first_seg and sb_global[4:0] give every address.
  srr_fold u_fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .cfg_fp_thresh (cfg_fp_thresh),
    .sb_done       (sb_done),
    .sb_seg        (sb_seg),
    .sb_slot       (sb_global[4:0]),
    .sb_first_seg  (sb_first_seg),
    .sb_first_meas (sb_first_meas),
    .sb_last       (sb_last),
    .word          (drain_word),
    .word_clip     (drain_clip),
    .coh_rdata     (coh_rdata),
    .eng_rdata     (eng_rdata),
    .coh_enable    (fold_coh_enable),
    .eng_enable    (fold_eng_enable),
    .pair_write    (fold_write),
    .coh_addr      (fold_coh_addr),
    .eng_addr      (fold_eng_addr),
    .coh_wdata     (fold_coh_wdata),
    .eng_wdata     (fold_eng_wdata),
    .raw_enable    (fold_raw_enable),
    .raw_addr      (fold_raw_addr),
    .raw_wdata     (fold_raw_wdata),
    .share_select  (share_select),
    .share_valid   (share_valid),
    .share_word    (share_word),
    .energy_valid  (share_energy_valid),
    .energy        (share_energy),
    .busy          (fold_busy),
    .final_done    (final_done),
    .fp_found      (fp_found),
    .fp_min        (fp_min),
    .fp_max        (fp_max),
    .fold_longest  (fold_longest),
    .clipped       (clipped)
  );

  // CHECK
  logic        check_eng_enable;
  logic [7:0]  check_eng_addr;
  logic [3:0]  check_raw_enable;
  logic [7:0]  check_raw_addr;
  logic        result_write;
  logic [63:0] result_word;
  logic        check_busy;

  srr_check u_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .cfg_nseg_m1        (cfg_nseg_m1),
    .cfg_nsb_m1         (cfg_nsb_m1),
    .cfg_fp_shift       (cfg_fp_shift),
    .cfg_spread_max     (cfg_spread_max),
    .cfg_early          (cfg_early),
    .cfg_guard          (cfg_guard),
    .cfg_early_shift    (cfg_early_shift),
    .cfg_ant_delay      (cfg_ant_delay),
    .start              (final_done),
    .meas_t0            (meas_t0),
    .meas_lost          (meas_lost),
    .fp_found           (fp_found),
    .fp_min             (fp_min),
    .fp_max             (fp_max),
    .clipped            (clipped),
    .eng_rdata          (eng_rdata),
    .raw_rdata          (raw_rdata),
    .eng_enable         (check_eng_enable),
    .eng_addr           (check_eng_addr),
    .raw_enable         (check_raw_enable),
    .raw_addr           (check_raw_addr),
    .share_select       (share_select),
    .share_valid        (share_valid),
    .share_word         (share_word),
    .share_energy_valid (share_energy_valid),
    .share_energy       (share_energy),
    .result_write       (result_write),
    .result_word        (result_word),
    .busy               (check_busy)
  );

  // RESULT AND READ-OUT
  logic       readout_coh_enable;
  logic       readout_eng_enable;
  logic [7:0] readout_addr;
  logic       result_busy;

  srr_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .cfg_nseg_m1  (cfg_nseg_m1),
    .cfg_readout  (cfg_readout),
    .result_write (result_write),
    .result_word  (result_word),
    .fold_longest (fold_longest),
    .coh_rdata    (coh_rdata),
    .eng_rdata    (eng_rdata),
    .coh_enable   (readout_coh_enable),
    .eng_enable   (readout_eng_enable),
    .read_addr    (readout_addr),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .busy         (result_busy),
    .last_status  (last_status),
    .fold_max     (fold_max)
  );

  assign back_idle = !(sb_done | fold_busy | check_busy | result_busy);

  // SRAM PIN MUXES
  // Fold, check and read-out never overlap, and each keeps its enables low outside its own
  // phase, so the enables select the address.
  logic       coh_enable;
  logic [7:0] coh_addr;
  logic       eng_enable;
  logic [7:0] eng_addr;
  logic [3:0] raw_enable;
  logic [7:0] raw_addr [4];

  assign coh_enable = fold_coh_enable | readout_coh_enable;
  assign coh_addr   = ({8{fold_coh_enable}} & fold_coh_addr)
                    | ({8{readout_coh_enable}} & readout_addr);

  assign eng_enable = fold_eng_enable | check_eng_enable | readout_eng_enable;
  assign eng_addr   = ({8{fold_eng_enable}} & fold_eng_addr)
                    | ({8{check_eng_enable}} & check_eng_addr)
                    | ({8{readout_eng_enable}} & readout_addr);

  assign raw_enable = fold_raw_enable | check_raw_enable;

  for (genvar bank = 0; bank < 4; bank++) begin : g_raw_addr
    assign raw_addr[bank] = ({8{fold_raw_enable[bank]}} & fold_raw_addr)
                          | ({8{check_raw_enable[bank]}} & check_raw_addr);
  end

  // SRAMS
  srr_sram u_mem_raw0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (raw_enable[0]),
    .write   (fold_raw_enable[0]),
    .addr    (raw_addr[0]),
    .wdata   (fold_raw_wdata),
    .rdata   (raw_rdata[0])
  );

  srr_sram u_mem_raw1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (raw_enable[1]),
    .write   (fold_raw_enable[1]),
    .addr    (raw_addr[1]),
    .wdata   (fold_raw_wdata),
    .rdata   (raw_rdata[1])
  );

  srr_sram u_mem_raw2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (raw_enable[2]),
    .write   (fold_raw_enable[2]),
    .addr    (raw_addr[2]),
    .wdata   (fold_raw_wdata),
    .rdata   (raw_rdata[2])
  );

  srr_sram u_mem_raw3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (raw_enable[3]),
    .write   (fold_raw_enable[3]),
    .addr    (raw_addr[3]),
    .wdata   (fold_raw_wdata),
    .rdata   (raw_rdata[3])
  );

  srr_sram u_mem_coh (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (coh_enable),
    .write   (fold_write),
    .addr    (coh_addr),
    .wdata   (fold_coh_wdata),
    .rdata   (coh_rdata)
  );

  srr_sram u_mem_eng (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (eng_enable),
    .write   (fold_write),
    .addr    (eng_addr),
    .wdata   (fold_eng_wdata),
    .rdata   (eng_rdata)
  );

endmodule
