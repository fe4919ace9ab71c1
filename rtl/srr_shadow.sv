// Core side of the configuration handshake: shadow registers and configuration check.
module srr_shadow
  import srr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // UPDATE HANDSHAKE
  input  logic [CFG_BITS-1:0] upd_data,
  input  logic                req,
  output logic                ack,

  // CORE
  input  logic                busy,
  output logic [CFG_BITS-1:0] cfg,
  output logic                cfg_ok,
  output logic                pending
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  srr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // LOAD
  logic ack_q;
  logic pending_q;
  logic load;

  assign pending = req_sync & ~ack_q;

  // The load waits until pending has been high for a cycle, so ks_ready is already low and no keystream word can be taken at the loading edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending;
    end
  end

  assign load = pending & pending_q & ~busy;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (load) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // SHADOW
  logic                shadow_gclk;
  logic [CFG_BITS-1:0] shadow_q;     // no reset, qualified by valid_q

  srr_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    shadow_q <= upd_data;
  end

  // FIELD CHECK
  logic [3:0]  sb_words;
  logic [9:0]  sb_period;
  logic [3:0]  early;
  logic [2:0]  guard;
  logic [10:0] sb_span;
  logic        legal;

  assign sb_words  = shadow_q[CFG_SB_WORDS +: 4];
  assign sb_period = shadow_q[CFG_SB_PERIOD +: 10];
  assign early     = shadow_q[CFG_EARLY +: 4];
  assign guard     = shadow_q[CFG_GUARD +: 3];

  // window plus drain
  assign sb_span = 11'({sb_words, 3'b000}) + 11'(2 * LANES + 2);

  assign legal = (sb_words != 4'd0)
               & (sb_period >= 10'(MIN_PERIOD))
               & (sb_span <= {1'b0, sb_period})
               & (early != 4'd0)
               & (early <= 4'd8)
               & ({1'b0, guard} < early);

  // VALID AND CFG_OK
  logic valid_q;
  logic cfg_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end
  end

  // cfg_ok drops for the cycle after a load, while the check is made on the new fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ok_q <= 1'b0;
    end else begin
      cfg_ok_q <= valid_q & legal & ~load;
    end
  end

  // OUTPUTS
  assign ack    = ack_q;
  assign cfg    = shadow_q;
  assign cfg_ok = cfg_ok_q;

endmodule
