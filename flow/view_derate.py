#!/usr/bin/env python3
import bisect
import gzip
import re
import sys

CHECK_SIDES = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}
CLOCKED_TYPES = ("rising_edge", "falling_edge")
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TIME_SCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
CAP_SCALES = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


def fail(message):
    raise SystemExit(f"view_derate: {message}")


# MEASUREMENTS
# abstract.tcl writes times in ps and loads in fF.
def read_measures(path):
    measures = {"check": {}, "output": {}, "load": {}, "driver": {}, "port": {}}
    shapes = {"check": 7, "output": 6, "load": 3, "driver": 5, "port": 3}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if shapes.get(kind) != len(fields):
                    raise ValueError
                if kind == "check":
                    measures[kind][tuple(fields[1:5])] = (float(fields[5]), float(fields[6]))
                elif kind == "output":
                    measures[kind][tuple(fields[1:5])] = float(fields[5])
                elif kind == "load":
                    measures[kind][fields[1]] = float(fields[2])
                elif kind == "driver":
                    measures[kind].setdefault(fields[1], []).append(tuple(fields[2:5]))
                else:
                    measures[kind][fields[1]] = fields[2]
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    return measures


# KIT LIMITS
def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def library_name(path):
    with open_liberty(path) as file:
        for line in file:
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                return match.group(1)
    return None


def unit_scales(text, where):
    time = re.search(r'time_unit\s*:\s*"1\s*(\w+)"', text)
    cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not time or not cap or time.group(1).lower() not in TIME_SCALES or cap.group(1).lower() not in CAP_SCALES:
        fail(f"{where}: no time or capacitance unit")
    return TIME_SCALES[time.group(1).lower()], CAP_SCALES[cap.group(1).lower()]


def group_text(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    fail("a kit library ends inside a group")


def kit_limits(paths, drivers):
    """Transition limit in seconds, and each output driver's capacitance limit in farads."""
    wanted = {}
    for driver_list in drivers.values():
        for library, cell, pin in driver_list:
            wanted.setdefault(library, set()).add((cell, pin))
    transitions = set()
    capacitances = {}
    for path in paths:
        library = library_name(path)
        if library not in wanted:
            continue
        with open_liberty(path) as file:
            text = file.read()
        time_scale, cap_scale = unit_scales(text, path)
        default = re.search(r"default_max_transition\s*:\s*([\d.eE+-]+)", text)
        if not default:
            fail(f"{path}: no default_max_transition")
        transitions.add(round(float(default.group(1)) * time_scale, 18))
        for cell, pin in wanted.pop(library):
            match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
            if not match:
                fail(f"{path}: no cell {cell}")
            cell_text = group_text(text, match.start())
            match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), cell_text)
            if not match:
                fail(f"{path}: no pin {pin} in {cell}")
            limit = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", group_text(cell_text, match.start()))
            if not limit:
                fail(f"{path}: {cell}/{pin} has no max_capacitance")
            capacitances[(library, cell, pin)] = float(limit.group(1)) * cap_scale
    if wanted:
        fail(f"no kit library given holds {sorted(wanted)}")
    if len(transitions) != 1:
        fail(f"the kit libraries disagree on the transition limit: {sorted(transitions)}")
    return transitions.pop(), capacitances


# TABLES
def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    segment = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[segment - 1], index[segment]
    y0, y1 = values[segment - 1], values[segment]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


