#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# PLAN
TARGET_UTILIZATION = 54.0
UTILIZATION_BELOW = 0.4       # the width rounds up by one 0.432 um column, 0.34% of a 127 um core
UTILIZATION_ABOVE = 0.2       # placed and synthesized areas scale to the finish slightly apart
TREE_AND_REPAIR = 1.089       # routed over placed cell area, hold buffers in (run 16: 4,613.4 / 4,234.7 um2)
PIN_CHANNEL = 8.0
MACRO_HALO = 2.0
FLUSH = 0.3
CHAIN_LIMIT = 500
SPINE_WIDTH = 32.0
CHANNEL_LIMIT = 12.0
OUTER_STRIP = 8.0
SOUTH_STRIP = 10.0
NORTH_STRIP = 6.48
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = {"mcfe_port": "M6", "mcfe_top": "M7"}
SUPPLY_PIN_LAYER = {"mcfe_port": "M6", "mcfe_top": "M9"}

FACTS_TCL = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.4f [expr {$value / double($::dbu)}] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
set property [odb::dbStringProperty_find $block max_routing_layer]
puts "ROUTING [expr {$property eq "NULL" ? "none" : [$property getValue]}]"
set cell_area 0.0
set tap_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    set pins {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$pin getBBox]
      lappend pins [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
    set rows 0
    set halo [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$halo xMax] && [$row_box xMax] > [$halo xMin] &&
          [$row_box yMin] < [$halo yMax] && [$row_box yMax] > [$halo yMin]} { incr rows }
    }
    set pin_x [expr {[llength $pins] ? [tcl::mathop::+ {*}$pins] / [llength $pins] : "none"}]
    puts "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] $pin_x $rows"
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    puts "SCAN [$inst getName]"
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    puts "PLAIN [$inst getName] $name"
  }
}
puts "AREA $cell_area $tap_area $unplaced"
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [box [$blockage getBBox]] [$blockage isSoft]"
}
foreach term [$block getBTerms] {
  set kind [expr {[$term getSigType] in {POWER GROUND} ? "SUPPLY" : "PIN"}]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts "$kind [$term getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
"""


def settings(level):
    values = {}
    for line in (ROOT / "flow" / level / "settings.tcl").read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def facts(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FACTS_TCL)
    run = subprocess.run(
        ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name],
        env={**os.environ, "CHECK_DB": str(odb)},
        capture_output=True, text=True, timeout=600)
    pathlib.Path(script.name).unlink()
    if run.returncode != 0:
        raise RuntimeError(f"openroad failed on {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    found = {"macros": [], "blockages": [], "pins": {}, "supplies": [], "scan": [], "plain": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("DIE", "CORE"):
            found[key.lower()] = [float(value) for value in words[1:5]]
        elif key == "ROUTING":
            found["routing"] = words[1]
        elif key == "MACRO":
            name, master, orient, status = words[1:5]
            box = [float(value) for value in words[5:9]]
            pin_x = None if words[9] == "none" else float(words[9])
            found["macros"].append({"name": name, "master": master, "orient": orient, "status": status,
                                    "box": box, "pin_x": pin_x, "rows": int(words[10])})
        elif key == "AREA":
            found["cell_area"], found["tap_area"] = float(words[1]), float(words[2])
            found["unplaced"] = int(words[3])
        elif key == "BLOCKAGE":
            found["blockages"].append(([float(value) for value in words[1:5]], words[5] == "1"))
        elif key == "PIN":
            found["pins"].setdefault(words[1], []).append((words[2], [float(value) for value in words[3:7]]))
        elif key == "SUPPLY":
            found["supplies"].append((words[1], words[2]))
        elif key == "SCAN":
            found["scan"].append(words[1])
        elif key == "PLAIN":
            found["plain"].append(words[1])
        else:
            raise RuntimeError(f"unparsed line in the database dump: {line}")
    for needed in ("die", "core", "routing", "cell_area"):
        if needed not in found:
            raise RuntimeError(f"the database dump has no {needed} line")
    return found


class Verdict:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def pin_edge(shapes, die):
    edges = set()
    for _, box in shapes:
        if abs(box[0] - die[0]) < 1e-3:
            edges.add("west")
        elif abs(box[2] - die[2]) < 1e-3:
            edges.add("east")
        elif abs(box[1] - die[1]) < 1e-3:
            edges.add("south")
        elif abs(box[3] - die[3]) < 1e-3:
            edges.add("north")
        else:
            edges.add("inside")
    return edges


def check_layers(verdict, level, found, values):
    top = TOP_LAYER[level]
    verdict.check(values.get("max_routing_layer") == top,
                  f"flow setting max_routing_layer is {values.get('max_routing_layer')}, plan {top}")
    verdict.check(found["routing"] == top, f"placed database routes up to {found['routing']}, plan {top}")
    limit = LAYERS.index(top)
    high = sorted({name for name, shapes in found["pins"].items()
                   for layer, _ in shapes if LAYERS.index(layer) > limit})
    verdict.check(not high, f"no signal pin above {top}" + (f" ({len(high)}: {high[:5]})" if high else ""))
    supply_layers = sorted({layer for _, layer in found["supplies"]})
    verdict.check(supply_layers == [SUPPLY_PIN_LAYER[level]],
                  f"supply pins on {supply_layers}, plan {SUPPLY_PIN_LAYER[level]}")


def check_scan(verdict, found, plan_file, core_chains, ring_chain):
    verdict.check(len(found["scan"]) > 0, f"{len(found['scan'])} scan flops placed")
    verdict.check(not found["plain"], f"{len(found['plain'])} flops without scan"
                  + (f" ({found['plain'][:5]})" if found["plain"] else ""))
    if not plan_file.exists():
        verdict.check(False, f"chain plan {plan_file} exists")
        return
    chains = {}
    planned = []
    for number, line in enumerate(plan_file.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            verdict.check(False, f"chain plan line {number} reads '{line}'")
            return
        chain, clock, name = int(words[0]), words[1], words[2]
        chains.setdefault(chain, {"clocks": set(), "flops": 0})
        chains[chain]["clocks"].add(clock)
        chains[chain]["flops"] += 1
        planned.append(name)
    longest = max((chain["flops"] for chain in chains.values()), default=0)
    verdict.check(longest <= CHAIN_LIMIT, f"longest chain {longest} flops, limit {CHAIN_LIMIT}")
    unknown = sorted(set(chains) - set(core_chains) - {ring_chain})
    verdict.check(not unknown, f"chains are the level's own {core_chains[0]} to {ring_chain}"
                  + (f" (also {unknown})" if unknown else ""))
    mixed = [index for index, chain in chains.items() if len(chain["clocks"]) > 1]
    verdict.check(not mixed, "no chain mixes clocks" + (f" ({mixed})" if mixed else ""))
    ring_only = chains.get(ring_chain, {"clocks": {"ring_clk"}})["clocks"] == {"ring_clk"}
    ring_elsewhere = [index for index, chain in chains.items() if index != ring_chain and "ring_clk" in chain["clocks"]]
    verdict.check(ring_only and not ring_elsewhere, f"ring_clk flops only on chain {ring_chain}")
    verdict.check(sorted(planned) == sorted(found["scan"]),
                  f"chain plan lists every scan flop once ({len(planned)} planned, {len(found['scan'])} placed)")


def check_port(verdict, found, values):
    die, core = found["die"], found["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = found["macros"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)

    # OUTLINE AND UTILIZATION
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    verdict.check(1.0 <= aspect <= 1.5, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.2f}")
    verdict.check(float(values.get("target_utilization", 0)) * 100 == TARGET_UTILIZATION,
                  f"flow setting target_utilization is {values.get('target_utilization')}, plan 0.54")
    placed = 100 * (found["cell_area"] + found["tap_area"] + macro_area) / core_area
    final = 100 * (found["cell_area"] * TREE_AND_REPAIR + found["tap_area"] + macro_area) / core_area
    verdict.check(placed <= TARGET_UTILIZATION, f"utilization at placement {placed:.1f}%")
    verdict.check(TARGET_UTILIZATION - UTILIZATION_BELOW <= final <= TARGET_UTILIZATION + UTILIZATION_ABOVE,
                  f"utilization with tree, repair and hold buffers {final:.1f}%, "
                  f"target {TARGET_UTILIZATION:.0f}% -{UTILIZATION_BELOW:.1f}/+{UTILIZATION_ABOVE:.1f}")
    verdict.check(found["unplaced"] == 0, f"{found['unplaced']} instances unplaced")

    # MACROS
    roles = {"queue": [], "write": [], "read": []}
    for macro in macros:
        role = next((role for role in roles if role in macro["name"]), None)
        verdict.check(role is not None, f"{macro['name']} is a queue, write buffer or read buffer macro")
        if role:
            roles[role].append(macro)
    verdict.check([len(roles[r]) for r in ("queue", "write", "read")] == [1, 3, 2],
                  "1 command queue, 3 write buffer and 2 read buffer macros")
    for macro in macros:
        box = macro["box"]
        name = macro["name"]
        verdict.check(macro["status"] in ("FIRM", "LOCKED", "PLACED"), f"{name} is placed ({macro['status']})")
        verdict.check(covers(core, box), f"{name} lies inside the core")
        others = [other["name"] for other in macros if other is not macro and overlap(other["box"], box)]
        verdict.check(not others, f"{name} overlaps no macro" + (f" ({others})" if others else ""))
        facing_west = macro["pin_x"] is not None and macro["pin_x"] < (box[0] + box[2]) / 2
        verdict.check(facing_west, f"{name} ({macro['orient']}) has its pins facing west, the spine side")
        channel = [box[0] - PIN_CHANNEL, box[1], box[0], box[3]]
        intruders = [other["name"] for other in macros if other is not macro and overlap(other["box"], channel)]
        verdict.check(channel[0] >= core[0] - 1e-3 and not intruders,
                      f"{name} has its {PIN_CHANNEL:.0f} um pin channel inside the core and free of macros")
        verdict.check(any(covers(blockage, channel) for blockage, _ in found["blockages"]),
                      f"{name} has a placement blockage over its pin channel")
        verdict.check(macro["rows"] == 0, f"{name} keeps its {MACRO_HALO:.0f} um halo free of rows ({macro['rows']} rows)")
    for macro in roles["write"]:
        verdict.check(abs(macro["box"][3] - core[3]) <= FLUSH, f"write buffer {macro['name']} is flush with the north edge")
    for macro in roles["queue"] + roles["read"]:
        verdict.check(abs(macro["box"][1] - core[1]) <= FLUSH, f"{macro['name']} is flush with the south edge")
    if roles["queue"] and roles["read"]:
        verdict.check(all(roles["queue"][0]["box"][0] < m["box"][0] for m in roles["read"]),
                      "the command queue is the south macro nearest the spine side")

    # PINS
    misplaced = []
    for name, shapes in found["pins"].items():
        want = "east" if name.startswith("axi_") else "west"
        if pin_edge(shapes, die) != {want}:
            misplaced.append(name)
    verdict.check(not misplaced, "AXI pins on the east edge, every other pin on the west (spine) edge"
                  + (f" ({len(misplaced)}: {misplaced[:5]})" if misplaced else ""))
    middle = (die[1] + die[3]) / 2
    for clock in ("clk", "ring_clk"):
        shapes = found["pins"].get(clock, [])
        y = (shapes[0][1][1] + shapes[0][1][3]) / 2 if shapes else None
        verdict.check(y is not None and abs(y - middle) <= 0.05 * (die[3] - die[1]),
                      f"{clock} pin at the middle of the spine side")


def check_top(verdict, found, values):
    die = found["die"]
    partitions = {m["name"]: m for m in found["macros"] if m["master"] == "mcfe_port"}
    verdict.check(sorted(partitions) == [f"u_port{n}" for n in range(8)], f"eight partitions ({sorted(partitions)})")
    if len(partitions) != 8:
        return
    for name, macro in partitions.items():
        verdict.check(covers(found["core"], macro["box"]), f"{name} lies inside the core")
        others = [other for other in partitions if other != name and overlap(partitions[other]["box"], macro["box"])]
        verdict.check(not others, f"{name} overlaps no partition")

    # COLUMNS, ROWS AND CHANNELS
    west = [partitions[f"u_port{n}"] for n in range(4)]
    east = [partitions[f"u_port{n}"] for n in (7, 6, 5, 4)]
    for column, orient, side in ((west, "MY", "east"), (east, "R0", "west")):
        for macro in column:
            verdict.check(macro["orient"] == orient, f"{macro['name']} placed {macro['orient']}, plan {orient}")
            centre = (macro["box"][0] + macro["box"][2]) / 2
            toward = macro["pin_x"] is not None and (macro["pin_x"] > centre if side == "east" else macro["pin_x"] < centre)
            verdict.check(toward, f"{macro['name']} has its spine-side pins facing the spine")
        tops = [macro["box"][3] for macro in column]
        verdict.check(tops == sorted(tops, reverse=True), "rows run north to south in the plan's order")
        for upper, lower in zip(column, column[1:]):
            gap = upper["box"][1] - lower["box"][3]
            verdict.check(0 < gap <= CHANNEL_LIMIT + 1e-3, f"channel {lower['name']} to {upper['name']} {gap:.2f} um, at most {CHANNEL_LIMIT:.0f}")
    spine = min(m["box"][0] for m in east) - max(m["box"][2] for m in west)
    verdict.check(spine >= SPINE_WIDTH - 0.5, f"spine {spine:.2f} um, plan {SPINE_WIDTH:.0f}")
    outer = min(min(m["box"][0] for m in west) - die[0], die[2] - max(m["box"][2] for m in east))
    verdict.check(outer >= OUTER_STRIP - 0.5, f"AXI strips {outer:.2f} um, plan {OUTER_STRIP:.0f}")
    north = die[3] - max(m["box"][3] for m in west + east)
    south = min(m["box"][1] for m in west + east) - die[1]
    verdict.check(north >= NORTH_STRIP - 0.5, f"north strip {north:.2f} um, plan {NORTH_STRIP:.2f}")
    verdict.check(south >= SOUTH_STRIP - 0.5, f"south strip {south:.2f} um, plan {SOUTH_STRIP:.2f}")

    # PINS
    spine_low = max(m["box"][2] for m in west)
    spine_high = min(m["box"][0] for m in east)
    band = float(values.get("pin_band", 40))
    centre = (spine_low + spine_high) / 2
    misplaced = []
    for name, shapes in found["pins"].items():
        edges = pin_edge(shapes, die)
        x = [(box[0] + box[2]) / 2 for _, box in shapes]
        y = [(box[1] + box[3]) / 2 for _, box in shapes]
        axi = re.match(r"axi(\d)_", name)
        if axi:
            macro = partitions[f"u_port{axi.group(1)}"]
            want = "west" if int(axi.group(1)) < 4 else "east"
            ok = edges == {want} and all(macro["box"][1] - 1e-3 <= v <= macro["box"][3] + 1e-3 for v in y)
        elif name.startswith("dram_") or name in ("clk", "rst_n"):
            ok = edges == {"south"} and all(abs(v - centre) <= band for v in x)
        elif name.startswith(("ring_", "scan_")) or name == "test_mode":
            ok = edges == {"north"} and all(abs(v - centre) <= band for v in x)
        else:
            ok = False
        if not ok:
            misplaced.append(name)
    verdict.check(not misplaced, "AXI pins beside their partitions on the outer edges, dram_*, clk and rst_n "
                  "south and ring and scan north at the spine" + (f" ({len(misplaced)}: {misplaced[:5]})" if misplaced else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mcfe_port", "mcfe_top"])
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("--plan", type=pathlib.Path, help="scan chain plan, by default beside the database")
    arguments = parser.parse_args()

    verdict = Verdict()
    try:
        if not arguments.odb.exists():
            raise RuntimeError(f"no database {arguments.odb}")
        values = settings(arguments.level)
        found = facts(arguments.odb)
        check_layers(verdict, arguments.level, found, values)
        core_chains = [int(word) for word in values["scan_core_chains"].split()]
        plan = arguments.plan or arguments.odb.parent / "scan_chains.txt"
        check_scan(verdict, found, plan, core_chains, int(values["scan_ring_chain"]))
        if arguments.level == "mcfe_port":
            check_port(verdict, found, values)
        else:
            check_top(verdict, found, values)
    except (RuntimeError, KeyError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  the check could not run: {error}")
        verdict.failed += 1
    print(f"check_floorplan {arguments.level}: {verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
