include = ["signoff/srr_rx.limits.toml", "signoff/srr_rx.power.toml"]
design = "design.json"

# The flow's results; -D results=FOLDER judges a saved copy of them instead.
[vars]
results = "build/flow/results/ihp-sg13g2/srr_rx/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Over 10,000 cells the release leaves the kit's extra DRC rules out, and every run does the same.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/srr_rx.sdc"]
vars = { SRR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/srr_rx.sdc"]
vars = { SRR_MODE = "shift" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the internal resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_shadow.ack", "u_shadow.cfg_ok", "u_front.u_sequencer.busy", "u_front.u_sequencer.done_toggle"]
reason = "handshake request and acknowledge, the cfg_ok and busy status bits, and the toggle that marks each fall of busy, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.upd_data"]
to = ["u_shadow.cfg"]
reason = "the update register is held from request to acknowledge, and the shadow's clock gate opens only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_result.last_status", "u_back.u_result.fold_max"]
to = ["u_ring.last_status_q", "u_ring.fold_max_q"]
reason = "the core writes the status pair only with a measurement's result, while busy, and holds it from the fall of busy until the next measurement's result; the ring's copy loads while the synchronized busy is low or on a change of the synchronized done toggle, which follows the fall of busy"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are chained by location after placement"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where the scan chain through the ring's registers enters and leaves them; they feed only scan inputs"

# GOALS
# Workload power at the typical corner: 15% below release 1.2's 27.05 mW
[[goal]]
figure = "power_mw"
max = 23.0
