// Configuration ring on ring_clk with its update register, request and status capture.
module srr_ring
  import srr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // RING PINS
  input  logic                ring_si,
  input  logic                ring_shift,
  input  logic                ring_capture,
  input  logic                ring_update,
  output logic                ring_so,

  // UPDATE HANDSHAKE
  output logic [CFG_BITS-1:0] upd_data,
  output logic                req,
  input  logic                ack,

  // CORE STATUS
  input  logic                cfg_ok,
  input  logic                busy,
  input  logic                done_toggle,
  input  logic [7:0]          last_status,
  input  logic [6:0]          fold_max
);

  // PIN REGISTERS
  logic si_q;
  logic shift_q;
  logic capture_q;
  logic update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      si_q      <= 1'b0;
      shift_q   <= 1'b0;
      capture_q <= 1'b0;
      update_q  <= 1'b0;
    end else begin
      si_q      <= ring_si;
      shift_q   <= ring_shift;
      capture_q <= ring_capture;
      update_q  <= ring_update;
    end
  end

  logic [RING_BITS-1:0] ring_q;      // shift register, bit 0 drives ring_so

  // CORE SIGNAL SYNCHRONIZERS
  logic ack_sync;
  logic cfg_ok_sync;
  logic busy_sync;
  logic done_sync;

  srr_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  srr_sync u_cfg_ok_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ok),
    .q     (cfg_ok_sync)
  );

  // Busy resets high, so the status copy stays closed after a ring reset until the core has been seen idle.
  srr_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (busy),
    .q     (busy_sync)
  );

  srr_sync u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  // HANDSHAKE
  logic req_q;
  logic pending;
  logic accept;
  logic refuse;

  assign pending = req_q | ack_sync;
  assign accept  = update_q & ~pending;
  assign refuse  = update_q & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (accept) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // A refusal in the same cycle as a capture stays set, because that capture reads the old flag.
  logic refused_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= refuse | (refused_q & ~capture_q);
    end
  end

  // UPDATE REGISTER
  logic                upd_gclk;
  logic [CFG_BITS-1:0] upd_q;        // no reset, held while pending

  srr_clock_gate u_upd_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (upd_gclk)
  );

  always_ff @(posedge upd_gclk) begin
    upd_q <= ring_q[CFG_BITS-1:0];
  end

  // END OF A MEASUREMENT
  // The core flips done_toggle when busy falls, and holds the status pair from then until the next
  // measurement's result, so a copy made on the change is stable. The change is counted from the
  // third cycle after a ring reset, when the synchronizer and done_seen_q hold the core's value,
  // because the pair must read 0 after the reset until the core has been seen idle.
  logic       done_seen_q;
  logic [2:0] settle_q;
  logic       done_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen_q <= 1'b0;
      settle_q    <= '0;
    end else begin
      done_seen_q <= done_sync;
      settle_q    <= {settle_q[1:0], 1'b1};
    end
  end

  assign done_changed = settle_q[2] & (done_sync ^ done_seen_q);

  // STATUS COPY
  logic       copy_gclk;
  logic [7:0] last_status_q;
  logic [6:0] fold_max_q;

  srr_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (~busy_sync | done_changed),
    .test_en (test_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_status_q <= '0;
      fold_max_q    <= '0;
    end else begin
      last_status_q <= last_status;
      fold_max_q    <= fold_max;
    end
  end

  // STATUS WORD
  logic [STATUS_BITS-1:0] status;

  assign status[ST_REFUSED]           = refused_q;
  assign status[ST_PENDING]           = pending;
  assign status[ST_CFG_OK]            = cfg_ok_sync;
  assign status[ST_BUSY]              = busy_sync;
  assign status[ST_LAST_STATUS +: 8]  = last_status_q;
  assign status[ST_FOLD_MAX +: 7]     = fold_max_q;

  // SHIFT REGISTER
  logic ring_gclk;

  srr_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (capture_q | shift_q),
    .test_en (test_en),
    .gclk    (ring_gclk)
  );

  always_ff @(posedge ring_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else if (capture_q) begin
      ring_q <= {status, upd_q};
    end else begin
      ring_q <= {si_q, ring_q[RING_BITS-1:1]};
    end
  end

  // OUTPUTS
  assign ring_so  = ring_q[0];
  assign upd_data = upd_q;
  assign req      = req_q;

endmodule
