# ring_clk marked as a signal pin, which the LEF check must reject
/^  PIN ring_clk$/,/^  END ring_clk$/ s/USE CLOCK ;/USE SIGNAL ;/
