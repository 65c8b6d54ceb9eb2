#!/usr/bin/env python3
"""The layout check passes pins on their own edges and fails one on the wrong edge."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_layout.py")
CASES = os.path.join(ROOT, "tests", "cases", "layout")

# case: expected exit code
EXPECTED = {
    "pins_on_their_edges.def": 0,
    "pin_on_wrong_edge.def": 1,
}

passed = failed = 0
for case, code in EXPECTED.items():
    result = subprocess.run([sys.executable, CHECK, os.path.join(CASES, case), "--only", "pins"],
                            capture_output=True, text=True)
    if result.returncode == code:
        passed += 1
    else:
        failed += 1
        print("%s: exit %d, expected %d\n%s" % (case, result.returncode, code, result.stdout))
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
