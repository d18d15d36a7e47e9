"""Print the design description of a patched copy: design.json with every RTL and bench file
under SOURCE_DIR and the clocks at the given periods.

design_json.py DESIGN_JSON SOURCE_DIR CORE_PS CFG_PS
"""
import json
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
design_path, source, core_ps, cfg_ps = sys.argv[1:]
design = json.load(open(design_path))
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
periods = {"clk_core": int(core_ps) / 1000.0, "clk_cfg": int(cfg_ps) / 1000.0}
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"clocks {ports} in {design_path}, expected {sorted(periods)}")
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
print(json.dumps(design, indent=2))
