#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

from four_state import ROOT, SIMULATE, cell_models

BENCH = """\
module tb_scan_shift;

  logic clock = 1'b0;
  logic [{top}:0] scan_in = '0;
  wire [{top}:0] scan_out;
  int cycles;

  ncs_top u_dut (
    .clk      (clock),
    .pclk     (clock),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: no +cycles");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 clock = 1'b0;
      #1 scan_in = {top_plus}'($urandom());
      $display("shift %b %b", scan_out, scan_in);
      #4 clock = 1'b1;
    end
    $display("shift end");
    $finish;
  end

endmodule
"""


def chain_lengths(text, chains):
    # A list (812,812,...) or the stitch log (chain 3 of 812 flops)
    if re.fullmatch(r"\d+(,\d+)*", text):
        lengths = [int(length) for length in text.split(",")]
        if len(lengths) != chains:
            raise ValueError(f"{len(lengths)} lengths given for {chains} chains")
        return lengths
    found = {int(chain): int(length) for chain, length in re.findall(r"chain (\d+) of (\d+) flops", pathlib.Path(text).read_text())}
    if sorted(found) != list(range(chains)):
        raise ValueError(f"{text} gives chains {sorted(found)}, expected 0 to {chains - 1}")
    return [found[chain] for chain in range(chains)]


def measure(outputs, inputs, longest):
    # Shortest delay at which the output repeats the input, plain or inverted
    flipped = inputs.translate(str.maketrans("01", "10"))
    for length in range(1, longest + 1):
        received = outputs[length:]
        if set(received) - {"0", "1"}:
            continue
        if received == inputs[:len(inputs) - length]:
            return length, False
        if received == flipped[:len(inputs) - length]:
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Flushes a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="stitch log or comma-separated lengths; measured lengths must match")
    parser.add_argument("--longest", type=int, default=1000, help="longest chain searched for")
    parser.add_argument("--models", nargs="*", default=None, help="macro models (default: macros/*.v)")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "scan_shift"))
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        expected = chain_lengths(args.lengths, args.chains) if args.lengths else None
        models = args.models if args.models is not None else sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
        files = [cell_models(build), pathlib.Path(args.netlist)] + [pathlib.Path(name) for name in models]
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise FileNotFoundError("missing " + ", ".join(missing))
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}")
        return 2

    # BENCH AND RUN
    bench = build / "tb_scan_shift.sv"
    bench.write_text(BENCH.format(top=args.chains - 1, top_plus=args.chains))
    files.append(bench)
    filelist = build / "files.f"
    filelist.write_text("".join(f"{name.resolve()}\n" for name in files))
    cycles = 2 * args.longest + 64
    run = subprocess.run([SIMULATE, "tb_scan_shift", str(filelist), f"+cycles={cycles}"],
                         cwd=build, env=dict(os.environ, SIM_GATES="1"), capture_output=True, text=True)
    log = run.stdout + run.stderr
    (build / "sim.log").write_text(log)
    samples = re.findall(r"^shift ([01xzXZ]+) ([01]+)$", log, re.MULTILINE)
    if run.returncode != 0 or len(samples) != cycles or not re.search(r"^shift end$", log, re.MULTILINE):
        print(log[-3000:])
        print(f"scan_shift: the run gave {len(samples)} of {cycles} cycles (exit {run.returncode})")
        return 2
    if any(len(out) != args.chains for out, _ in samples):
        print(f"scan_shift: scan_out is not {args.chains} bits wide")
        return 2

    # CHAINS
    flushed = 0
    for chain in range(args.chains):
        bit = args.chains - 1 - chain
        outputs = "".join(out[bit] for out, _ in samples).lower()
        inputs = "".join(sent[bit] for _, sent in samples)
        length, inverted = measure(outputs, inputs, args.longest)
        if length is None:
            print(f"chain {chain}: scan_out does not follow scan_in within {args.longest} cycles")
            continue
        text = f"chain {chain}: {length} cycles, {'inverting' if inverted else 'not inverting'}"
        if expected and expected[chain] != length:
            print(f"{text}, expected {expected[chain]}")
            continue
        print(text)
        flushed += 1
    print(f"FIGURE scan_chains_flushed {flushed}")
    if flushed != args.chains:
        print(f"scan_shift: FAIL, {args.chains - flushed} of {args.chains} chains failed")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
