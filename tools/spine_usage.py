#!/usr/bin/env python3

import re
import sys


def lef_layers(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"]:
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers.setdefault(name, {})["pitch"] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return {layer: values for layer, values in layers.items() if "pitch" in values and "direction" in values}


def main(tech_lef, block_lef, block, def_path):
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % block, open(block_lef).read(), re.S)
    if not size:
        sys.exit(f"spine usage: no SIZE for {block} in {block_lef}")
    block_width = float(size.group(1))
    layers = lef_layers(tech_lef)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    # SPINE
    lefts = [float(x) / units for x in re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (\S+) \S+ \)" % block, text)]
    if len(lefts) < 2:
        sys.exit(f"spine usage: fewer than two {block} instances in {def_path}")
    middle = (die[0] + die[2]) / 2
    west = max(x + block_width for x in lefts if x + block_width / 2 < middle)
    east = min(x for x in lefts if x + block_width / 2 > middle)

    # WIRES
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used = {}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [^)]* \) ?)+)", nets):
        coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        previous = None
        for x_text, y_text in coordinates:
            x = previous[0] if x_text == "*" else float(x_text) / units
            y = previous[1] if y_text == "*" else float(y_text) / units
            if previous:
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                if min(x1, east) >= max(x0, west) and x1 - x0 + y1 - y0 > 0:
                    if layers[layer]["direction"] == "VERTICAL":
                        used[layer] = used.get(layer, 0.0) + (y1 - y0)
                    else:
                        used[layer] = used.get(layer, 0.0) + min(x1, east) - max(x0, west)
            previous = (x, y)

    print(f"SPINE {east - west:.2f} um wide, x {west:.2f} to {east:.2f} um, die height {die[3] - die[1]:.2f} um")
    print(f"{'layer':6} {'direction':10} {'tracks':>7} {'wire um':>10} {'use %':>7}")
    for layer in sorted(used, key=lambda name: int(name[1:])):
        pitch = layers[layer]["pitch"]
        if layers[layer]["direction"] == "VERTICAL":
            tracks = (east - west) / pitch
            capacity = tracks * (die[3] - die[1])
        else:
            tracks = (die[3] - die[1]) / pitch
            capacity = tracks * (east - west)
        print(f"{layer:6} {layers[layer]['direction'].lower():10} {tracks:7.0f} {used[layer]:10.0f} {100 * used[layer] / capacity:7.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: spine_usage.py TECH_LEF BLOCK_LEF BLOCK DEF")
    main(*sys.argv[1:])
