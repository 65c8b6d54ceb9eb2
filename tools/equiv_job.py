import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="Writes the equivalence job for the placed netlist against the RTL.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--libs", nargs="+", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
netlist = pathlib.Path(args.netlist).read_text()

# Scan outputs exist only once the chains are stitched, so they leave both sides.
if not re.search(r"\boutput\s*\[15:0\]\s*scan_out;", netlist):
    raise SystemExit(f"{args.netlist}: no scan_out port")
netlist = re.sub(r",\s*\n\s*scan_out\b", "", netlist, count=1)
netlist = re.sub(r"\n\s*output\s*\[15:0\]\s*scan_out;", "", netlist)
netlist = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", netlist)
(out / "in" / "net.v").write_text(netlist)

libraries = ", ".join(f"'{library}'" for library in args.libs)
job = f"""input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['{args.hints}']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'report.json'
log_file: 'equiv.log'
"""
(out / "job.yaml").write_text(job)
