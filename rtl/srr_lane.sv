// One correlator lane: four-term ternary sum, then a saturating accumulator with clear.
module srr_lane
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    sum_en,
  input  logic                    acc_en,
  input  logic                    acc_first,
  input  logic [7:0]              chips,     // chip i at [2i +: 2] as {minus, plus}
  input  logic [4*2*SMP_BITS-1:0] samples,   // term i at [14(3-i) +: 14] as {Q, I}
  output logic [2*ACC_BITS-1:0]   acc,       // {Q, I}
  output logic                    clip       // an add of this sub-burst passed a rail
);

  // The expander sets at most one chip of a group to +1 and at most one to -1, so each side of
  // the sum is a plain select and the sum, within -127 to 127, needs one subtraction.
  localparam int SUM_BITS = 8;

  function automatic logic [SMP_BITS-1:0] select(input logic [3:0]            picks,
                                                 input logic [4*SMP_BITS-1:0] values);
    logic [SMP_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      value = value | (values[SMP_BITS*(3-i) +: SMP_BITS] & {SMP_BITS{picks[i]}});
    end
    return value;
  endfunction

  function automatic logic [SUM_BITS-1:0] ternary_sum(input logic [7:0]            weights,
                                                      input logic [4*SMP_BITS-1:0] values);
    logic [3:0] plus;
    logic [3:0] minus;
    for (int i = 0; i < 4; i++) begin
      plus[i] = weights[2*i];
      minus[i] = weights[2*i+1];
    end
    return SUM_BITS'(signed'(select(plus, values))) - SUM_BITS'(signed'(select(minus, values)));
  endfunction

  function automatic logic [ACC_BITS-1:0] accumulate(input logic [ACC_BITS-1:0] total,
                                                     input logic [SUM_BITS-1:0] addend);
    logic [ACC_BITS:0] wide;
    wide = {total[ACC_BITS-1], total} + (ACC_BITS+1)'(signed'(addend));
    if (wide[ACC_BITS] != wide[ACC_BITS-1]) begin
      return {wide[ACC_BITS], {(ACC_BITS-1){~wide[ACC_BITS]}}};
    end
    return wide[ACC_BITS-1:0];
  endfunction

  function automatic logic overflows(input logic [ACC_BITS-1:0] total,
                                     input logic [SUM_BITS-1:0] addend);
    logic [ACC_BITS:0] wide;
    wide = {total[ACC_BITS-1], total} + (ACC_BITS+1)'(signed'(addend));
    return wide[ACC_BITS] != wide[ACC_BITS-1];
  endfunction

  // SPLIT INTO I AND Q
  logic [4*SMP_BITS-1:0] samples_i;
  logic [4*SMP_BITS-1:0] samples_q;

  for (genvar i = 0; i < 4; i++) begin : g_split
    assign samples_i[SMP_BITS*i +: SMP_BITS] = samples[2*SMP_BITS*i +: SMP_BITS];
    assign samples_q[SMP_BITS*i +: SMP_BITS] = samples[2*SMP_BITS*i+SMP_BITS +: SMP_BITS];
  end

  // STAGE 1: TERNARY SUM
  logic                sum_clk;
  logic [SUM_BITS-1:0] sum_i_q;
  logic [SUM_BITS-1:0] sum_q_q;

  srr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_en),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      sum_i_q <= ternary_sum(chips, samples_i);
      sum_q_q <= ternary_sum(chips, samples_q);
    end
  end

  // STAGE 2: ACCUMULATE WITH CLEAR
  // A clamped accumulator lowers its tap's energy without saturating ENG, so the clip is kept
  // beside it and drained with it, and the check rejects the measurement.
  logic                acc_clk;
  logic [ACC_BITS-1:0] acc_i_q;
  logic [ACC_BITS-1:0] acc_q_q;
  logic                clip_q;

  srr_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_en),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i_q <= '0;
      acc_q_q <= '0;
      clip_q  <= 1'b0;
    end else begin
      acc_i_q <= acc_first ? ACC_BITS'(signed'(sum_i_q)) : accumulate(acc_i_q, sum_i_q);
      acc_q_q <= acc_first ? ACC_BITS'(signed'(sum_q_q)) : accumulate(acc_q_q, sum_q_q);
      clip_q  <= !acc_first && (clip_q || overflows(acc_i_q, sum_i_q) || overflows(acc_q_q, sum_q_q));
    end
  end

  assign acc  = {acc_q_q, acc_i_q};
  assign clip = clip_q;

endmodule
