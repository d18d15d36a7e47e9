include = "signoff/dce.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the layout's build folder; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

# the seven-metal technology LEF that the flow derives, then the kit's cells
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

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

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

# a macro turned the wrong way must fail the floorplan check
[[fault]]
patch = "tests/cases/faults/turned_macro.patch"
build = "make place"
command = "make check-floorplan"
says = "expected MY"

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

# faults special to this design
[[fault]]
patch = "tests/cases/faults/rate_forwarding_dropped.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/cases/faults/back_pointer_merge_dropped.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/cases/faults/event_generation_ignored.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/cases/faults/cfg_reset_clears_counters.patch"
fails = "bench:run/test=cfg_reset"

[[fault]]
patch = "tests/cases/faults/core_reset_clears_parameters.patch"
fails = "bench:run/test=core_reset"

# the committed abstract and timing models, as make views writes them from the final layout
[[rebuilt]]
committed = "views/dce.lef"
built = "build/views/dce.lef"

[[rebuilt]]
committed = "views/dce_*.lib"
built = "build/views/dce_*.lib"
