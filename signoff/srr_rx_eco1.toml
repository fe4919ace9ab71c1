include = ["signoff/srr_rx.limits.toml", "signoff/srr_rx.power.toml"]
name = "srr_rx-eco1"
design = "eco/design.json"

# The ECO's database and the patched RTL's netlist (flow/eco.mk); -D results=FOLDER judges a saved copy.
[vars]
results = "build/eco1/flow/results/ihp-sg13g2/srr_rx/eco1"
synth = "build/eco1/flow/results/ihp-sg13g2/srr_rx/base"

[files]
synth = "$synth/1_2_yosys.v"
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
from = ["u_ring.req", "u_shadow.ack", "u_shadow.cfg_ok", "u_front.u_sequencer.busy"]
reason = "handshake request and acknowledge, and the cfg_ok and busy status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.upd_data"]
to = ["u_shadow.cfg"]
reason = "the update register is held from request to acknowledge, and the shadow's clock gate opens only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_result.last_status", "u_back.u_result.fold_max"]
to = ["u_ring.last_status_q", "u_ring.fold_max_q"]
reason = "the core changes the status pair only while busy, and the ring's copy loads only while the synchronized busy is low"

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

# FROZEN
# Release 1.3's final database is the start. The stage adds the cone cells, removes the old logic and the
# decap and fill cells in the new cells' places, and fills again around them.
[frozen]
start = "build/flow/results/ihp-sg13g2/srr_rx/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old next-state logic of u_back.u_check.code[0] to code[2], which drives nothing once the new cones
# take the registers' D pins, so the stage removes it. The list is the plan's (build/eco1/plan/eco_removed.txt,
# from release 1.3's netlist) and equals the cells that the stage's report names.
except = [
  "_48091_", "_48094_", "_48098_", "_48099_", "_48103_", "_48106_", "_48107_", "_48111_",
  "_48113_", "_48114_", "_48116_", "_48120_", "_48133_", "_48134_", "_48135_", "_48136_",
  "_48137_", "_48140_", "_48142_", "_48150_", "_48152_", "_48159_", "_48161_", "_48162_",
  "_48163_", "_48164_", "_48165_", "_48166_", "_48167_", "_48168_", "_48169_", "_48170_",
  "_48171_", "_48177_", "_48179_", "_48180_", "_48185_", "_48189_", "_48191_", "_48192_",
  "_48193_", "_48197_", "_48199_", "_48204_", "_48209_", "_48211_", "_48215_", "_48217_",
  "_48218_", "_48219_", "_48220_", "_48221_", "_48225_", "_48226_", "_48233_", "_48236_",
  "_48237_", "_48239_", "_48241_", "_48243_", "_48245_", "_48248_", "_48249_", "_48250_",
  "_48254_", "_48259_", "_48264_", "_48269_", "_48270_", "_48271_", "_48272_", "_48274_",
  "_48276_", "_48277_", "_48278_", "_48280_", "_48281_", "_48282_", "_48283_", "_48284_",
  "_48285_", "_48286_", "_48289_", "_48290_", "_48291_", "_48292_", "_48295_", "_48296_",
  "_48297_", "_48298_", "_48299_", "_48301_", "_48302_", "_48309_", "_48310_", "_48311_",
  "_48312_", "_48313_", "_48314_", "_48315_", "_48316_", "_48317_", "_48318_", "_48319_",
  "_59468_", "_59469_", "place6885", "place6888",
]
reason = "the ECO's old logic, removed as the plan derives it"

# ECO TARGETS
# From the plan on the patched RTL's cone (build/eco1/plan/eco_plan.txt): 174 cone cells added, the 108 cells
# of the old logic removed, no cell moved or resized, and 412 nets rerouted: the 304 whose pins change (174 new,
# 130 that gain or lose loads) and the 108 that go with the old logic. The stage holds every other net's wire.
[[goal]]
figure = "cells_added"
max = 174

[[goal]]
figure = "cells_removed"
max = 108

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 412
