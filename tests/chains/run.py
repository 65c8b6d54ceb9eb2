#!/usr/bin/env python3
"""The scan chain list passes chains whose clock comes through delay cells and buffers, and fails a core chain that holds a pclk flop."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAINS = os.path.join(ROOT, "scripts", "scan_chains.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_layout import APB_CHAINS, CORE_CHAINS  # noqa: E402


def netlist(stray_chain):
    # One flop a chain: the core's clock passes a delay cell and a buffer
    count = CORE_CHAINS + APB_CHAINS
    lines = ["module ncs_top (clk, pclk, scan_en, scan_in, scan_out);",
             "  input clk;", "  input pclk;", "  input scan_en;",
             "  input [%d:0] scan_in;" % (count - 1), "  output [%d:0] scan_out;" % (count - 1),
             "  wire clk_delayed;", "  wire clk_leaf;", "  wire pclk_leaf;",
             "  HB1xp67_ASAP7_75t_L clkdelay_1 (.A(clk), .Y(clk_delayed));",
             "  BUFx4_ASAP7_75t_L clkdelay_2 (.A(clk_delayed), .Y(clk_leaf));",
             "  BUFx4_ASAP7_75t_L pclk_buffer (.A(pclk), .Y(pclk_leaf));"]
    for index in range(count):
        clock = "clk_leaf" if index < CORE_CHAINS and index != stray_chain else "pclk_leaf"
        lines.append("  SDFHx1_ASAP7_75t_R flop_%d (.CLK(%s), .D(1'b0), .SE(scan_en), .SI(scan_in[%d]), .QN(scan_out[%d]));"
                     % (index, clock, index, index))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


EXPECTED = {"delayed_clock.v": (None, 0), "pclk_flop_on_core_chain.v": (0, 1)}

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for case, (stray_chain, code) in EXPECTED.items():
        path = os.path.join(folder, case)
        with open(path, "w") as out:
            out.write(netlist(stray_chain))
        result = subprocess.run([sys.executable, CHAINS, path], capture_output=True, text=True)
        if result.returncode == code:
            passed += 1
        else:
            failed += 1
            print("%s: exit %d, expected %d\n%s%s" % (case, result.returncode, code, result.stdout, result.stderr))
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
