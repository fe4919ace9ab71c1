// The top-level testbench with the SRAM access monitor beside it.
module srr_rx_sram_tb;

  srr_rx_tb bench ();

  srr_sram_monitor monitor (
    .clk       (bench.dut.core_clk),
    .rst_n     (bench.dut.core_rst_sync_n),
    .cfg       (bench.dut.cfg),
    .ks_valid  (bench.dut.ks_valid),
    .ks_ready  (bench.dut.ks_ready),
    .res_valid (bench.dut.res_valid),
    .res_ready (bench.dut.res_ready),
    .res_data  (bench.dut.res_data),
    .men       ({bench.dut.u_back.u_mem_raw3.u_macro.A_MEN,
                 bench.dut.u_back.u_mem_raw2.u_macro.A_MEN,
                 bench.dut.u_back.u_mem_raw1.u_macro.A_MEN,
                 bench.dut.u_back.u_mem_raw0.u_macro.A_MEN,
                 bench.dut.u_back.u_mem_eng.u_macro.A_MEN,
                 bench.dut.u_back.u_mem_coh.u_macro.A_MEN}),
    .wen       ({bench.dut.u_back.u_mem_raw3.u_macro.A_WEN,
                 bench.dut.u_back.u_mem_raw2.u_macro.A_WEN,
                 bench.dut.u_back.u_mem_raw1.u_macro.A_WEN,
                 bench.dut.u_back.u_mem_raw0.u_macro.A_WEN,
                 bench.dut.u_back.u_mem_eng.u_macro.A_WEN,
                 bench.dut.u_back.u_mem_coh.u_macro.A_WEN}),
    .ren       ({bench.dut.u_back.u_mem_raw3.u_macro.A_REN,
                 bench.dut.u_back.u_mem_raw2.u_macro.A_REN,
                 bench.dut.u_back.u_mem_raw1.u_macro.A_REN,
                 bench.dut.u_back.u_mem_raw0.u_macro.A_REN,
                 bench.dut.u_back.u_mem_eng.u_macro.A_REN,
                 bench.dut.u_back.u_mem_coh.u_macro.A_REN}),
    .addr      ({bench.dut.u_back.u_mem_raw3.u_macro.A_ADDR,
                 bench.dut.u_back.u_mem_raw2.u_macro.A_ADDR,
                 bench.dut.u_back.u_mem_raw1.u_macro.A_ADDR,
                 bench.dut.u_back.u_mem_raw0.u_macro.A_ADDR,
                 bench.dut.u_back.u_mem_eng.u_macro.A_ADDR,
                 bench.dut.u_back.u_mem_coh.u_macro.A_ADDR}),
    .eng_din   (bench.dut.u_back.u_mem_eng.u_macro.A_DIN),
    .cycle     (bench.cycle)
  );

endmodule
