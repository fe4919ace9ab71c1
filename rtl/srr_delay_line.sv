// Delay line of derotated samples along the lane strip, four positions a cycle.
module srr_delay_line
  import srr_pkg::*;
#(
  localparam int SAMPLE_BITS = 2 * SMP_BITS,
  localparam int POSITIONS   = LANES + 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_en,
  input  logic                             en,
  input  logic                             sample_span,
  input  logic [4*SAMPLE_BITS-1:0]         newest,   // derotator register, sample i at [14i +: 14]
  output logic [POSITIONS*SAMPLE_BITS-1:0] taps      // position q at [14q +: 14], q = 0 newest
);

  // NEWEST GROUP
  // Positions 0 to 3 are the derotator's output register, so only the older LANES - 1 positions
  // are held here. Position q holds sample 4n + 3 - q of the newest group n.
  for (genvar i = 0; i < 4; i++) begin : g_newest
    assign taps[(3-i)*SAMPLE_BITS +: SAMPLE_BITS] = newest[i*SAMPLE_BITS +: SAMPLE_BITS];
  end

  // OLDER POSITIONS
  // One clock gate per slot of four positions keeps each gated clock local to its lane group. The
  // slots shift only in the sample span, since no lane reads a sample from outside it.
  logic shift_en;

  assign shift_en = en & sample_span;

  for (genvar slot = 1; 4 * slot < POSITIONS; slot++) begin : g_slot
    localparam int FIRST = 4 * slot;
    localparam int COUNT = (POSITIONS - FIRST < 4) ? POSITIONS - FIRST : 4;

    logic                         slot_clk;
    logic [COUNT*SAMPLE_BITS-1:0] slot_q;

    srr_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (shift_en),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= taps[(FIRST-4)*SAMPLE_BITS +: COUNT*SAMPLE_BITS];
      end
    end

    assign taps[FIRST*SAMPLE_BITS +: COUNT*SAMPLE_BITS] = slot_q;
  end

endmodule
