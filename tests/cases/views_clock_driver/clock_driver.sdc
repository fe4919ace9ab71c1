# The flow's driving cell put back on the clock ports, so that every arc of the view carries its delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk ring_clk}]
