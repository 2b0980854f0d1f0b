"""Writes the design description of the functional ECO: the frozen design's, with the RTL and the bench taken
from the patched copy, and the stop and restart run at the seed that failed on the frozen RTL, followed by clk_core
stops around clk_ring's detection time (+core_window).

usage: python3 eco/design.py design.json SRC OUT
"""
import json
import sys

source, src, out = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{src}/{path}"
    if path == "tb":
        return f"{src}/tb"
    raise SystemExit(f"eco design: no patched copy of {path}")


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
plusargs = design["bench"]["plusargs"]
frozen = "+test=stop_restart +seed=3"
if frozen not in plusargs:
    raise SystemExit(f"eco design: no '{frozen}' run in {source}")
plusargs[plusargs.index(frozen)] = "+test=stop_restart +seed=23 +core_window"
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
