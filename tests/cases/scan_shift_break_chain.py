#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OPEN_CHAIN = 5      # last flop's SI tied low
SHORT_CHAIN = 9     # last flop's SI taken from two flops back
CAPTURE_CHAIN = 2   # first flop's SE tied high
CLOCK_CHAIN = 11    # last flop clocked from the ring_clk tree
RING_CHAIN = 13

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("usage: scan_shift_break_chain.py PARTITION_NETLIST CHAIN_TABLE WORK_DIR")
        return 2
    netlist = pathlib.Path(sys.argv[1]).resolve()
    table = pathlib.Path(sys.argv[2]).resolve()
    work = pathlib.Path(sys.argv[3]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()

    # CHAIN ENDS FROM THE TABLE
    ends = {}
    for line in table.read_text().splitlines():
        match = re.match(r"^(\d+)\s+\S+\s+\d+\s+[\d.]+\s+(\S+) / (\S+)$", line)
        if match:
            ends[int(match.group(1))] = (plain(match.group(2)), plain(match.group(3)))

    # INSTANCES AND NET DRIVERS
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        name = plain(match.group(2))
        instances[name] = (match.group(1), pins, match.span(3))
        for pin in ("Y", "QN"):
            if pins.get(pin):
                drivers[pins[pin]] = name

    def scan_source(name):
        net = instances[name][1]["SI"]
        while True:
            source = drivers.get(net)
            if source is None:
                raise RuntimeError(f"no driver of {net}")
            master, pins, _ = instances[source]
            if master.startswith("SDFH"):
                return source
            if not (master.startswith("BUF") or master.startswith("HB")):
                raise RuntimeError(f"{master} {source} on the chain before {name}")
            net = pins["A"]

    # FOUR FAULTS
    last_open = ends[OPEN_CHAIN][1]
    last_short = ends[SHORT_CHAIN][1]
    skipped = scan_source(last_short)
    first_capture = ends[CAPTURE_CHAIN][0]
    last_clock = ends[CLOCK_CHAIN][1]
    ring_clock = instances[ends[RING_CHAIN][0]][1]["CLK"]
    edits = [
        (last_open, "SI", "1'b0"),
        (last_short, "SI", instances[skipped][1]["SI"]),
        (first_capture, "SE", "1'b1"),
        (last_clock, "CLK", ring_clock),
    ]
    for name, pin, net in edits:
        print(f"{name}: .{pin}({instances[name][1][pin]}) becomes .{pin}({net})")
    replaced = []
    for name, pin, net in edits:
        start, end = instances[name][2]
        # An escaped net name ends at white space, so one is kept before the parenthesis.
        net = net + " " if net.startswith("\\") else net
        body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
        replaced.append((start, end, body))
    for start, end, body in sorted(replaced, reverse=True):
        text = text[:start] + body + text[end:]
    bad = work / netlist.name
    bad.write_text(text)

    # THE CHECK MUST FAIL ON EXACTLY THOSE CHAINS
    check = subprocess.run([sys.executable, str(ROOT / "tools/scan_shift/scan_shift.py"), "--top", "mcfe_port",
                            "--netlist", str(bad), "--table", str(table), "--work", str(work / "check")],
                           capture_output=True, text=True, timeout=1800)
    print(check.stdout[-4000:], check.stderr[-2000:])
    lines = {int(match.group(1)): line for line in check.stdout.splitlines()
             if (match := re.match(r"^chain\s+(\d+)\s", line))}
    expected = {
        OPEN_CHAIN: "FAIL scan_out follows scan_in at no delay",
        SHORT_CHAIN: "FAIL table gives",
        CAPTURE_CHAIN: "FAIL capture takes scan_in",
        CLOCK_CHAIN: "FAIL does not shift on clk alone",
    }
    measured = re.search(r"table\s+(\d+)\s+measured\s+(\d+)", lines.get(SHORT_CHAIN, ""))
    caught = (check.returncode == 1 and check.stdout.rstrip().endswith("scan shift: FAIL (4 chains)")
              and all(reason in lines.get(chain, "") for chain, reason in expected.items())
              and all(line.endswith("PASS") for chain, line in lines.items() if chain not in expected)
              and measured is not None and int(measured.group(2)) == int(measured.group(1)) - 1)
    print(f"scan_shift_break_chain: {int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
