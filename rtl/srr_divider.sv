// Sequential restoring divider, one quotient bit per cycle.
module srr_divider #(
  parameter int DIVIDEND_BITS = 32,
  parameter int DIVISOR_BITS  = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     busy,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_BITS = width_of(DIVIDEND_BITS - 1);

  // The quotient register starts as the dividend and shifts its bits out as quotient bits enter.
  logic [DIVISOR_BITS-1:0] divisor_q;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [COUNT_BITS-1:0]   count;
  logic [DIVISOR_BITS:0]   trial;
  logic                    fits;
  logic                    divide_clk;

  assign trial = {remainder, quotient[DIVIDEND_BITS-1]};
  assign fits  = trial >= {1'b0, divisor_q};

  srr_clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (start | busy),
    .test_en (test_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      divisor_q <= '0;
      remainder <= '0;
      count     <= '0;
      quotient  <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      divisor_q <= divisor;
      remainder <= '0;
      count     <= COUNT_BITS'(DIVIDEND_BITS - 1);
      quotient  <= dividend;
    end else if (busy) begin
      remainder <= fits ? DIVISOR_BITS'(trial - {1'b0, divisor_q}) : DIVISOR_BITS'(trial);
      quotient  <= {quotient[DIVIDEND_BITS-2:0], fits};
      count     <= count - 1'b1;
      if (count == '0) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
