include = "signoff/dce.limits.toml"
design = "build/eco/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.1: the change order's layout, on the routed database of release 1.0
[vars]
flow = "build/flow"
eco = "build/eco/flow"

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
sdc = ["constraints/dce_shift.sdc"]

# the patched RTL synthesized anew, and the change's final layout
[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# what the change leaves as release 1.0 routed it
[frozen]
start = "$flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the change's own estimate, in the engineering change document
# one AND gate, and up to three buffers if the longer inverted-capture net misses slew or setup
[[goal]]
figure = "cells_added"
max = 4

# no logic is taken out
[[goal]]
figure = "cells_removed"
max = 0

# the new gate goes into free sites only
[[goal]]
figure = "cells_moved"
max = 0

# the inverter's old and new output nets and the inverted capture, and neighbours that the router
# moves to fit them
[[goal]]
figure = "nets_rerouted"
max = 20

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow"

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

# the patch with the logic change left out must fail the new case of the engine reset run
[[fault]]
patch = "tests/cases/faults/eco_gate_left_out.patch"
build = "make eco-source"
fails = "bench:run/test=core_reset"

# the committed abstract and timing models, as make views writes them from the change's layout
[[rebuilt]]
committed = "views/dce.lef"
built = "build/views/dce.lef"

[[rebuilt]]
committed = "views/dce_*.lib"
built = "build/views/dce_*.lib"
