# Two cycles on the enable from the FIFO flag, which the enable and broadcast report must reject
set_multicycle_path 2 -setup -from [get_cells u_front.u_sequencer.fifo_ne_q*]
set_multicycle_path 1 -hold -from [get_cells u_front.u_sequencer.fifo_ne_q*]
