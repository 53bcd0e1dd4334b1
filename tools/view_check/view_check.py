#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

TOOLS = pathlib.Path(__file__).resolve().parent
ROOT = TOOLS.parent.parent
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
SIDES = {"SS": "max", "FF": "min", "TT": "max"}
CHECK_NAMES = {"max": "setup", "min": "hold"}
ARC_NAMES = {"max": "late", "min": "early"}
SUPPLY_DIRECTIONS = ("power", "ground")
ROWS = 10


class CheckFault(Exception):
    pass


# VIEW PINS
def view_ports(path):
    """The cell's scalar pins and buses, as (name, direction, range), and its clock pins."""
    cells = []
    ports = []
    clocks = []
    widths = {}
    stack = []
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?$", stripped)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cells.append(name)
                if kind in ("pin", "bus") and stack[:-1] == ["library", "cell"]:
                    current = {"kind": kind, "name": name, "direction": None, "bus_type": None, "clock": "false"}
                    ports.append(current)
                if kind == "type" and len(stack) == 2:
                    current = {"kind": kind, "name": name}
                    widths[name] = current
            elif stripped == "}":
                if not stack:
                    raise CheckFault(f"{path}:{number}: unbalanced brace")
                if len(stack) == 3 or (stack[-1] == "type" and len(stack) == 2):
                    current = None
                stack.pop()
            elif attribute:
                key, value = attribute.groups()
                if current is not None and len(stack) == (2 if current["kind"] == "type" else 3):
                    current[key] = value
            elif re.match(r"\w+\s*\(.*\)\s*;$", stripped) or not stripped:
                pass
            else:
                raise CheckFault(f"{path}:{number}: unparsed line '{stripped}'")
    if stack:
        raise CheckFault(f"{path}: {len(stack)} groups left open")
    if len(cells) != 1:
        raise CheckFault(f"{path} holds {len(cells)} cells, not one")
    result = []
    for port in ports:
        if port["direction"] not in ("input", "output", "inout"):
            raise CheckFault(f"{path}: pin {port['name']} has direction {port['direction']}")
        span = None
        if port["kind"] == "bus":
            bus_type = widths.get(port["bus_type"], {})
            if not all(re.fullmatch(r"\d+", bus_type.get(bound, "")) for bound in ("bit_from", "bit_to")):
                raise CheckFault(f"{path}: bus {port['name']} has no type with its range")
            span = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        result.append((port["name"], port["direction"], span))
        if port["clock"] == "true":
            clocks.append(port["name"])
    return cells[0], result, clocks


