#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

LIBERTY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
LIBERTY_VTS = ("LVT", "RVT", "SLVT")
LIBERTY_CORNER = "TT"
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PORTS = ("scan_en", "test_mode", "scan_in", "scan_out")
CAPTURE_CYCLES = 4
MINIMUM_OVERLAP = 64
THREADS = 4
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

# Yosys leaves out every cell whose Liberty function is a statetable, the
# clock gates among them, so the gate is modelled here.
CLOCK_GATE_MODEL = """module {name} (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def require_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path


def run(command, log, deadline):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise CheckError(f"time-out before {pathlib.Path(command[0]).name}")
    # The tool runs in a session of its own, so that a time-out also stops
    # the compiler jobs it has started.
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out in {pathlib.Path(command[0]).name}, see {log}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if process.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{pathlib.Path(command[0]).name} exited with {process.returncode}, see {log}")


# CHAIN TABLES
def read_table(path):
    rows = {}
    for line in require_file(path).read_text().splitlines():
        if not line.strip() or line.startswith("chain "):
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(.+ / .+)$", line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        rows[int(match.group(1))] = {"clock": match.group(2), "flops": int(match.group(3))}
    if not rows:
        raise CheckError(f"{path} lists no chain")
    return rows


def expected_chains(width, table, partition_table, copies):
    """Returns the table rows that give the length of each chain. Partition
    chains come first at the top, one group per copy."""
    unknown = sorted(set(table) - set(range(width)))
    if unknown:
        raise CheckError(f"the chain table lists chains {unknown}, which have no scan port")
    chains = {}
    for chain in range(width):
        label = ""
        expected = [table[chain]] if chain in table else []
        if partition_table is not None:
            copy, partition_chain = divmod(chain, len(partition_table))
            label = "top"
            if copy < copies:
                label = f"u_port{copy} chain {partition_chain}"
                expected.append(partition_table[partition_chain])
        chains[chain] = {"label": label, "expected": expected}
    return chains


# CELL MODELS
def liberty_files():
    files = []
    for vt in LIBERTY_VTS:
        for group, date in LIBERTY_DATES.items():
            stem = FLOW_HOME / f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_{LIBERTY_CORNER}_nldm_{date}.lib"
            gzipped = stem.with_name(stem.name + ".gz")
            files.append(stem if stem.is_file() else require_file(gzipped))
    return files


def clock_gate_cells(liberty):
    cells = []
    for path in liberty:
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            kind = re.search(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?', text[start:end])
            if kind and kind.group(1) == "latch_posedge_precontrol":
                cells.append(name)
    return sorted(set(cells))


def build_cells(work, deadline):
    liberty = liberty_files()
    cells = work / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], work / "cells.log", deadline)
    gates = clock_gate_cells(liberty)
    if not gates:
        raise CheckError("no clock gate found in the Liberty files")
    (work / "clock_gates.v").write_text("\n".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    return [cells, work / "clock_gates.v"]


# NETLIST
def scan_netlists(netlists):
    """Returns the modules defined and, per cell type used, the number of
    instances and whether every instance has no pin."""
    defined = set()
    used = {}
    pinless = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    for path in netlists:
        text = path.read_text()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))
        for match in instance.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            used[cell] = used.get(cell, 0) + 1
            pinless[cell] = pinless.get(cell, True) and match.group(3) is not None
    return defined, used, pinless


def module_ports(netlists, top):
    for path in netlists:
        text = path.read_text()
        start = re.search(rf"^\s*module\s+{top}\s*\(", text, re.M)
        if not start:
            continue
        body = text[start.end():text.index("endmodule", start.end())]
        ports = {}
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, width)
        return ports
    raise CheckError(f"no netlist defines module {top}")


def write_duts(work, top, ports):
    for name in CLOCK_PORTS + SCAN_PORTS:
        if name not in ports:
            raise CheckError(f"module {top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CheckError(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
    functional = []
    offset = 0
    for name, (direction, port_width) in ports.items():
        if direction != "input" or name in CLOCK_PORTS + SCAN_PORTS:
            continue
        functional.append(f".{name}(functional[{offset + port_width - 1}:{offset}])")
        offset += port_width
    lines = []
    for copy in ("quiet", "toggle"):
        connections = [f".{name}({name})" for name in CLOCK_PORTS]
        connections += [".scan_en(scan_en)", ".test_mode(test_mode)",
                        f".scan_in(scan_in_{copy})", f".scan_out(scan_out_{copy})"] + functional
        lines.append(f"{top} dut_{copy} (\n  " + ",\n  ".join(connections) + "\n);\n")
    (work / "scan_shift_duts.svh").write_text("\n".join(lines))
    return width, max(offset, 1)


def write_stubs(work, defined, pinless):
    """Physical-only cells (fillers, tap cells) get an empty module; any other unknown cell fails."""
    stubs = []
    for cell, no_pins in sorted(pinless.items()):
        if cell in defined:
            continue
        if not no_pins:
            raise CheckError(f"no simulation model for cell {cell}")
        stubs.append(f"module {cell} ();\nendmodule\n")
    (work / "physical_cells.v").write_text("\n".join(stubs))
    return work / "physical_cells.v"


def write_blocks(work, top, modules):
    """Verilates each partition below the top once, however many copies the top holds."""
    blocks = set(modules) - {top}
    if not blocks:
        return []
    configuration = work / "blocks.vlt"
    configuration.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in sorted(blocks)))
    return ["--hierarchical", configuration]


# STREAM ANALYSIS
def read_stream(path, width):
    phases = {f"shift_{clock}": [] for clock in CLOCK_PORTS} | {"shift": [], "unload": []}
    fields_per_phase = {phase: 3 if phase == "unload" else 4 for phase in phases}
    finished = False
    for line in require_file(path).read_text().splitlines():
        fields = line.split()
        if fields == ["end"]:
            finished = True
        elif (fields and fields[0] in phases and len(fields) == fields_per_phase[fields[0]]
              and all(len(field) == width for field in fields[1:])):
            phases[fields[0]].append([field[::-1] for field in fields[1:]])
        else:
            raise CheckError(f"{path}: unparsed line: {line[:80]}")
    if not finished:
        raise CheckError(f"{path} ends before the end of the bench")
    return phases


def to_bits(values):
    """Packs a list of '0'/'1' characters into an integer, bit t for cycle t, with a mask of the known bits."""
    number = 0
    known = 0
    for index, value in enumerate(values):
        if value in "01":
            known |= 1 << index
            if value == "1":
                number |= 1 << index
    return number, known


def find_delays(inputs, outputs):
    """Every delay at which scan_out repeats scan_in, inverted or not, to the end of the stream."""
    cycles = len(inputs)
    source, source_known = to_bits(inputs)
    sink, sink_known = to_bits(outputs)
    delays = []
    for delay in range(cycles - MINIMUM_OVERLAP + 1):
        mask = (1 << (cycles - delay)) - 1
        if (source_known & mask) != mask or ((sink_known >> delay) & mask) != mask:
            continue
        difference = ((sink >> delay) ^ source) & mask
        if difference == 0:
            delays.append((delay, False))
        elif difference == mask:
            delays.append((delay, True))
    return delays


def shift_delays(chain, shift):
    inputs = [cycle[0][chain] for cycle in shift]
    quiet = [cycle[1][chain] for cycle in shift]
    toggle = [cycle[2][chain] for cycle in shift]
    if quiet != toggle:
        return None, "copies differ in shift"
    delays = find_delays(inputs, quiet)
    tail = set(quiet[len(quiet) // 2:])
    if not delays:
        stuck = f", scan_out stuck at {tail.pop()}" if len(tail) == 1 else ""
        return None, f"scan_out follows scan_in at no delay{stuck}"
    if len(delays) > 1:
        return None, f"scan_out follows scan_in at {len(delays)} delays"
    return delays[0], ""


def check_chain(chain, phases, expected):
    delay, problem = shift_delays(chain, phases["shift"])
    if problem:
        return None, problem
    length, inverted = delay
    if inverted != bool(length % 2):
        return length, f"{'inverted' if inverted else 'not inverted'} after {length} flops"
    if not expected:
        return length, "no chain table row"
    for row in expected:
        if row["flops"] != length:
            return length, f"table gives {row['flops']} flops"

    # A flop of the other clock holds its bit when only the table's clock
    # pulses, so a chain that crosses domains does not shift.
    clock = expected[0]["clock"]
    if clock not in CLOCK_PORTS or any(row["clock"] != clock for row in expected):
        return length, f"table gives clock {'/'.join(row['clock'] for row in expected)}"
    own_delay, problem = shift_delays(chain, phases[f"shift_{clock}"])
    if own_delay != delay:
        return length, f"does not shift on {clock} alone" + (f", {problem}" if problem else "")

    unloaded_quiet = [cycle[0][chain] for cycle in phases["unload"]]
    unloaded_toggle = [cycle[1][chain] for cycle in phases["unload"]]
    if any(value not in "01" for value in unloaded_quiet + unloaded_toggle):
        return length, "unknown value in unload"
    if unloaded_quiet != unloaded_toggle:
        first = next(index for index, pair in enumerate(zip(unloaded_quiet, unloaded_toggle)) if pair[0] != pair[1])
        return length, f"capture takes scan_in, unload differs at flop {length - first}"
    return length, ""


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift and capture check of every chain")
    parser.add_argument("--top", required=True, help="module under test, mcfe_port or mcfe_top")
    parser.add_argument("--netlist", required=True, nargs="+", type=pathlib.Path,
                        help="netlists, the top's followed by the partition's")
    parser.add_argument("--table", required=True, type=pathlib.Path, help="chain table of the level")
    parser.add_argument("--partition-table", type=pathlib.Path,
                        help="chain table of the partition, for the partition chains of the top")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=1200, help="seconds for the whole check")
    arguments = parser.parse_args()
    deadline = time.monotonic() + arguments.timeout

    try:
        netlists = [require_file(path).resolve() for path in arguments.netlist]
        table = read_table(arguments.table)
        partition_table = read_table(arguments.partition_table) if arguments.partition_table else None
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        models = sorted((ROOT / "rtl/models").glob("*.sv"))
        if not models:
            raise CheckError(f"no SRAM model in {ROOT / 'rtl/models'}")

        # BENCH SOURCES
        sources = build_cells(work, deadline)
        modules, used, pinless = scan_netlists(netlists)
        defined = set(modules) | {re.search(r"module\s+(\w+)", path.read_text()).group(1) for path in models}
        for path in sources:
            defined.update(re.findall(r"^module\s+([A-Za-z_][\w$]*)", path.read_text(), re.M))
        sources.append(write_stubs(work, defined, pinless))
        hierarchy = write_blocks(work, arguments.top, modules)
        width, functional_bits = write_duts(work, arguments.top, module_ports(netlists, arguments.top))
        copies = sum(used.get(module, 0) for module in modules - {arguments.top})
        if partition_table is not None and not copies:
            raise CheckError(f"{arguments.top} holds no partition, but a partition table is given")
        if partition_table is not None and sorted(partition_table) != list(range(len(partition_table))):
            raise CheckError(f"{arguments.partition_table} does not list chains 0 to {len(partition_table) - 1}")
        chains = expected_chains(width, table, partition_table, copies)
        longest = max([row["flops"] for chain in chains.values() for row in chain["expected"]] + [1])
        shift_cycles = 2 * longest + MINIMUM_OVERLAP
        unload_cycles = longest + MINIMUM_OVERLAP

        # COMPILE
        # Verilator's own build step runs a partition's verilation twice at
        # once under parallel make, from a rule with two targets, so the
        # model is built by a separate make call after verilation.
        start = time.monotonic()
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_bench",
             f"-GCHAINS={width}", f"-GFUNCTIONAL_BITS={functional_bits}",
             "--x-assign", "0", "--x-initial", "0", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-CFLAGS", "-O1", *map(str, hierarchy), "-I" + str(work), "--Mdir", str(objects), "-o", "scan_shift_sim",
             *map(str, sources), *map(str, models), *map(str, netlists), str(TOOL / "scan_shift_bench.sv")],
            work / "verilate.log", deadline)
        build = ["-f", "Vscan_shift_bench_hier.mk", "hier_build"] if hierarchy else ["-f", "Vscan_shift_bench.mk"]
        run(["make", "-C", str(objects), "-j", str(THREADS), *build], work / "compile.log", deadline)
        compile_seconds = time.monotonic() - start

        # SIMULATE
        # Both copies start from zero, so the SRAM contents agree in capture.
        start = time.monotonic()
        stream = work / "stream.txt"
        stream.unlink(missing_ok=True)
        run([str(work / "obj/scan_shift_sim"), "+verilator+seed+1", f"+shift_cycles={shift_cycles}",
             f"+capture_cycles={CAPTURE_CYCLES}", f"+unload_cycles={unload_cycles}", f"+stream={stream}"],
            work / "simulation.log", deadline)
        simulation_seconds = time.monotonic() - start
        phases = read_stream(stream, width)
        counts = {phase: len(cycles) for phase, cycles in phases.items()}
        if any(count != (unload_cycles if phase == "unload" else shift_cycles) for phase, count in counts.items()):
            raise CheckError(f"{stream} has cycles {counts}")
    except CheckError as error:
        print(f"scan shift: {error}")
        print("scan shift: FAIL (no result)")
        return 1

    # REPORT
    failed = 0
    for chain, plan in chains.items():
        length, problem = check_chain(chain, phases, plan["expected"])
        clock = plan["expected"][0]["clock"] if plan["expected"] else "-"
        table_flops = "/".join(str(row["flops"]) for row in plan["expected"]) or "-"
        measured = "-" if length is None else str(length)
        failed += bool(problem)
        print(f"chain {chain:3d}  {plan['label']:16s} {clock:8s}  table {table_flops:>4s}  measured {measured:>4s}  "
              f"{'FAIL ' + problem if problem else 'PASS'}")
    print(f"scan shift: {arguments.top}, {len(chains)} chains, 3 x {shift_cycles} shift, {CAPTURE_CYCLES} capture "
          f"and {unload_cycles} unload cycles, compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s")
    print("scan shift: PASS" if failed == 0 else f"scan shift: FAIL ({failed} chains)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
