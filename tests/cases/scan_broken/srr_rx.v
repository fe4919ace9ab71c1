module srr_rx (core_clk, core_rst_n, ring_clk, ring_rst_n, smp_valid, smp_data, res_data, scan_en, test_mode,
  scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input smp_valid;
  input [1:0] smp_data;
  output [1:0] res_data;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clknet_0_core_clk;
  wire clknet_1_core_clk;
  wire clknet_0_ring_clk;
  wire gated_clock;
  wire gated_leaf;
  wire scan_enable;
  wire [4:0] sample;
  wire [2:0] count;
  wire [2:0] ring;
  wire scan_in_buffered_0;
  wire scan_in_buffered_1;
  wire scan_hop;
  wire scan_lockup_out_0;
  wire scan_lockup_reset_0;
  wire next_count_0;
  wire next_count_1;
  wire scan_off;

  // CLOCK TREES
  sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk), .X(clknet_0_core_clk));
  sg13g2_buf_4 clkbuf_1_core_clk (.A(clknet_0_core_clk), .X(clknet_1_core_clk));
  sg13g2_slgcp_1 sample_gate (.CLK(clknet_0_core_clk), .GATE(smp_valid), .SCE(scan_enable), .GCLK(gated_clock));
  sg13g2_buf_2 clkbuf_gated (.A(gated_clock), .X(gated_leaf));
  sg13g2_buf_8 clkbuf_0_ring_clk (.A(ring_clk), .X(clknet_0_ring_clk));
  sg13g2_buf_4 scan_enable_buffer (.A(scan_en), .X(scan_enable));

  // CHAIN 0: FIVE CORE FLOPS, TWO BEHIND THE GATE
  sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]), .X(scan_in_buffered_0));
  sg13g2_sdfrbpq_1 \sample_q[0] (.CLK(clknet_0_core_clk), .D(smp_data[0]), .RESET_B(core_rst_n), .SCD(scan_in_buffered_0), .SCE(scan_enable), .Q(sample[0]));
  sg13g2_sdfrbpq_1 \sample_q[1] (.CLK(gated_leaf), .D(sample[0]), .RESET_B(core_rst_n), .SCD(sample[0]), .SCE(scan_enable), .Q(sample[1]));
  sg13g2_sdfrbpq_1 \sample_q[2] (.CLK(gated_leaf), .D(sample[1]), .RESET_B(core_rst_n), .SCD(sample[1]), .SCE(scan_enable), .Q(sample[2]));
  sg13g2_buf_1 scan_repeater (.A(sample[2]), .X(scan_hop));
  sg13g2_sdfrbpq_1 \sample_q[3] (.CLK(clknet_1_core_clk), .D(smp_data[1]), .RESET_B(core_rst_n), .SCD(scan_hop), .SCE(scan_enable), .Q(sample[3]));
  sg13g2_sdfrbpq_1 \sample_q[4] (.CLK(clknet_1_core_clk), .D(sample[3]), .RESET_B(core_rst_n), .SCD(sample[3]), .SCE(scan_enable), .Q(sample[4]));
  sg13g2_buf_2 scan_out_buffer_0 (.A(sample[4]), .X(scan_out[0]));

  // CHAIN 1: THREE CORE FLOPS, A LOCKUP LATCH, THREE RING FLOPS
  sg13g2_buf_2 scan_in_buffer_1 (.A(scan_in[1]), .X(scan_in_buffered_1));
  sg13g2_inv_1 count_invert (.A(count[0]), .Y(next_count_0));
  sg13g2_xor2_1 count_carry (.A(count[0]), .B(count[1]), .X(next_count_1));
  sg13g2_sdfrbpq_1 \count_q[0] (.CLK(clknet_1_core_clk), .D(next_count_0), .RESET_B(core_rst_n), .SCD(scan_in_buffered_1), .SCE(scan_enable), .Q(count[0]));
  sg13g2_tielo scan_tie (.L_LO(scan_off));
  sg13g2_sdfrbpq_1 \count_q[1] (.CLK(clknet_0_core_clk), .D(next_count_1), .RESET_B(core_rst_n), .SCD(count[0]), .SCE(scan_off), .Q(count[1]));
  sg13g2_sdfrbpq_1 \count_q[2] (.CLK(clknet_1_core_clk), .D(count[1]), .RESET_B(core_rst_n), .SCD(count[1]), .SCE(scan_enable), .Q(count[2]));
  sg13g2_tiehi scan_lockup_tie_0 (.L_HI(scan_lockup_reset_0));
  sg13g2_dllrq_1 scan_lockup_0 (.GATE_N(clknet_1_core_clk), .D(count[2]), .RESET_B(scan_lockup_reset_0), .Q(scan_lockup_out_0));
  sg13g2_sdfrbpq_1 \ring_q[0] (.CLK(clknet_0_ring_clk), .D(count[2]), .RESET_B(ring_rst_n), .SCD(scan_lockup_out_0), .SCE(scan_enable), .Q(ring[0]));
  sg13g2_sdfrbpq_1 \ring_q[1] (.CLK(clknet_0_ring_clk), .D(ring[0]), .RESET_B(ring_rst_n), .SCD(ring[0]), .SCE(scan_enable), .Q(ring[1]));
  sg13g2_sdfrbpq_1 \ring_q[2] (.CLK(clknet_0_ring_clk), .D(ring[1]), .RESET_B(ring_rst_n), .SCD(ring[1]), .SCE(scan_enable), .Q(ring[2]));
  sg13g2_buf_2 scan_out_buffer_1 (.A(ring[2]), .X(scan_out[1]));

  // OUTPUTS
  sg13g2_buf_1 result_0 (.A(sample[4]), .X(res_data[0]));
  sg13g2_buf_1 result_1 (.A(ring[2]), .X(res_data[1]));
endmodule
