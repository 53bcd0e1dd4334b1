#!/usr/bin/env python3
# Prints the top's [power] sources: the SoC's flip-chip bumps, VDD and VSS each
# on a 50 um grid, checkerboarded 25 um apart. Each 16 um bump lands on the M9
# strap of its net below it, taken as five points over 12 um of the strap.
# The strap centres follow flow/mcfe_top/power_grid.tcl (M9 pairs every
# 12.5 um), as its grid stage drew them.
DIE_WIDTH = 308.448
DIE_HEIGHT = 408.24
PITCH = 50.0
VDD_STRAP = 8.64
VSS_STRAP = 5.44
STRAP_PITCH = 12.5


def points(first_strap, first_x, first_y):
    rows = []
    x = first_x
    while x < DIE_WIDTH:
        strap = first_strap + STRAP_PITCH * round((x - first_strap) / STRAP_PITCH)
        y = first_y
        while y + 6.0 < DIE_HEIGHT:
            for offset in (-6.0, -3.0, 0.0, 3.0, 6.0):
                rows.append(f'["M9", {strap:.2f}, {y + offset:.1f}]')
            y += PITCH
        x += PITCH
    return rows


for net, strap, x, y in (("VDD", VDD_STRAP, 33.74, 25.0), ("VSS", VSS_STRAP, 55.54, 50.0)):
    rows = points(strap, x, y)
    print(f"sources.{net} = [")
    for start in range(0, len(rows), 5):
        print("  " + ", ".join(rows[start:start + 5]) + ",")
    print("]")
