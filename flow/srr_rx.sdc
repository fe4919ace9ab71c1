# MODE
# func and shift are the sign-off modes. The flow's own mode times func with scan_en and test_mode left
# free, so that repair also covers the shift and reset-bypass paths.
set mode func
if {[info exists ::env(SRR_MODE)]} {
  set mode $::env(SRR_MODE)
}
set core_period [expr {$mode eq "shift" ? 50.0 : 7.299}]
set crossing_bound 7.299

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
if {$mode eq "func"} {
  # No scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Resets released by the reset synchronizers, not taken from the pins
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan chains selected and every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  # The tester owns the resets, so the pins drive them directly
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set sample_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -max 2.6 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

set keystream_inputs [get_ports {ks_data* ks_valid}]
set_input_delay {*}$core -max 3.6 $keystream_inputs
set_input_delay {*}$core -min 0.0 $keystream_inputs
set_output_delay {*}$core -max 3.6 [get_ports ks_ready]
set_output_delay {*}$core -min 0.0 [get_ports ks_ready]

set_output_delay {*}$core -max 3.3 [get_ports {res_data* res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data* res_valid}]
set_input_delay {*}$core -max 3.3 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

set scan_input_budget [expr {$mode eq "shift" ? 20.0 : 2.6}]
set scan_output_budget [expr {$mode eq "shift" ? 20.0 : 3.3}]
set_input_delay {*}$core -max $scan_input_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_input_delay {*}$core -max 2.6 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# RESETS
# Both reset pins assert asynchronously and are released by a reset synchronizer in their own domain
# (directly by the pin in test mode), so they are bounded, not budgeted.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS
if {$mode ne "shift"} {
  # core_clk and ring_clk are asynchronous in func. Every crossing goes through a synchronizer or is data
  # qualified by one, so its delay is bounded by one core_clk period.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Asynchronous crossing into core_clk: the synchronizer absorbs hold.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Asynchronous crossing into ring_clk, bounded as above.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Asynchronous crossing into ring_clk: the synchronizer absorbs hold.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# PATH GROUPS
# The flow swaps flops for scan flops after reading this file, which would leave groups bound to the old
# flops empty. Its reports read the file afresh, so the groups are left out of the flow's own copy.
if {$mode ne "flow"} {
  # The lockstep enable: from the three registers that form en to every clock gate and register it reaches.
  group_path -name enable -from [get_cells {u_front.*smp_valid_q* u_front.*fifo_ne_q* u_front.*flush_q*}]

  # The template broadcast: from the expander's tmpl_q into each lane group's tmpl_q.
  set group_template [get_cells u_front.*g_group*tmpl_q*]
  set expander_template [get_cells -filter "full_name !~ *g_group*" u_front.*tmpl_q*]
  group_path -name broadcast -from $expander_template -to $group_template
}
