include = "signoff/dce_compact.limits.toml"
design = "build/compact_eco/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.5: a metal-only change order on the compact part's routed database, so that ing_ready
# falls at the clk_cfg edge that clears ENABLE; make compact-eco-source writes the design
# description
[vars]
flow = "build/compact_eco/flow"
base = "build/compact/flow"

[platform]
lef = [
    "$base/stack/tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp/constraints/dce_shift.sdc"]

# the patched RTL synthesized again and taken through the part's spare step, whose spare flops the
# final netlist's match
[files]
synth = "build/compact_eco/spares/3_1_spares.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Release 1.4's final layout is the start. The change uses two spare cells and reroutes five nets
# on M2 to M5, so M1 to M5 and the vias V1 to V4 change and the masks above are held.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]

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

[[goal]]
figure = "nets_rerouted"
max = 5

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan chains are stitched after placement on the RTL's tied-off scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow"

# inputs that the interface defines and the engine does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "ing_rtt[0]", "ing_rtt[1]", "ing_rtt[2]", "ing_rtt[3]", "ing_rtt[4]", "ing_rtt[5]", "ing_rtt[6]"]
reason = "registers are word aligned and 16 bits wide, and the smoothed RTT keeps the upper nine bits of a sample"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR and never EXOKAY, so the low response bit stays 0"

# directed runs: the cycle at which each parameter is read, and a setup refused at the flow limit
# on a due record
[[extra_bench]]
top = "params_tb"
files = ["tests/directed/params_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=params", "+test=refused"]

# release 1.4's port, which stays open for one clk_core cycle after a write of 0 to ENABLE, must
# fail the bench's run of the CONTROL write edges
[[fault]]
name = "compact_eco_port_ungated"
patch = "tests/cases/faults/compact_eco_port_ungated.patch"
build = "make compact-eco-source"
fails = "bench"

# The stale rate reading RATE_MIN one cycle early must fail the directed parameter run on the
# change's copy. Sign-off's bench check runs only the design's own bench.
[[fault]]
name = "stale_rate_read_early"
patch = "tests/cases/faults/stale_rate_read_early.patch"
build = "make compact-eco-source"
command = "make compact-eco-directed"
says = "FAIL directed run params"

# the low-power part's RTL patch with each table way's clock gate enable registered must fail the bench
[[fault]]
patch = "tests/cases/faults/lp_late_way_enable.patch"
build = "make compact-eco-source"
fails = "bench"

# The change taking the inverted ENABLE net, which runs on M6 and M7, as a changed net must fail
# the held masks.
[[fault]]
name = "compact_eco_enable_rerouted"
patch = "tests/cases/faults/compact_eco_enable_rerouted.patch"
build = "make compact-eco-layout"
fails = "frozen"

# Every SRAM clock gate held open must miss the power goal. The goals check catches no fault
# itself, so the fault's test is sign-off's power and goal checks on the copy's new layout.
[[fault]]
name = "compact_eco_gates_open"
patch = "tests/cases/faults/lp_gates_open.patch"
build = "make compact-eco-layout"
command = "signoff run signoff/dce_compact_eco.toml --only bench,placement,power,frozen,goals --out build/signoff/fault_power_eco"
says = "fail power_mw"

# the committed abstract, timing models and hand-off constraints of the part, as make
# compact-eco-views writes them from the changed layout
[[rebuilt]]
committed = "views/compact_eco/dce.lef"
built = "build/compact_eco/views/dce.lef"

[[rebuilt]]
committed = "views/compact_eco/dce_*.lib"
built = "build/compact_eco/views/dce_*.lib"

[[rebuilt]]
committed = "views/compact_eco/dce_func.sdc"
built = "build/compact_eco/views/dce_func.sdc"

[[rebuilt]]
committed = "views/compact_eco/dce_shift.sdc"
built = "build/compact_eco/views/dce_shift.sdc"
