#!/usr/bin/env python3
"""The layout check passes pins on their own edges, the frozen core and lanes under their straps, and fails a pin on the wrong edge, another core, a lane cell off the straps and straps far past the lanes."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_layout.py")
CASES = os.path.join(ROOT, "tests", "cases", "layout")

# (case, checks): expected exit code
EXPECTED = {
    ("pins_on_their_edges.def", "pins"): 0,
    ("pin_on_wrong_edge.def", "pins"): 1,
    ("frozen_core.def", "outline"): 0,
    ("pins_on_their_edges.def", "outline"): 1,
    ("lanes_under_straps.def", "lanes"): 0,
    ("lane_off_straps.def", "lanes"): 1,
    ("straps_past_lanes.def", "lanes"): 1,
}

passed = failed = 0
for (case, checks), code in EXPECTED.items():
    result = subprocess.run([sys.executable, CHECK, os.path.join(CASES, case), "--only", checks],
                            capture_output=True, text=True)
    if result.returncode == code:
        passed += 1
    else:
        failed += 1
        print("%s: exit %d, expected %d\n%s" % (case, result.returncode, code, result.stdout))
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
