// The top-level testbench with the sample span monitor beside it.
module srr_rx_span_tb;

  srr_rx_tb bench ();

  srr_span_monitor monitor (
    .clk         (bench.dut.u_front.u_sequencer.clk),
    .rst_n       (bench.dut.u_front.u_sequencer.rst_n),
    .test_en     (bench.dut.u_front.u_sequencer.test_en),
    .en          (bench.dut.u_front.u_sequencer.en),
    .group       (bench.dut.u_front.u_sequencer.group),
    .idle        (bench.dut.u_front.u_sequencer.idle),
    .state       (bench.dut.u_front.u_sequencer.state_q),
    .sb_cycle    (bench.dut.u_front.u_sequencer.sb_cycle_q),
    .sb_period   (bench.dut.u_front.u_sequencer.cfg_sb_period),
    .sb_words    (bench.dut.u_front.u_sequencer.cfg_sb_words),
    .sample_span (bench.dut.u_front.u_sequencer.sample_span_q),
    .cycle       (bench.cycle)
  );

endmodule
