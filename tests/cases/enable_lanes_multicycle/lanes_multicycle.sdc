# Two cycles from each lane group's template register into its lanes, which the enable and broadcast
# report must reject
set_multicycle_path 2 -setup -from [get_cells u_front.g_group*.u_group.tmpl_q*]
set_multicycle_path 1 -hold -from [get_cells u_front.g_group*.u_group.tmpl_q*]
