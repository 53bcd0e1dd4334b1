Partition slew ECO
==================

Run: ``make views-port`` with the ECO stage (``flow/eco.tcl``) between the
rail cut-back and fill, on run 8's routed database, then
``signoff run signoff/mcfe_port.toml -j 6 --record``.

Cause
-----

Run 8 failed sign-off's electrical check on eight pins over the 320 ps slew
limit, and our own routed timing had read those pins at about 14 ps. The
difference was ours. ``extract_parasitics`` fills the database only, and
neither the routed timing reports nor the partition's timing views read the
result back, so both were computed with no wire parasitics at all::

    Found 32158 unannotated drivers.

Written to a SPEF and read back, the flow's own extraction gives sign-off's
figures on these nets exactly (357.8 ps on the worst pin). Case analysis
plays no part: none of the eight pins is on a constant net. Before routing
the same nets read 176 to 290 ps on placement and global-route estimates, so
repair had nothing to fix. Each driver is an x1 cell (three INVx1 and one
AOI21x1, RVT) driving one BIST input mux about 72 um away, on 77 to 96 um of
routed wire with about 22 fF.

Fix
---

* ``flow/clocked_timing.tcl`` and ``flow/abstract.tcl`` write the extraction
  to a SPEF and read it back. The routed func SS report now reads WNS 4.0 ps
  and the same eight slew misses as sign-off.
* The ECO stage reads the routed func SS report's SPEF, finds every driver of
  a pin over 300 ps, and swaps it to the LVT cell of the same size, which has
  the same pins and obstructions, so no wire changes and the router is not
  run. A driver over the 320 ps limit without an LVT twin stops the stage.

=================================== =============== ===============
pin (SS, extracted)                 before          after
=================================== =============== ===============
u_read_buffer/u_low/_212_/A2        357.8 ps        293.4 ps
u_read_buffer/u_low/_199_/A2        349.8 ps        286.8 ps
u_read_buffer/u_low/_175_/A2        347.2 ps        285.0 ps
u_write_buffer/u_high/_283_/A2      325.2 ps        265.4 ps
=================================== =============== ===============

Nine drivers were swapped in all (five more between 300 and 320 ps), and one
flop already in LVT (``core_rst_n``, 305.3 ps) was left. The partition's
timing views came out byte-identical, so the top did not need them again.

What failed on the way
----------------------

* The first ECO extracted in its own session and wrote that database. The
  extraction reorders the database's wires, and sign-off's LVS then found
  nine M2 wires of the database missing from the GDS (``gds/wires``). The ECO
  now reads the report's SPEF and never extracts.
* Two earlier tries on run 8 (sizing to INVx13, a BUFx4 after each driver)
  needed the router, which on the routed block started again from every
  guide: one stopped on DRT-1231, the other reached 807 violations.

The lasting fix is before routing: repair on global routes with a slew
margin. A trial of ``repair_design -slew_margin 30`` on global routes fixed
all four nets for 32 resized cells and 46 buffers; 20 missed one net. It is
not in the flow yet, since it would mean routing the partition again.
