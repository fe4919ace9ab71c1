module srr_rx (core_clk, core_rst_n, scan_en, smp_valid, smp_data, res_data);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input smp_valid;
  input [3:0] smp_data;
  output [3:0] res_data;
  wire clock_buffered;
  wire gated_clock;
  wire gated_buffered;
  wire [3:0] stage;

  sg13g2_buf_4 clock_root (.A(core_clk), .X(clock_buffered));
  sg13g2_slgcp_1 valid_gate (.CLK(clock_buffered), .GATE(smp_valid), .SCE(scan_en), .GCLK(gated_clock));
  sg13g2_buf_2 gated_leaf (.A(gated_clock), .X(gated_buffered));

  sg13g2_dfrbpq_1 \stage_q[0] (.CLK(gated_buffered), .D(smp_data[0]), .RESET_B(core_rst_n), .Q(stage[0]));
  sg13g2_dfrbpq_1 \stage_q[1] (.CLK(gated_buffered), .D(smp_data[1]), .RESET_B(core_rst_n), .Q(stage[1]));
  sg13g2_dfrbpq_1 \stage_q[2] (.CLK(clock_buffered), .D(smp_data[2]), .RESET_B(core_rst_n), .Q(stage[2]));
  sg13g2_dfrbpq_1 \stage_q[3] (.CLK(clock_buffered), .D(smp_data[3]), .RESET_B(core_rst_n), .Q(stage[3]));
  sg13g2_dfrbpq_1 \result_q[0] (.CLK(core_clk), .D(stage[0]), .RESET_B(core_rst_n), .Q(res_data[0]));
  sg13g2_dfrbpq_1 \result_q[1] (.CLK(core_clk), .D(stage[1]), .RESET_B(core_rst_n), .Q(res_data[1]));
  sg13g2_dfrbpq_1 \result_q[2] (.CLK(core_clk), .D(stage[2]), .RESET_B(core_rst_n), .Q(res_data[2]));
  sg13g2_dfrbpq_1 \result_q[3] (.CLK(core_clk), .D(stage[3]), .RESET_B(core_rst_n), .Q(res_data[3]));
endmodule
