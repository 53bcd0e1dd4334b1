#!/usr/bin/env python3
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

FLIP_TCL = r"""
read_db $::env(GOOD_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *write* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    puts "FLIPPED [$inst getName]"
    break
  }
}
write_db $::env(BAD_DB)
"""


def main():
    if len(sys.argv) != 3:
        print("usage: floorplan_bad_macro.py PLACED_ODB WORK_DIR")
        return 2
    good = pathlib.Path(sys.argv[1]).resolve()
    work = pathlib.Path(sys.argv[2]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "3_2_place.odb"
    shutil.copy(good.parent / "scan_chains.txt", work / "scan_chains.txt")

    # A COPY WITH ONE WRITE BUFFER MACRO MIRRORED, ITS PINS FACING EAST
    script = work / "flip.tcl"
    script.write_text(FLIP_TCL)
    flip = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                          env={**os.environ, "GOOD_DB": str(good), "BAD_DB": str(bad)},
                          capture_output=True, text=True, timeout=300)
    flipped = [line.split()[1] for line in flip.stdout.splitlines() if line.startswith("FLIPPED")]
    if flip.returncode != 0 or not flipped:
        print(flip.stdout[-2000:], flip.stderr[-2000:])
        print("floorplan_bad_macro: 0 passed, 1 failed")
        return 1

    # THE CHECK MUST REJECT IT
    check = subprocess.run([sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "mcfe_port", str(bad)],
                           capture_output=True, text=True, timeout=900)
    print(check.stdout)
    rejected = check.returncode == 1 and any(
        line.startswith("FAIL") and flipped[0] in line and "facing west" in line for line in check.stdout.splitlines())
    print(f"floorplan_bad_macro: {int(rejected)} passed, {int(not rejected)} failed")
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
