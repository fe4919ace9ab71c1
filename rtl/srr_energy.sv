// Squarer pair: I^2 + Q^2 of one {Q, I} word in three pipeline stages.
module srr_energy
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  in_valid,
  input  logic [2*ACC_BITS-1:0] word,       // {Q, I}
  output logic                  out_valid,
  output logic [2*ACC_BITS-1:0] energy
);

  localparam int MAG_BITS  = ACC_BITS - 1;
  localparam int LOW_BITS  = (MAG_BITS + 1) / 2;
  localparam int HIGH_BITS = MAG_BITS - LOW_BITS;

  // Square of a LOW_BITS-bit value, with each cross product entered once at double weight.
  function automatic logic [2*LOW_BITS-1:0] square(input logic [LOW_BITS-1:0] value);
    logic [2*LOW_BITS-1:0] sum;
    logic [2*LOW_BITS-1:0] row;
    sum = '0;
    for (int i = 0; i < LOW_BITS; i++) begin
      row = (2*LOW_BITS)'(value[i]) << (2 * i);
      for (int j = i + 1; j < LOW_BITS; j++) begin
        row = row | ((2*LOW_BITS)'(value[i] & value[j]) << (i + j + 1));
      end
      sum = sum + row;
    end
    return sum;
  endfunction

  // MAGNITUDES
  // The ones' complement m of a negative operand is |x| - 1, so x^2 = m^2 + 2m + 1. Using it
  // keeps a carry chain out of the first stage. m is split into upper and lower halves.
  logic                 i_sign;
  logic                 q_sign;
  logic [MAG_BITS-1:0]  i_mag;
  logic [MAG_BITS-1:0]  q_mag;
  logic [HIGH_BITS-1:0] i_high;
  logic [LOW_BITS-1:0]  i_low;
  logic [HIGH_BITS-1:0] q_high;
  logic [LOW_BITS-1:0]  q_low;

  assign i_sign = word[ACC_BITS-1];
  assign q_sign = word[2*ACC_BITS-1];
  assign i_mag  = word[MAG_BITS-1:0] ^ {MAG_BITS{i_sign}};
  assign q_mag  = word[ACC_BITS+MAG_BITS-1:ACC_BITS] ^ {MAG_BITS{q_sign}};
  assign i_high = i_mag[MAG_BITS-1:LOW_BITS];
  assign i_low  = i_mag[LOW_BITS-1:0];
  assign q_high = q_mag[MAG_BITS-1:LOW_BITS];
  assign q_low  = q_mag[LOW_BITS-1:0];

  // STAGE 1: HALF PRODUCTS
  logic                       product_valid;
  logic [2*HIGH_BITS-1:0]     i_high_square;
  logic [2*HIGH_BITS-1:0]     q_high_square;
  logic [MAG_BITS-1:0]        i_cross;
  logic [MAG_BITS-1:0]        q_cross;
  logic [2*LOW_BITS:0]        i_low_square;       // plus the sign correction
  logic [2*LOW_BITS:0]        q_low_square;
  logic                       product_clk;

  srr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_high_square <= '0;
      q_high_square <= '0;
      i_cross       <= '0;
      q_cross       <= '0;
      i_low_square  <= '0;
      q_low_square  <= '0;
    end else begin
      i_high_square <= (2*HIGH_BITS)'(square(LOW_BITS'(i_high)));
      q_high_square <= (2*HIGH_BITS)'(square(LOW_BITS'(q_high)));
      i_cross       <= {{LOW_BITS{1'b0}}, i_high} * {{HIGH_BITS{1'b0}}, i_low};
      q_cross       <= {{LOW_BITS{1'b0}}, q_high} * {{HIGH_BITS{1'b0}}, q_low};
      i_low_square  <= {1'b0, square(i_low)} + (i_sign ? {1'b0, i_mag, 1'b1} : '0);
      q_low_square  <= {1'b0, square(q_low)} + (q_sign ? {1'b0, q_mag, 1'b1} : '0);
    end
  end

  // STAGE 2: PAIR SUMS
  logic                       sum_valid;
  logic [2*HIGH_BITS:0]       high_sum;
  logic [MAG_BITS:0]          cross_sum;
  logic [2*LOW_BITS+1:0]      low_sum;
  logic                       sum_clk;

  srr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum  <= '0;
      cross_sum <= '0;
      low_sum   <= '0;
    end else begin
      high_sum  <= {1'b0, i_high_square} + {1'b0, q_high_square};
      cross_sum <= {1'b0, i_cross} + {1'b0, q_cross};
      low_sum   <= {1'b0, i_low_square} + {1'b0, q_low_square};
    end
  end

  // STAGE 3: ENERGY
  logic energy_clk;

  srr_clock_gate u_energy_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .test_en (test_en),
    .gclk    (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= ((2*ACC_BITS)'(high_sum) << (2 * LOW_BITS))
              + ((2*ACC_BITS)'(cross_sum) << (LOW_BITS + 1))
              + (2*ACC_BITS)'(low_sum);
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid     <= product_valid;
      out_valid     <= sum_valid;
    end
  end

endmodule
