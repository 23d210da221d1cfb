include = "signoff/azeq_top.limits.toml"
design = "design.json"
# The top holds four partitions' GDS over 8.6 mm2: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/azeq_top/synth/netlist.v"
def = "build/azeq_top/final.def"
gds = "build/azeq_top/final.gds"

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

# Release 1.3 delivers the top with its metal-only change, so the hand-off views of the top are
# held to that build, in the change's own configuration.
