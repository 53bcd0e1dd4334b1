#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUTPUT = "port_idle"
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def module_text(netlist, name):
    start = re.search(rf"^\s*module\s+{name}\s*\(", netlist, re.M)
    end = netlist.index("endmodule", start.end())
    return start.start(), end


def main():
    if len(sys.argv) != 4:
        print("usage: reset_x_bad_netlist.py PORT_NETLIST CELL_MODELS WORK_DIR")
        return 2
    good = pathlib.Path(sys.argv[1]).resolve()
    cells = pathlib.Path(sys.argv[2]).resolve()
    work = pathlib.Path(sys.argv[3]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not good.is_file():
        print(f"reset_x_bad_netlist: missing netlist {good}")
        print("reset_x_bad_netlist: 0 passed, 1 failed")
        return 1
    netlist = good.read_text()

    # THE FLOP BEHIND PORT_IDLE
    # Traced back from the output through buffers and inverters to a QN pin.
    start, end = module_text(netlist, "mcfe_port")
    body = netlist[start:end]
    drivers = {}
    for match in INSTANCE.finditer(body):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for output in ("Y", "QN"):
            if output in pins:
                drivers[pins[output]] = (match, pins)
    for left, right in re.findall(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*;", body):
        drivers.setdefault(left.strip(), (None, {"Y": left.strip(), "A": right.strip()}))

    net = OUTPUT
    flop = None
    for _ in range(16):
        if net not in drivers:
            break
        match, pins = drivers[net]
        if "QN" in pins and "D" in pins:
            flop = (match, pins)
            break
        if set(pins) != {"A", "Y"}:
            break
        net = pins["A"]
    if flop is None:
        print(f"reset_x_bad_netlist: no flop found behind {OUTPUT}")
        print("reset_x_bad_netlist: 0 passed, 1 failed")
        return 1

    # A COPY WITH ITS D FED FROM ITS OWN QN
    # The register then toggles from its power-up value and no reset reaches it.
    match, pins = flop
    instance = match.group(0)
    feedback = re.sub(r"\.D\s*\(\s*(\\\S+|[^()\s]+)\s*\)", lambda _: f".D({pins['QN']} )", instance, count=1)
    bad = work / "mcfe_port.v"
    bad.write_text(netlist[:start] + body.replace(instance, feedback, 1) + netlist[end:])
    print(f"reset_x_bad_netlist: {match.group(2).strip()} ({match.group(1)}) drives {OUTPUT}, "
          f"D {pins['D']} replaced by its QN {pins['QN']} in {bad}")

    # THE CHECK MUST FAIL ON IT, WITH PORT_IDLE UNKNOWN THERE ONLY
    def check(path, run):
        result = subprocess.run(["bash", str(ROOT / "tools" / "reset_x" / "reset_x.sh"), "mcfe_port", str(work / run),
                                 "600", str(cells), str(path)], capture_output=True, text=True, timeout=900)
        print(result.stdout, result.stderr)
        lines = result.stdout.splitlines()
        flagged = any(re.search(rf": {OUTPUT} = x$", line) for line in lines)
        return result.returncode, lines[-1] if lines else "", flagged

    _, good_verdict, good_flagged = check(good, "good")
    bad_status, bad_verdict, bad_flagged = check(bad, "bad")
    completed = good_verdict.startswith("reset x: PASS") or good_verdict.endswith(" outputs)")
    rejected = (completed and not good_flagged and bad_status != 0 and bad_flagged
                and bad_verdict.startswith("reset x: FAIL (") and bad_verdict.endswith(" outputs)"))
    print(f"reset_x_bad_netlist: {int(rejected)} passed, {int(not rejected)} failed")
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