class View:
    def __init__(self, measures, side, top_derate, kit, time_scale, cap_scale):
        self.measures = measures
        self.side = side
        self.top_derate = top_derate
        self.transition_limit, self.capacitance_limits = kit
        self.time_scale = time_scale
        self.cap_scale = cap_scale
        self.used_checks = set()
        self.missing = []
        self.gaps = []
        self.shifts = {"check": [], "output": []}

    def limit_lines(self, indent, pin):
        lines = [f"{indent}max_transition : {self.transition_limit / self.time_scale:.4f};"]
        if pin["direction"] == "output":
            drivers = self.measures["driver"].get(pin["name"], [])
            if len(drivers) != 1:
                fail(f"output {pin['name']} has {len(drivers)} drivers in the partition")
            limit = self.capacitance_limits[drivers[0]]
            lines.append(f"{indent}max_capacitance : {limit / self.cap_scale:.4f};")
        return lines

    def adjust(self, pin, timing, table, index, values):
        edge = TABLE_EDGES.get(table)
        kind = timing["type"].split("_")[0]
        to_view_time = 1e-12 / self.time_scale

        # Input checks move by the derates' difference.
        if kind in CHECK_SIDES and edge:
            key = (pin["name"], CHECK_SIDES[kind], edge, timing["related"])
            if key not in self.measures["check"]:
                self.missing.append(key)
                return None
            self.used_checks.add(key)
            plain, derated = self.measures["check"][key]
            if len(values) == 1:
                self.gaps.append((abs(values[0] - plain * to_view_time), key))
            shift = (derated - plain) * to_view_time
            self.shifts["check"].append((shift, key))
            return [value + shift for value in values]

        # Output arcs move as a whole, so that at the SDC's load the top reads
        # the derated arrival once its own derate is applied.
        if timing["type"] in CLOCKED_TYPES and edge:
            key = (pin["name"], "max" if self.side == "late" else "min", edge, timing["related"])
            if key not in self.measures["output"] or pin["name"] not in self.measures["load"]:
                self.missing.append(key)
                return None
            load = self.measures["load"][pin["name"]] * 1e-15 / self.cap_scale + pin["capacitance"]
            target = self.measures["output"][key] * to_view_time / self.top_derate
            shift = target - interpolate(index, values, load)
            self.shifts["output"].append((shift, key))
            return [value + shift for value in values]

        if timing["type"] in CLOCKED_TYPES or kind in CHECK_SIDES or timing["type"].endswith("clock_tree_path"):
            return None
        fail(f"pin {pin['name']}: timing type {timing['type']} is not handled")

    def rewrite(self, model, lines):
        stack = []
        pin = None
        timing = None
        templates = {}
        table_index = None
        seen = set()
        out = []
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            indent = line[: len(line) - len(line.lstrip())]
            out.append(line)
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
            complex_attribute = re.match(r"(\w+)\s*\((.*)\)\s*;$", stripped)
            simple_attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", stripped)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                table_index = None
                if kind == "pin":
                    pin = {"name": name, "direction": None, "capacitance": None, "limited": False}
                    seen.add(name)
                elif kind == "timing":
                    timing = {"related": None, "type": None}
            elif stripped == "}":
                if not stack:
                    fail(f"{model}:{number}: unbalanced brace")
                kind, name = stack.pop()
                if kind == "pin":
                    if pin["name"] in self.measures["port"] and not pin["limited"]:
                        fail(f"{model}: pin {pin['name']} has no capacitance line")
                    pin = None
                elif kind == "timing":
                    timing = None
            elif complex_attribute:
                attribute, argument = complex_attribute.groups()
                if attribute == "index_1":
                    table_index = numbers(argument)
                    if stack and stack[-1][0] == "lu_table_template":
                        templates[stack[-1][1]] = table_index
                elif attribute == "values" and timing is not None and timing["type"]:
                    if re.search(r'"\s*,\s*"', argument):
                        fail(f"{model}:{number}: a table of more than one dimension")
                    table, template = stack[-1]
                    index = table_index or templates.get(template) or [0.0]
                    values = self.adjust(pin, timing, table, index, numbers(argument))
                    if values is not None:
                        out[-1] = indent + 'values("%s");' % ",".join("%.5f" % value for value in values)
            elif simple_attribute:
                attribute, value = simple_attribute.groups()
                value = value.strip('"')
                where = stack[-1][0] if stack else None
                if where == "lu_table_template" and attribute == "variable_1":
                    if value != "total_output_net_capacitance":
                        fail(f"{model}:{number}: template {stack[-1][1]} is indexed by {value}")
                elif where == "pin" and attribute == "direction":
                    pin["direction"] = value
                elif where == "pin" and attribute == "capacitance":
                    pin["capacitance"] = float(value)
                    if pin["name"] in self.measures["port"]:
                        out.extend(self.limit_lines(indent, pin))
                        pin["limited"] = True
                elif where == "timing" and attribute in ("related_pin", "timing_type"):
                    timing["related" if attribute == "related_pin" else "type"] = value
            elif stripped:
                fail(f"{model}:{number}: unparsed line '{stripped}'")

        if stack:
            fail(f"{model}: {len(stack)} groups left open")
        if self.missing:
            fail(f"{len(self.missing)} arcs have no measurement, first {self.missing[:5]}")
        unused = sorted(set(self.measures["check"]) - self.used_checks)
        if unused:
            fail(f"{len(unused)} measured input checks have no arc in the view, first {unused[:5]}")
        absent = sorted(set(self.measures["port"]) - seen)
        if absent:
            fail(f"{len(absent)} ports are not in the view, first {absent[:5]}")
        return out


def main():
    if len(sys.argv) < 7 or sys.argv[4] not in ("late", "early"):
        fail("usage: view_derate.py MODEL MEASURES VIEW late|early TOP_DERATE KIT_LIBERTY...")
    model, measures_path, view_path, side, top_derate = sys.argv[1:6]
    measures = read_measures(measures_path)
    kit = kit_limits(sys.argv[6:], measures["driver"])
    with open(model) as file:
        text = file.read()
    view = View(measures, side, float(top_derate), kit, *unit_scales(text, model))
    lines = view.rewrite(model, text.split("\n"))
    with open(view_path, "w") as file:
        file.write("\n".join(lines))

    # SUMMARY
    for kind, label in (("check", "input checks"), ("output", f"output arcs, {side}")):
        moved = sorted(view.shifts[kind])
        if moved:
            print(f"view_derate: {len(moved)} {label} moved by {moved[0][0]:+.2f} to {moved[-1][0]:+.2f} "
                  f"({' '.join(moved[0][1])}; {' '.join(moved[-1][1])})")
    if view.gaps:
        worst = max(view.gaps)
        print(f"view_derate: model and plain timing of the input checks differ by {worst[0]:.3f} at most "
              f"({' '.join(worst[1])})")
    print(f"view_derate: {view_path}, transition limit {kit[0] * 1e12:.1f} ps on {len(measures['port'])} pins, "
          f"capacitance limits from {len(kit[1])} driver pins")


if __name__ == "__main__":
    main()
