// Profile fold: coherent, energy and raw updates of one drained sub-burst, and its first path.
module srr_fold
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic [27:0]           cfg_fp_thresh,

  // SUB-BURST
  input  logic                  sb_done,
  input  logic [2:0]            sb_seg,
  input  logic [4:0]            sb_slot,          // sub-burst number modulo 32
  input  logic                  sb_first_seg,
  input  logic                  sb_first_meas,
  input  logic                  sb_last,
  input  logic [2*ACC_BITS-1:0] word,             // drain register, {Q, I}
  input  logic                  word_clip,

  // MEMORIES
  input  logic [31:0]           coh_rdata,
  input  logic [31:0]           eng_rdata,
  output logic                  coh_enable,
  output logic                  eng_enable,
  output logic                  pair_write,       // COH and ENG write together
  output logic [7:0]            coh_addr,
  output logic [7:0]            eng_addr,
  output logic [31:0]           coh_wdata,
  output logic [31:0]           eng_wdata,
  output logic [3:0]            raw_enable,
  output logic [7:0]            raw_addr,
  output logic [31:0]           raw_wdata,

  // SQUARER PAIR, LENT TO THE CHECK
  input  logic                  share_select,
  input  logic                  share_valid,
  input  logic [2*ACC_BITS-1:0] share_word,
  output logic                  energy_valid,
  output logic [2*ACC_BITS-1:0] energy,

  // STATUS
  output logic                  busy,
  output logic                  final_done,       // last cycle of the measurement's final fold
  output logic                  fp_found,
  output logic [TAP_BITS-1:0]   fp_min,
  output logic [TAP_BITS-1:0]   fp_max,
  output logic [6:0]            fold_longest,     // longest fold of the measurement, cycles
  output logic                  clipped           // a lane clipped in a sub-burst of the measurement
);

  // Step s of the fold is the s-th cycle after sb_done. The drain delivers tap k at step 2k+2
  // and the squarer pair its energy at 2k+5. COH and ENG read tap k at step 2k+3, form the sums
  // at 2k+5 and write at 2k+6, so they read on odd and write on even steps.
  localparam int LAST_STEP = 2 * LANES + 4;

  // SUB-BURST CAPTURE
  logic [2:0] seg_q;
  logic [4:0] slot_q;
  logic       first_seg_q;
  logic       first_meas_q;
  logic       last_q;
  logic       capture_clk;

  srr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (sb_done),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_q        <= '0;
      slot_q       <= '0;
      first_seg_q  <= 1'b0;
      first_meas_q <= 1'b0;
      last_q       <= 1'b0;
    end else begin
      seg_q        <= sb_seg;
      slot_q       <= sb_slot;
      first_seg_q  <= sb_first_seg;
      first_meas_q <= sb_first_meas;
      last_q       <= sb_last;
    end
  end

  // STEP COUNTER
  // The fold ends at LAST_STEP, so the count never reaches 127, where the ring field saturates.
  logic [6:0] step;
  logic [5:0] half;
  logic       odd;
  logic       fold_end;
  logic       sequence_clk;

  assign half     = step[6:1];
  assign odd      = step[0];
  assign fold_end = busy & (step == 7'(LAST_STEP));

  srr_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (sb_done | busy),
    .test_en (test_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (sb_done) begin
      busy <= 1'b1;
      step <= 7'd1;
    end else if (fold_end) begin
      busy <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  assign final_done = fold_end & last_q;

  // SCHEDULE
  // word_step: a drained word is present, the squarer pair takes it and its reads are set up
  // raw_step:  the word moves to the RAW register and its RAW write is set up
  // sum_step:  the sums are formed and their writes are set up
  logic                word_step;
  logic                raw_step;
  logic                sum_step;
  logic [TAP_BITS-1:0] tap_next;
  logic [TAP_BITS-1:0] raw_tap_next;
  logic [TAP_BITS-1:0] sum_tap;

  assign word_step    = busy & !odd & (half >= 6'd1) & (half <= 6'(LANES));
  assign raw_step     = busy & odd & (half >= 6'd1) & (half <= 6'(LANES));
  assign sum_step     = busy & odd & (half >= 6'd2) & (half <= 6'(LANES + 1));
  assign tap_next     = odd ? TAP_BITS'(half - 6'd2) : TAP_BITS'(half - 6'd1);
  assign raw_tap_next = TAP_BITS'(half - 6'd1);
  assign sum_tap      = TAP_BITS'(half - 6'd2);

  // MEMORY CONTROL
  logic [TAP_BITS-1:0] tap_q;
  logic [TAP_BITS-1:0] raw_tap_q;
  logic                control_clk;

  srr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_enable <= 1'b0;
      eng_enable <= 1'b0;
      pair_write <= 1'b0;
      raw_enable <= '0;
      tap_q      <= '0;
      raw_tap_q  <= '0;
    end else begin
      coh_enable <= (word_step & !first_seg_q) | sum_step;
      eng_enable <= (word_step & !first_meas_q) | sum_step;
      pair_write <= sum_step;
      raw_enable <= raw_step ? 4'(1 << slot_q[4:3]) : 4'd0;
      tap_q      <= tap_next;
      raw_tap_q  <= raw_tap_next;
    end
  end

  assign coh_addr = {seg_q, tap_q};
  assign eng_addr = {3'd0, tap_q};
  assign raw_addr = {slot_q[2:0], raw_tap_q};

  // RAW WORD
  // The drained word is held here for the RAW write and for the COH sum two cycles later.
  logic [2*ACC_BITS-1:0] raw_word;
  logic [15:0]           new_i;
  logic [15:0]           new_q;
  logic                  raw_clk;

  srr_clock_gate u_raw_gate (
    .clk     (clk),
    .enable  (raw_step),
    .test_en (test_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_word <= '0;
    end else begin
      raw_word <= word;
    end
  end

  assign new_i     = {{(16-ACC_BITS){raw_word[ACC_BITS-1]}}, raw_word[ACC_BITS-1:0]};
  assign new_q     = {{(16-ACC_BITS){raw_word[2*ACC_BITS-1]}}, raw_word[2*ACC_BITS-1:ACC_BITS]};
  assign raw_wdata = {new_q, new_i};

  // SQUARER PAIR
  srr_energy u_energy (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (share_select ? share_valid : word_step),
    .word      (share_select ? share_word : word),
    .out_valid (energy_valid),
    .energy    (energy)
  );

  // SUMS
  function automatic logic [15:0] add_sat16(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  logic [31:0] coh_old;
  logic [32:0] eng_sum;
  logic        sum_clk;

  assign coh_old = first_seg_q ? 32'd0 : coh_rdata;
  assign eng_sum = {1'b0, first_meas_q ? 32'd0 : eng_rdata} + {5'd0, energy};

  srr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_step),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_wdata <= '0;
      eng_wdata <= '0;
    end else begin
      coh_wdata <= {add_sat16(coh_old[31:16], new_q), add_sat16(coh_old[15:0], new_i)};
      eng_wdata <= eng_sum[32] ? 32'hffff_ffff : eng_sum[31:0];
    end
  end

  // SUB-BURST FIRST PATH
  logic sb_hit;
  logic hit;
  logic path_clk;

  assign hit = sum_step & !sb_hit & (energy >= cfg_fp_thresh);

  srr_clock_gate u_path_gate (
    .clk     (clk),
    .enable  (sb_done | hit),
    .test_en (test_en),
    .gclk    (path_clk)
  );

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_hit   <= 1'b0;
      fp_found <= 1'b0;
      fp_min   <= '0;
      fp_max   <= '0;
    end else if (sb_done) begin
      sb_hit <= 1'b0;
      if (sb_first_meas) begin
        fp_found <= 1'b0;
      end
    end else if (hit) begin
      sb_hit   <= 1'b1;
      fp_found <= 1'b1;
      if (!fp_found || sum_tap < fp_min) begin
        fp_min <= sum_tap;
      end
      if (!fp_found || sum_tap > fp_max) begin
        fp_max <= sum_tap;
      end
    end
  end

  // CLIPPED LANE
  logic clip_hit;
  logic clip_clk;

  assign clip_hit = word_step & word_clip;

  srr_clock_gate u_clip_gate (
    .clk     (clk),
    .enable  ((sb_done & sb_first_meas) | clip_hit),
    .test_en (test_en),
    .gclk    (clip_clk)
  );

  always_ff @(posedge clip_clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= !sb_done;
    end
  end

  // LONGEST FOLD
  logic longest_clk;

  srr_clock_gate u_longest_gate (
    .clk     (clk),
    .enable  (fold_end),
    .test_en (test_en),
    .gclk    (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_longest <= '0;
    end else if (first_meas_q || step >= fold_longest) begin
      fold_longest <= step + 1'b1;
    end
  end

endmodule
