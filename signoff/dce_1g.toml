include = "signoff/dce_1g.limits.toml"
design = "build/g1/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.2: the 1.0 GHz speed grade, release 1.1's function laid out in its own build folder;
# make g1-source writes the design description at the grade's clocks, make g1-constraints the
# constraints from the 900 MHz ones
[vars]
flow = "build/g1/flow"
base = "build/flow"

[platform]
lef = [
    "$flow/stack/tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["build/g1/constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1/constraints/dce_shift.sdc"]

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# a drop-in for the 900 MHz part: the same outline, pins and pin order as its routed layout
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

# the grade's constraints follow the 900 MHz ones: a kinder ingress budget there alone, made
# into the grade's constraints by make, must fail the grade's constraint check
[[fault]]
patch = "tests/cases/faults/g1_kinder_ingress_budget.patch"
build = "make g1-constraints"
fails = "sdc"

# the grade carries release 1.1's function: its source without the change order's gate must
# fail the engine reset run
[[fault]]
patch = "tests/cases/faults/eco_gate_left_out.patch"
build = "make g1-source"
fails = "bench:run/test=core_reset"

# the committed abstract, timing models and hand-off constraints of the grade, as make g1-views
# writes them from the grade's layout
[[rebuilt]]
committed = "views/1g/dce.lef"
built = "build/g1/views/dce.lef"

[[rebuilt]]
committed = "views/1g/dce_*.lib"
built = "build/g1/views/dce_*.lib"

[[rebuilt]]
committed = "views/1g/dce_func.sdc"
built = "build/g1/views/dce_func.sdc"

[[rebuilt]]
committed = "views/1g/dce_shift.sdc"
built = "build/g1/views/dce_shift.sdc"
