include = "signoff/srr_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/srr_rx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/srr_rx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/srr_rx/base/6_final.gds"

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
from = ["u_ring.req_q", "u_shadow.ack_q", "u_shadow.cfg_ok*", "u_front.u_sequencer.busy*"]
reason = "handshake request and acknowledge, and the cfg_ok and busy status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.upd_q"]
reason = "the update register is held from request to acknowledge, and the shadow loads only on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are chained by location after placement"
