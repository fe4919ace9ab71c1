// The top-level testbench with the power map's probe of the clock gates beside it.
module srr_rx_power_tb;

  srr_rx_tb bench ();

  // Written by scripts/power_map.py for the netlist under test
  srr_rx_power_probe probe ();

endmodule
