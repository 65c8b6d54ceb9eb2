import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser(description="Writes the equivalence jobs from the RTL to the synthesized netlist and from there to the placed netlist.")
parser.add_argument("--design", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--reset-cycles", type=int, required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--libs", nargs="+", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
design = json.loads(pathlib.Path(args.design).read_text())
top = design["top"]


def drop_scan_out(path):
    netlist = pathlib.Path(path).read_text()
    if not re.search(r"\boutput\s*\[15:0\]\s*scan_out;", netlist):
        raise SystemExit(f"{path}: no scan_out port")
    netlist = re.sub(r",\s*scan_out\s*\)", ")", netlist, count=1)
    return re.sub(r"\boutput(\s*\[15:0\]\s*scan_out;)", r"wire\1", netlist, count=1)


# NETLISTS
# The scan outputs carry the chains only after stitching, so they leave every
# design. Their drivers stay on a plain wire that nothing reads.
(out / "in" / "synth.v").write_text(drop_scan_out(args.synth))
(out / "in" / "placed.v").write_text(drop_scan_out(args.placed))

# CLOCKS AND RESETS
clocks = ", ".join(f"'{clock['port']}'" for clock in design["clocks"])
resets = [design["reset"]] + design.get("more_resets", [])
reset_levels = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets)
libraries = ", ".join(f"'{library}'" for library in args.libs)
common = f"""verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
clock: [{clocks}]
control_rule: off
budget_wall_s: {args.wall}
threads: {args.threads}
"""

# RTL TO SYNTHESIZED NETLIST
# Registers are compared free, after the reset, because synthesis drops
# registers whose value never reaches an output (low magnitude bits below a
# fixed shift, the top bit of a counter), and a register-by-register job
# refuses the logic that still names them. The RTL reads past the end of some
# CRS tables, so an x of the reference may take whatever value synthesis chose.
synth_job = f"""input_paths: ['in/ref.v', 'in/synth.v']
{common}mode: reset
reset: {{{reset_levels}}}
reset_cycles: {args.reset_cycles}
golden_x: dont_care
coarse_cells: true
hints: ['{args.hints}']
report_json: 'synth_report.json'
log_file: 'synth.log'
"""
(out / "synth.yaml").write_text(synth_job)

# SYNTHESIZED TO PLACED NETLIST
# Placement only sizes, buffers and swaps flops for scan flops, so every
# register keeps its name and partner.
place_job = f"""input_paths: ['in/synth.v', 'in/placed.v']
{common}registers: paired
constants: {{scan_en: 0}}
report_json: 'place_report.json'
log_file: 'place.log'
"""
(out / "place.yaml").write_text(place_job)
