kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.299

# CLOCKS
# 137.0 MHz: 548 MS/s at four samples a cycle
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# Scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# PORTS
# Sample bus from the abutting AFE front end
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

# Keystream engine across the spine
[[timing.port]]
name = ["ks_data*", "ks_valid"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ks_ready"]
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20.0

# Result port
[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 20.0

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

# Configuration ring on ring_clk
[[timing.port]]
name = ["ring_si", "ring_shift", "ring_capture", "ring_update", "ring_so"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports in shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every other port and mode: the tightest functional budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
# Real time: printed by the workload run as 'FIGURE msps N'
[[goal]]
figure = "bench_msps"
min = 548.0

# Drain and fold of a sub-burst: 'FIGURE fold_cycles N', the longest in the run
[[goal]]
figure = "bench_max_fold_cycles"
max = 80

# Last sample of the final segment to result valid: 'FIGURE result_latency_cycles N'
[[goal]]
figure = "bench_max_result_latency_cycles"
max = 400

# Outline at RTL freeze: 52% utilization of the frozen netlist's routed standard-cell area (567,247 um2)
# and the six SRAMs (296,931 um2) gives a 1,661,880 um2 core at 1.6:1; on whole rows and sites with the die
# margin that is a die of 1,645.92 x 1,035.72 um. The die may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 1705000
