include = "signoff/dce.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the seven-metal technology LEF that the flow derives, then the kit's cells
[platform]
lef = [
    "build/flow/stack/tech_7m.lef",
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
synth = "build/flow/1_synth.v"
def = "build/flow/3_3_repair.def"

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
