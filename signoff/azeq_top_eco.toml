include = "signoff/azeq_top.limits.toml"
name = "azeq_top_eco"
# the changed RTL, a copy of the base's with the change applied by make (eco-design)
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/azeq_top/synth/netlist.v"
def = "build/eco/azeq_top/final.def"
gds = "build/eco/azeq_top/final.gds"

# A metal-only change of the base's routed top: every cell, fill included, stays where it was.
[frozen]
start = "build/azeq_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3's burst realignment is made on the base's spare cells by rewiring alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the new case, from the changed model's generator, which the bench reads below its case folder
[[extra_bench]]
top = "azeq_tb"
files = ["tb/azeq_tb.sv"]
plusargs = ["+case=../../build/eco/src/tests/cases/realign"]

[[mode]]
name = "func"
sdc = ["constraints/azeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azeq_top.shift.sdc"]

# scan ports in function mode carry no data; the shift mode times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "azeq_chan"
lef = "build/azeq_chan/abstract/azeq_chan.lef"
gds = "build/azeq_chan/final.gds"
lib = { slow = "build/azeq_chan/abstract/azeq_chan.slow.lib", typical = "build/azeq_chan/abstract/azeq_chan.typ.lib", fast = "build/azeq_chan/abstract/azeq_chan.fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the chains after global placement, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "test_mode hands both reset ports straight to the registers, and the tester holds them high while shifting"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through azeq_reset_sync, each reset in both clock domains"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.publish_q", "u_ring.status_ack_q"]
reason = "publish toggle and status acknowledge, each a single register into azeq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_high_q", "u_ring.config_low_q", "u_ring.status_clear_q"]
reason = "configuration register without reset, loaded only when no transfer is in flight and held until the acknowledge returns; the publish toggle follows the load by one ring_clk cycle, only a core reset clears it, and the core copies the register on the synchronized toggle"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_q", "u_cfg_core.request_q", "u_sts_core.publish_q"]
reason = "configuration acknowledge, request level and status toggle, each a single register into azeq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sts_core.sts_snapshot"]
reason = "status snapshot without reset, loaded only once the previous one is acknowledged; the status toggle follows the load by one core_clk cycle, only a ring reset clears it, and the ring copies the snapshot on the synchronized toggle"

# The top is over 10,000 cells: its DRC runs the main rules, as at a release; the partition's
# own runs include the extra rules on its GDS.
[decks]
extra_rules = false

# hand-off views of the changed top, committed beside the files that they are built from
[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.lef"
built = "build/eco/azeq_top/abstract/azeq_top.lef"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.trunks.rpt"
built = "build/eco/azeq_top/reports/trunks.rpt"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.scan.rst"
built = "build/eco/azeq_top/scan.rst"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.func.slow.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.func.slow.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.func.fast.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.func.fast.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.func.typ.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.func.typ.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.shift.slow.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.shift.slow.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.shift.fast.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.shift.fast.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.shift.typ.sdc"
built = "build/eco/azeq_top/handoff/azeq_top.shift.typ.sdc"

[[rebuilt]]
committed = "handoff/azeq_top/long_life.tcl"
built = "constraints/long_life.tcl"

[[rebuilt]]
committed = "handoff/azeq_top/azeq_top.spares.rst"
built = "build/eco/azeq_top/spares.rst"
