// srr_rx netlist with res_ready turned into an output and scan_out[7] left out, which the netlist check must reject
module srr_rx (core_clk, core_rst_n, smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid,
  res_ready, ring_clk, ring_rst_n, ring_si, ring_shift, ring_capture, ring_update, ring_so, scan_en, test_mode,
  scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input [47:0] smp_data;
  input smp_valid;
  input [31:0] ks_data;
  input ks_valid;
  output ks_ready;
  output [63:0] res_data;
  output res_valid;
  output res_ready;
  input ring_clk;
  input ring_rst_n;
  input ring_si;
  input ring_shift;
  input ring_capture;
  input ring_update;
  output ring_so;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [6:0] scan_out;

  sg13g2_dfrbpq_1 ready_q (.CLK(core_clk), .D(ks_valid), .RESET_B(core_rst_n), .Q(ks_ready));
  sg13g2_buf_1 ring_buffer (.A(ring_si), .X(ring_so));
endmodule
