#!/usr/bin/env python3
import os
import pathlib
import shutil
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools" / "handoff"))
import gds_outline  # noqa: E402
import manifest  # noqa: E402

LEVEL = "mcfe_port"
NARROWER = 1.0   # um off the LEF's width

good, out = sys.argv[1:3]
folder = os.path.join(out, LEVEL)
shutil.rmtree(out, ignore_errors=True)
os.makedirs(folder)

for name in manifest.deliverables(LEVEL):
    if name not in (f"{LEVEL}_slow.lib", f"{LEVEL}.gds"):
        os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(folder, name))

# TRUNCATED LIBERTY
with open(os.path.join(good, f"{LEVEL}_slow.lib"), "rb") as source:
    text = source.read()
with open(os.path.join(folder, f"{LEVEL}_slow.lib"), "wb") as target:
    target.write(text[:len(text) // 2])

# NARROW GDS
# The top cell with its outline alone, short of the LEF's width.
left, bottom, right, top_edge = gds_outline.lef_outline(os.path.join(good, f"{LEVEL}.lef"), LEVEL)
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(LEVEL)
top.shapes(layout.layer(*gds_outline.DIEAREA)).insert(db.DBox(left, bottom, right - NARROWER, top_edge))
layout.write(os.path.join(folder, f"{LEVEL}.gds"))

# The manifest lists the bad files as they are, so only the read-back steps
# can find the faults.
rows = [(f"{LEVEL}/{name}", "tests/cases/handoff_bad_views.py") for name in manifest.deliverables(LEVEL)]
manifest.write_rows(os.path.join(out, "manifest.txt"), out, rows,
                    ["Polyhalite-MCFE hand-off views, bad case", "commit none (test case)"])
print(f"bad partition hand-off in {out}")
