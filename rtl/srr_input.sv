// Sample pin registers, NCO and the four-stage derotator.
module srr_input
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic [47:0]             smp_data,
  input  logic                    smp_valid,
  input  logic                    en,
  input  logic                    sample_span,
  input  logic                    idle_next,
  input  logic [15:0]             cfg_nco_freq,
  input  logic [15:0]             cfg_nco_phase,
  output logic                    smp_valid_q,
  output logic [4*2*SMP_BITS-1:0] drot_q          // sample i at [14i +: 14] as {Q, I}
);

  // QUARTER-WAVE SINE TABLE
  // S[a] = round(63 sin(2 pi a / 256)), half away from zero, with a = 64 as the default arm.
  function automatic logic [5:0] sine_table(input logic [6:0] index);
    case (index)
      7'd0:  return 6'd0;
      7'd1:  return 6'd2;
      7'd2:  return 6'd3;
      7'd3:  return 6'd5;
      7'd4:  return 6'd6;
      7'd5:  return 6'd8;
      7'd6:  return 6'd9;
      7'd7:  return 6'd11;
      7'd8:  return 6'd12;
      7'd9:  return 6'd14;
      7'd10: return 6'd15;
      7'd11: return 6'd17;
      7'd12: return 6'd18;
      7'd13: return 6'd20;
      7'd14: return 6'd21;
      7'd15: return 6'd23;
      7'd16: return 6'd24;
      7'd17: return 6'd26;
      7'd18: return 6'd27;
      7'd19: return 6'd28;
      7'd20: return 6'd30;
      7'd21: return 6'd31;
      7'd22: return 6'd32;
      7'd23: return 6'd34;
      7'd24: return 6'd35;
      7'd25: return 6'd36;
      7'd26: return 6'd38;
      7'd27: return 6'd39;
      7'd28: return 6'd40;
      7'd29: return 6'd41;
      7'd30: return 6'd42;
      7'd31: return 6'd43;
      7'd32: return 6'd45;
      7'd33: return 6'd46;
      7'd34: return 6'd47;
      7'd35: return 6'd48;
      7'd36: return 6'd49;
      7'd37: return 6'd50;
      7'd38: return 6'd51;
      7'd39: return 6'd52;
      7'd40: return 6'd52;
      7'd41: return 6'd53;
      7'd42: return 6'd54;
      7'd43: return 6'd55;
      7'd44: return 6'd56;
      7'd45: return 6'd56;
      7'd46: return 6'd57;
      7'd47: return 6'd58;
      7'd48: return 6'd58;
      7'd49: return 6'd59;
      7'd50: return 6'd59;
      7'd51: return 6'd60;
      7'd52: return 6'd60;
      7'd53: return 6'd61;
      7'd54: return 6'd61;
      7'd55: return 6'd61;
      7'd56: return 6'd62;
      7'd57: return 6'd62;
      7'd58: return 6'd62;
      7'd59: return 6'd63;
      7'd60: return 6'd63;
      7'd61: return 6'd63;
      7'd62: return 6'd63;
      7'd63: return 6'd63;
      default: return 6'd63;
    endcase
  endfunction

  // A negated product is its ones' complement here plus a carry-in at the sum, so that each
  // rotated output is a single adder tree.
  function automatic logic [12:0] product(input logic [5:0] sample,
                                          input logic [5:0] magnitude,
                                          input logic       negate);
    return 13'(signed'(sample) * signed'({1'b0, magnitude})) ^ {13{negate}};
  endfunction

  function automatic logic [SMP_BITS-1:0] clamp(input logic [7:0] value);
    return (value[7] == value[6]) ? value[6:0] : {value[7], {6{~value[7]}}};
  endfunction

  // PIN REGISTERS
  logic        smp_clk;
  logic [47:0] smp_data_q;

  srr_clock_gate u_smp_gate (
    .clk     (clk),
    .enable  (smp_valid),
    .test_en (test_en),
    .gclk    (smp_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q <= '0;
    end else begin
      smp_data_q <= smp_data;
    end
  end

  // IDLE FLAG
  // A local copy of the sequencer's idle state. Taken from the sequencer's state register, idle
  // crossed about 750 um of wire ahead of the NCO adder and set the block's worst setup path.
  logic idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= idle_next;
    end
  end

  // NCO
  // The first group of a measurement takes its phase straight from the configuration, so the
  // NCO register only moves on en and never needs a load while idle.
  logic        nco_clk;
  logic [15:0] nco_q;
  logic [15:0] phase_base;
  logic [15:0] freq_triple;
  logic [15:0] phase [4];

  assign phase_base = idle_q ? cfg_nco_phase : nco_q;
  assign freq_triple = cfg_nco_freq + {cfg_nco_freq[14:0], 1'b0};

  assign phase[0] = phase_base;
  assign phase[1] = phase_base + cfg_nco_freq;
  assign phase[2] = phase_base + {cfg_nco_freq[14:0], 1'b0};
  assign phase[3] = phase_base + freq_triple;

  srr_clock_gate u_nco_gate (
    .clk     (clk),
    .enable  (en),
    .test_en (test_en),
    .gclk    (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_q <= '0;
    end else begin
      nco_q <= phase_base + {cfg_nco_freq[13:0], 2'b00};
    end
  end

  // DEROTATOR ENABLE
  // The NCO phase advances on every en. The four stages behind it load only in the sample span,
  // because no lane reads a sample from outside it.
  logic stage_en;

  assign stage_en = en & sample_span;

  // STAGE 1: ANGLES
  logic        angle_clk;
  logic [7:0]  angle_q [4];
  logic [47:0] angle_data_q;

  srr_clock_gate u_angle_gate (
    .clk     (clk),
    .enable  (stage_en),
    .test_en (test_en),
    .gclk    (angle_clk)
  );

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        angle_q[i] <= '0;
      end
      angle_data_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        angle_q[i] <= phase[i][15:8];
      end
      angle_data_q <= smp_data_q;
    end
  end

  // STAGE 2: SINE AND COSINE
  // Both come from S[a] and S[64 - a]. The quadrant picks which is which and sets the signs.
  logic        table_clk;
  logic [5:0]  sin_mag_q [4];
  logic [5:0]  cos_mag_q [4];
  logic        sin_neg_q [4];
  logic        cos_neg_q [4];
  logic [47:0] table_data_q;
  logic [5:0]  sine_low [4];
  logic [5:0]  sine_high [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sine_low[i] = sine_table({1'b0, angle_q[i][5:0]});
      sine_high[i] = sine_table(7'd64 - {1'b0, angle_q[i][5:0]});
    end
  end

  srr_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (stage_en),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sin_mag_q[i] <= '0;
        cos_mag_q[i] <= '0;
        sin_neg_q[i] <= 1'b0;
        cos_neg_q[i] <= 1'b0;
      end
      table_data_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sin_mag_q[i] <= angle_q[i][6] ? sine_high[i] : sine_low[i];
        cos_mag_q[i] <= angle_q[i][6] ? sine_low[i] : sine_high[i];
        sin_neg_q[i] <= angle_q[i][7];
        cos_neg_q[i] <= angle_q[i][7] ^ angle_q[i][6];
      end
      table_data_q <= angle_data_q;
    end
  end

  // STAGE 3: PRODUCTS AND ROUNDING
  // Only bits 12 to 5 of each rounded sum are kept, which is the floor of the division by 32.
  logic        product_clk;
  logic [5:0]  sample_i [4];
  logic [5:0]  sample_q [4];
  logic [12:0] rotated_i [4];
  logic [12:0] rotated_q [4];
  logic [7:0]  round_i_q [4];
  logic [7:0]  round_q_q [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_i[k] = table_data_q[12*k +: 6];
      sample_q[k] = table_data_q[12*k+6 +: 6];
      rotated_i[k] = product(sample_i[k], cos_mag_q[k], cos_neg_q[k])
                   + product(sample_q[k], sin_mag_q[k], sin_neg_q[k])
                   + 13'd16 + 13'(cos_neg_q[k]) + 13'(sin_neg_q[k]);
      rotated_q[k] = product(sample_q[k], cos_mag_q[k], cos_neg_q[k])
                   + product(sample_i[k], sin_mag_q[k], !sin_neg_q[k])
                   + 13'd16 + 13'(cos_neg_q[k]) + 13'(!sin_neg_q[k]);
    end
  end

  srr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (stage_en),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        round_i_q[k] <= '0;
        round_q_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        round_i_q[k] <= rotated_i[k][12:5];
        round_q_q[k] <= rotated_q[k][12:5];
      end
    end
  end

  // STAGE 4: SATURATION
  // This register is also the newest group of the delay line.
  logic drot_clk;

  srr_clock_gate u_drot_gate (
    .clk     (clk),
    .enable  (stage_en),
    .test_en (test_en),
    .gclk    (drot_clk)
  );

  always_ff @(posedge drot_clk or negedge rst_n) begin
    if (!rst_n) begin
      drot_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        drot_q[2*SMP_BITS*k +: 2*SMP_BITS] <= {clamp(round_q_q[k]), clamp(round_i_q[k])};
      end
    end
  end

endmodule
