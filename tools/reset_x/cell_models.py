#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import subprocess
import sys

GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Yosys writes each Liberty ff group as a bare edge-triggered assignment. It
# is rewritten so that a clock edge that ends in X (a gated clock whose enable
# is still unknown) leaves the flop unknown unless D equals Q.
FLOP_EDGE = re.compile(r"^(\s*)always @\((posedge|negedge) (\w+)\)\n(\s*)(\S+) <= (\S+);$", re.M)

ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch <= 1'bx;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(liberty_dir, corner):
    files = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"cell_models: expected one {group} {flavour} {corner} Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def clock_gates(path):
    """Names of the integrated clock gates of one Liberty file, checked to be the latch-and-AND kind."""
    gates = []
    cell = None
    with open_text(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell \((\w+)\)", line)
            if match:
                cell = match.group(1)
            elif "clock_gating_integrated_cell" in line:
                if "latch_posedge_precontrol" not in line:
                    sys.exit(f"cell_models: {cell} is a clock gate of another kind: {line.strip()}")
                gates.append(cell)
            elif cell in gates and "state_function" in line and '"CLK & IQ"' not in line:
                sys.exit(f"cell_models: {cell} has an unexpected gated clock function: {line.strip()}")
    return gates


def physical_cells(lef_files):
    """LEF macros with supply pins only (taps, fillers and decaps)."""
    cells = []
    for path in lef_files:
        macro = None
        signal = False
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, signal = words[1], False
            elif words[:1] == ["PIN"] and macro and words[1] not in ("VDD", "VSS"):
                signal = True
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                if not signal:
                    cells.append(macro)
                macro = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True, type=pathlib.Path)
    parser.add_argument("--lef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    libraries = liberty_files(arguments.liberty_dir, arguments.corner)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    raw = arguments.out.with_suffix(".yosys.v")

    # LIBERTY FUNCTIONS
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"opt_clean -purge; write_verilog -noattr {raw}"
    yosys = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if yosys.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{yosys.stdout[-3000:]}{yosys.stderr[-3000:]}")
    text = raw.read_text()

    # X ON CLOCK EDGES
    def pessimistic(match):
        indent, edge, clock, inner, state, value = match.groups()
        level = "1'b1" if edge == "posedge" else "1'b0"
        return (f"{indent}always @({edge} {clock})\n"
                f"{inner}{state} <= ({clock} === {level} || {state} === {value}) ? {value} : 1'bx;")

    text, flops = FLOP_EDGE.subn(pessimistic, text)
    modules = re.findall(r"^module (\w+)\(", text, re.M)
    edges = len(re.findall(r"always @\((posedge|negedge)", text))
    if flops == 0:
        sys.exit("cell_models: no flop found in the Yosys models")

    # CLOCK GATES
    defined = set(modules)
    gates = []
    for path in libraries:
        for gate in clock_gates(path):
            if gate in defined:
                sys.exit(f"cell_models: Yosys modelled the clock gate {gate}, expected it left out")
            gates.append(gate)
    if not gates:
        sys.exit("cell_models: no integrated clock gate found in the Liberty files")
    text += "".join(ICG_MODEL.format(name=gate) for gate in gates)

    # TAPS, FILLERS AND DECAPS
    lefs = [path for suffix in FLAVOURS.values() for path in arguments.lef_dir.glob(f"asap7sc7p5t_28_{suffix}_1x_*.lef")]
    if len(lefs) != len(FLAVOURS):
        sys.exit(f"cell_models: expected one cell LEF per flavour in {arguments.lef_dir}, found {len(lefs)}")
    physical = [cell for cell in physical_cells(lefs) if cell not in defined]
    text += "".join(f"module {cell}();\nendmodule\n" for cell in physical)

    arguments.out.write_text(text)
    print(f"cell_models: {len(modules)} Liberty cells ({flops} of {edges} clocked assignments made X-safe), "
          f"{len(gates)} clock gates, {len(physical)} physical cells in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
