include = "signoff/dce_compact_power.limits.toml"
design = "build/compact_power/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.6: release 1.5's function with each table way's SRAM clock gate opened by its exact chip
# enable, synthesized and laid out again in release 1.5's outline; make compact-power-source writes
# the design description
[vars]
flow = "build/compact_power/flow"
base = "build/compact_eco/flow"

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

# Release 1.5's final layout is the start. The part drops into its place, so the pins keep their
# shapes and order and the outline stays.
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


# directed runs: the cycle at which each parameter is read, and a setup refused at the flow limit
# on a due record
[[extra_bench]]
top = "params_tb"
files = ["tests/directed/params_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=params", "+test=refused"]
defines = ["WALKER_WAYS"]

# The stale rate reading RATE_MIN one cycle early must fail the directed parameter run on the
# part's copy. Sign-off's bench check runs only the design's own bench.
[[fault]]
name = "stale_rate_read_early"
patch = "tests/cases/faults/stale_rate_read_early.patch"
build = "make compact-power-source"
command = "make compact-power-directed"
says = "FAIL directed run params"

# release 1.4's port, which stays open for one clk_core cycle after a write of 0 to ENABLE, must
# fail the bench
[[fault]]
name = "compact_eco_port_ungated"
patch = "tests/cases/faults/compact_eco_port_ungated.patch"
build = "make compact-power-source"
fails = "bench"

# a table way's gate enable without the walker's candidate read must fail the bench, whose wrapper
# assertion finds a macro cycle with the gate shut
[[fault]]
name = "compact_power_no_walker_term"
patch = "tests/cases/faults/compact_power_no_walker_term.patch"
build = "make compact-power-source"
fails = "bench"

# Release 1.5's enable built from flip-flops, and every SRAM clock gate held open, must each miss
# the power goal. The goals check catches no fault itself, so each fault's test is sign-off's
# power and goal checks on the copy's new layout.
[[fault]]
name = "compact_power_flop_enable"
patch = "tests/cases/faults/compact_power_flop_enable.patch"
build = "make compact-power-layout"
command = "signoff run signoff/dce_compact_power.toml --only bench,placement,power,goals --out build/signoff/fault_power_flop"
says = "fail power_mw"

[[fault]]
name = "compact_power_gates_open"
patch = "tests/cases/faults/compact_power_gates_open.patch"
build = "make compact-power-layout"
command = "signoff run signoff/dce_compact_power.toml --only bench,placement,power,goals --out build/signoff/fault_power_open"
says = "fail power_mw"

# the committed abstract, timing models and hand-off constraints of the part, as make
# compact-power-views writes them from the part's layout
[[rebuilt]]
committed = "views/compact_power/dce.lef"
built = "build/compact_power/views/dce.lef"

[[rebuilt]]
committed = "views/compact_power/dce_*.lib"
built = "build/compact_power/views/dce_*.lib"

[[rebuilt]]
committed = "views/compact_power/dce_func.sdc"
built = "build/compact_power/views/dce_func.sdc"

[[rebuilt]]
committed = "views/compact_power/dce_shift.sdc"
built = "build/compact_power/views/dce_shift.sdc"
