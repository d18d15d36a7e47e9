include = "signoff/dce_lp.limits.toml"
design = "build/lp/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.3: the low-power 900 MHz part, release 1.1's function with its SRAM clocks gated by
# their chip enables and spare cells, laid out in its own build folder; make lp-source writes the
# design description
[vars]
flow = "build/lp/flow"
base = "build/eco/flow"

[platform]
lef = [
    "$flow/stack/tech_7m.lef",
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

# the netlist after the spare cells went in, whose spare flops the final netlist's match
[files]
synth = "$flow/3_1_spares.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# a drop-in for release 1.1: the same outline, pins and pin order as its final layout
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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


# the part's RTL patch with each table way's clock gate enable registered must fail the bench
[[fault]]
patch = "tests/cases/faults/lp_late_way_enable.patch"
build = "make lp-source"
fails = "bench"

# Every SRAM clock gate held open must miss the power goal. The goals check catches no fault
# itself, so the fault's test is sign-off's power and goal checks on the copy's new layout.
[[fault]]
name = "lp_gates_open"
patch = "tests/cases/faults/lp_gates_open.patch"
build = "make lp-layout"
command = "signoff run signoff/dce_lp.toml --only bench,placement,power,goals --out build/signoff/fault_power"
says = "fail power_mw"

# the committed abstract, timing models and hand-off constraints of the part, as make lp-views
# writes them from the part's layout
[[rebuilt]]
committed = "views/lp/dce.lef"
built = "build/lp/views/dce.lef"

[[rebuilt]]
committed = "views/lp/dce_*.lib"
built = "build/lp/views/dce_*.lib"

[[rebuilt]]
committed = "views/lp/dce_func.sdc"
built = "build/lp/views/dce_func.sdc"

[[rebuilt]]
committed = "views/lp/dce_shift.sdc"
built = "build/lp/views/dce_shift.sdc"
