include = "signoff/azeq_chan.limits.toml"
design = "designs/azeq_chan.json"

[files]
synth = "build/azeq_chan/synth/netlist.v"
def = "build/azeq_chan/final.def"
gds = "build/azeq_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/azeq_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azeq_chan.shift.sdc"]

# port budgets, counted from the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the chains after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["in_tdata[12]", "in_tdata[13]", "in_tdata[14]", "in_tdata[15]", "in_tdata[28]", "in_tdata[29]", "in_tdata[30]", "in_tdata[31]"]
reason = "the input stream carries I in bits 11:0 and Q in bits 27:16, and the other bits are ignored"

# hand-off views, committed beside the files that they are built from
[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.lef"
built = "build/azeq_chan/abstract/azeq_chan.lef"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.trunks.rpt"
built = "build/azeq_chan/reports/trunks.rpt"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.scan.rst"
built = "build/azeq_chan/scan.rst"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.func.slow.sdc"
built = "build/azeq_chan/handoff/azeq_chan.func.slow.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.func.fast.sdc"
built = "build/azeq_chan/handoff/azeq_chan.func.fast.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.func.typ.sdc"
built = "build/azeq_chan/handoff/azeq_chan.func.typ.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.shift.slow.sdc"
built = "build/azeq_chan/handoff/azeq_chan.shift.slow.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.shift.fast.sdc"
built = "build/azeq_chan/handoff/azeq_chan.shift.fast.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.shift.typ.sdc"
built = "build/azeq_chan/handoff/azeq_chan.shift.typ.sdc"

[[rebuilt]]
committed = "handoff/azeq_chan/long_life.tcl"
built = "constraints/long_life.tcl"

[[rebuilt]]
committed = "handoff/azeq_chan/azeq_chan.spares.rst"
built = "build/azeq_chan/spares.rst"
