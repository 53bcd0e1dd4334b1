#!/usr/bin/env python3
import json
import sys

LIMIT_PCT = 15.0
PARTITIONS = 8


def standard_cell_mw(path):
    with open(path) as report_file:
        figures = json.load(report_file)["figures"]
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise SystemExit(f"idle power: {path} has no {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: idle_power.py PORT_LOAD PORT_IDLE TOP_LOAD TOP_IDLE (report.json files)")
    port_load, port_idle, top_load, top_idle = (standard_cell_mw(path) for path in sys.argv[1:])

    # The top's run counts each partition at its own run's power, so the
    # partitions' standard cells are added here from the partition's runs.
    load = top_load + PARTITIONS * port_load
    idle = top_idle + PARTITIONS * port_idle
    if load <= 0.0:
        raise SystemExit(f"idle power: load power is {load:.3f} mW")
    ratio = 100.0 * idle / load

    print(f"{'':10} {'partition':>10} {'top own':>10} {'total':>10}")
    print(f"{'load mW':10} {port_load:10.3f} {top_load:10.3f} {load:10.3f}")
    print(f"{'idle mW':10} {port_idle:10.3f} {top_idle:10.3f} {idle:10.3f}")
    print(f"idle_power_pct {ratio:.1f} (limit {LIMIT_PCT:.0f})")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"idle power: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
