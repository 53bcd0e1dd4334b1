Polyhalite-MCFE integration notes
=================================

These notes are for the team that places one Polyhalite-MCFE beside each
LPDDR5 x16 DRAM controller of the SoC. The ports, registers and the behaviour
seen at them are in the interface note (*Polyhalite-MCFE interface*), and the
design itself is in the specification (*Polyhalite-MCFE specification*).

Placement and pins
------------------

The block is one hard macro (``mcfe_top``) with eight copies of the port
partition (``mcfe_port``) inside it. We expect it to be placed with:

* the eight AXI ports on its west and east edges, port n beside ``u_portN``
  (``u_port0`` to ``u_port3`` west from north to south, ``u_port4`` to
  ``u_port7`` east from south to north), so the interconnect reaches each port
  from the side it sits on;
* the DRAM controller abutted to the south edge at the spine, where the
  ``dram_*`` pins, ``clk`` and ``rst_n`` are;
* the ring, scan and test pins on the north edge.

Signal routing of the block stays on M1 to M7. M8 and M9 carry the block's
power grid and are shared with the SoC grid above it.

Clocks and resets
-----------------

* ``clk`` is the 800 MHz core clock, shared with the DRAM controller. The
  block's clock tree starts at its south ``clk`` pin.
* ``ring_clk`` is the 100 MHz configuration clock, asynchronous to ``clk``. It
  must run whenever the core leaves reset, because the core loads its
  configuration over the ring before any AXI ready rises.
* ``rst_n`` is the channel reset and must also reset the DRAM controller.
  Outstanding AXI transactions are lost across it, so the interconnect must
  hold no transaction to the channel when it is asserted.
* ``ring_rst_n`` resets the configuration registers alone. Traffic continues
  with the configuration the core holds.
* Both resets are asynchronous at the pins and synchronized inside. ``clk``
  must run for at least 20 cycles while ``rst_n`` is low.
* At power-on, ``ring_rst_n`` must be held low for at least 8 ``ring_clk``
  cycles, and ``rst_n`` released no earlier than ``ring_rst_n``. The core's
  first load reads the ring side's update request, which has no known value
  until the ring reset has acted. Released the other way round, the
  four-state reset simulation leaves every AXI ready unknown.

Bring-up
--------

The reset values enable every port as best effort with no reserved slots, so
traffic can start without programming. A typical bring-up:

1. Release ``ring_rst_n`` and ``rst_n`` with both clocks running.
2. Wait until ``STATUS[0]`` of every node reads 0 (the boot update has ended).
3. Write each partition's ``PORT_TYPE``, timeouts and credit, and the top's
   slot table, throttling and ``IDLE_GATE``.
4. Write ``CONTROL[0]`` of each node and wait for its ``STATUS[0]`` to clear.

To run the memory test, disable every port with one update, wait for every
port to be idle (``PORT_STATUS``), then start the march with a second update
(``CONTROL = 3`` of the top) and poll ``STATUS[2]``.

DRAM controller
---------------

The controller must keep the order of commands to one 64-byte line among those
it has accepted, pair write beats with write commands in command order, return
four beats for every read command with its tag and without interleaving other
tags inside them, and report its free read and write entries (0 to 64) on
``dram_free_rd`` and ``dram_free_wr``.

Timing budgets
--------------

======================= ============== =====================================
interface               budget         note
======================= ============== =====================================
AXI ports               625 ps in/out  masters across the interconnect
DRAM controller         440 ps in/out  abutted
ring, scan, test_mode   4 ns           at 100 MHz
======================= ============== =====================================

The constraints of each level and mode are in ``constraints/``, one file per
level, with the mode taken from ``SIGNOFF_MODE`` (``func``, ``shift`` or
``mbist``).

Power
-----

The static IR-drop limit of 3% per rail is shared out as 1.0% inside a
partition and 2.0% in the top grid. The SoC grid must keep its own drop to the
block's M9 straps out of this budget. Every SRAM counts as active at 1.5 mW.
All SRAM power figures, and any timing figure on a path through an SRAM, are
estimates, because the kit's register file views are typical only and carry
placeholder power.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/``: GDS, LEF abstract,
Liberty at the slow, typical and fast corners, netlist, SPEF and SDC, for
``mcfe_port`` and ``mcfe_top``.