def write_wrapper(path, cell, ports):
    names = [name for name, _, _ in ports]
    lines = [f"module view_check_wrapper ({', '.join(names)});"]
    for name, direction, span in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % span if span else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_view (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


# SESSIONS
def run(command, environment, log, timeout):
    with open(log, "w") as log_file:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=log_file,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckFault(f"{command[0]} timed out after {timeout} s, log {log}")
        except FileNotFoundError:
            raise CheckFault(f"no {command[0]} on the PATH")
    if status != 0:
        errors = [line.strip() for line in open(log) if line.startswith(("Error", "[ERROR"))]
        raise CheckFault(f"{command[0]} exited with {status}: {errors[0] if errors else 'no error line'}, log {log}")


def read_measures(path):
    measures = {"port": {}, "check": {}, "output": {}, "load": {}}
    if not path.is_file():
        raise CheckFault(f"missing measures {path}")
    ended = False
    for number, line in enumerate(path.read_text().split("\n"), 1):
        fields = line.split("\t")
        if ended and line:
            raise CheckFault(f"{path}:{number}: line after the end")
        if line == "end":
            ended = True
            continue
        try:
            if fields[0] == "port" and len(fields) == 3:
                measures["port"][fields[1]] = fields[2]
            elif fields[0] in ("check", "output") and len(fields) == 5:
                measures[fields[0]][tuple(fields[1:4])] = float(fields[4])
            elif fields[0] == "load" and len(fields) == 3:
                measures["load"][fields[1]] = float(fields[2])
            elif line:
                raise ValueError
        except ValueError:
            raise CheckFault(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise CheckFault(f"{path} ends early")
    return measures


# COMPARISON
def compare(corner, partition, view, tolerance):
    side = SIDES[corner]
    faults = []
    supplies = {name for name, direction in partition["port"].items() if direction in SUPPLY_DIRECTIONS}
    signals = {name: direction for name, direction in partition["port"].items() if name not in supplies}
    view_signals = {name: direction for name, direction in view["port"].items() if name not in supplies}
    for name in sorted(set(signals) - set(view_signals)):
        faults.append(f"pin {name} of the partition is missing from the view")
    for name in sorted(set(view_signals) - set(signals)):
        faults.append(f"pin {name} of the view is not on the partition")
    for name in sorted(set(signals) & set(view_signals)):
        if signals[name] != view_signals[name]:
            faults.append(f"pin {name} is {signals[name]} on the partition and {view_signals[name]} in the view")

    tables = []
    for kind, label in (("check", CHECK_NAMES[side]), ("output", ARC_NAMES[side])):
        rows = []
        for key in sorted(set(partition[kind]) | set(view[kind])):
            if key not in view[kind]:
                faults.append(f"{label} {' '.join(key)}: no arc in the view")
                continue
            if key not in partition[kind]:
                faults.append(f"{label} {' '.join(key)}: in the view, not timed on the partition")
                continue
            difference = view[kind][key] - partition[kind][key]
            rows.append((key, view[kind][key], partition[kind][key], difference))
            if abs(difference) > tolerance:
                faults.append(f"{label} {' '.join(key)}: view {view[kind][key]:.2f} ps, "
                              f"partition {partition[kind][key]:.2f} ps")
        if not rows:
            faults.append(f"no {label} arc compared")
        # Worst: the largest check, and the latest or earliest arrival.
        latest_first = kind == "check" or side == "max"
        rows.sort(key=lambda row: row[2], reverse=latest_first)
        tables.append((label, rows))
    return tables, faults


def table_lines(corner, tables, tolerance):
    lines = [f"{'corner':6} {'kind':6} {'pin':24} {'edge':5} {'clock':9} {'view ps':>9} {'partition ps':>13} "
             f"{'diff ps':>8}  result"]
    for label, rows in tables:
        for (pin, edge, clock), view_value, partition_value, difference in rows[:ROWS]:
            result = "ok" if abs(difference) <= tolerance else "FAIL"
            lines.append(f"{corner:6} {label:6} {pin:24} {edge:5} {clock:9} {view_value:9.2f} "
                         f"{partition_value:13.2f} {round(difference, 2) + 0.0:+8.2f}  {result}")
    for label, rows in tables:
        if rows:
            worst = max(rows, key=lambda row: abs(row[3]))
            lines.append(f"{corner} {label}: {len(rows)} arcs compared, largest difference {round(worst[3], 2) + 0.0:+.2f} ps "
                         f"({' '.join(worst[0])})")
    return lines


def check_corner(corner, arguments, work):
    view_path = arguments.views / f"mcfe_port_{ROLES[corner]}.lib"
    if not view_path.is_file():
        raise CheckFault(f"missing view {view_path}")
    cell, ports, clocks = view_ports(view_path)
    if not clocks:
        raise CheckFault(f"{view_path} has no clock pin")
    wrapper = work / f"wrapper_{corner}.v"
    write_wrapper(wrapper, cell, ports)
    for path in (arguments.database, arguments.spef, arguments.top_sdc):
        if not path.is_file():
            raise CheckFault(f"missing input {path}")

    side = SIDES[corner]
    partition_out = work / f"partition_{corner}.tsv"
    view_out = work / f"view_{corner}.tsv"
    for path in (partition_out, view_out):
        path.unlink(missing_ok=True)
    run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(TOOLS / "partition.tcl")],
        {"PROJECT_ROOT": str(ROOT), "LEVEL": "mcfe_port", "INPUT_DB": str(arguments.database), "SIGNOFF_MODE": "func",
         "CORNER": corner, "CHECK_SPEF": str(arguments.spef), "CHECK_OUT": str(partition_out), "CHECK_SIDE": side},
        work / f"partition_{corner}.log", arguments.timeout)
    run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(TOOLS / "view.tcl")],
        {"CHECK_VIEW": str(view_path), "CHECK_NETLIST": str(wrapper), "CHECK_CLOCKS": " ".join(clocks),
         "CHECK_PARTITION": str(partition_out), "CHECK_TOP_SDC": str(arguments.top_sdc), "CHECK_OUT": str(view_out),
         "CHECK_SIDE": side},
        work / f"view_{corner}.log", arguments.timeout)
    return compare(corner, read_measures(partition_out), read_measures(view_out), arguments.tolerance)


def main():
    parser = argparse.ArgumentParser(description="The partition's views against its own derated timing")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--top-sdc", type=pathlib.Path, default=ROOT / "constraints" / "mcfe_top.sdc")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Every fault goes to the summary, the first few to the console as well.
    verdict = "PASS"
    summary = []
    for corner in arguments.corners:
        try:
            tables, faults = check_corner(corner, arguments, arguments.work)
        except CheckFault as fault:
            line = f"{corner}: ERROR: {fault}"
            print(line)
            summary.append(line)
            verdict = "FAIL"
            continue
        lines = table_lines(corner, tables, arguments.tolerance)
        fault_lines = [f"{corner}: FAIL: {fault}" for fault in faults]
        status = f"{corner}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, tolerance {arguments.tolerance:.1f} ps"
        print("\n".join(lines + fault_lines[:20]))
        if len(faults) > 20:
            print(f"{corner}: FAIL: {len(faults) - 20} more in the summary")
        print(status)
        summary += lines + fault_lines + [status]
        if faults:
            verdict = "FAIL"
    summary.append(f"view check: {verdict}")
    print(summary[-1])
    (arguments.work / "summary.txt").write_text("\n".join(summary) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
