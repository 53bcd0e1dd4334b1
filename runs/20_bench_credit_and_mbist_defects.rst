20. Bench: the credit rate and MBIST defects
============================================

Two one-line changes to the RTL passed every test in CI at commit 69e4f96.
This record gives the tests added for them (commits 8eddfcf and 0f43d54),
what was run and what was not. No RTL, limit or check changed, and no layout
was built: the figures of the README's table are still release 1.0.1's
(runs 31 and 33, commit c7f2c57). The machine had 15 AMD EPYC cores
(family 25, model 1, stepping 1, microcode 0x1000065) and 48 GB.

The credit regulator
--------------------

The change, in the token bucket of ``mcfe_port_credit``::

    old: tokens_next = tokens + 4'd1;
    new: tokens_next = tokens - 4'd1;

A gain then takes a token where it should add one, and at zero the count
wraps to 15 and is clamped to ``CREDIT_MAX``: the bucket refills at once
each time it runs dry. The qos run's credit share case gives its two
credited ports a token every four cycles and the others one in 4,095, so
with either bucket the credited ports always hold a token, take about half
the grants each, and the case passes.

The new case (``credit_rate`` in the qos run) gives port 0 a token every
32 cycles up to four, the other ports at most one token in the run, and
feeds reads on all eight ports. By the interface note (section
Arbitration) each gain is spent on a credited grant at the next boundary,
and the round-robin pointer moves past port 0 after each of its credited
grants, so over 2,048 cycles (64 gains) port 0 must take at least 63
grants and at most 4 + 64 + 1 + 1 + one in eight of all grants, 134 of
512. The channel must also carry 95% of its 512 grants. Grants of ports 0
to 7 in that window, bench built as sign-off builds it, ``+test=qos
+verilator+seed+1``:

=========================== ================================ ==============
RTL                         grants, ports 0 to 7             qos run
=========================== ================================ ==============
as committed                64 64 64 64 64 64 64 64          BENCH PASS
the change above            256 64 64 64 64 0 0 0            BENCH FAIL
=========================== ================================ ==============

The failing run's first error: "port 0 gaining 64 tokens got 256 of 512
grants, expected 63 to 134". The change was made in a copy of ``rtl/``,
in every partition; port 0 is the credited port, so a change in
``u_port0`` alone, as sign-off's partition mutants are drawn, meets the
same case. The workload and latency runs pass on the changed RTL.

The change was reported at the ports of ``mcfe_port`` with ``CQ_DEPTH`` at
64. The bench runs ``mcfe_top``, whose partitions take the default
``CQ_DEPTH`` of 32, and sign-off's bench may not override parameters, so
no run was made at 64. The credit regulator has no parameter and reads
nothing of the queue (its ports are the clock, reset, refill, period,
depth, grant and ``req_credit``), so its behaviour does not depend on
``CQ_DEPTH``; that rests on reading the RTL.

The BIST collar's compare
-------------------------

The change, in ``mcfe_bist_collar``::

    old: mismatch[macro] = compare_buffer_q & (|(macro_read_data[macro] ^ expected));
    new: ;

The five buffer macros' mismatch bits are then never set, Verilator keeps
them at their initial zero, and their fail flags never rise. With the
sound macro models that sign-off's runs use, every read of a march returns
the word the march wrote: the BIST muxes hold the macros' ports and the
root clock gates stay open for the whole march. So a working compare never
sees a difference either, and no sign-off run can tell the two apart. This
rests on reading the RTL, not on a proof. The bench built on the changed
collar with the sound models passed all 12 of sign-off's runs
(workload, latency, mbist, idle, reset_core, reset_ring, backpressure,
ordering, disable, qos, deadlock, random with seed 1).

The new check, ``make mbist-defect`` (``tools/mbist_defect``), builds the
bench with macro models that ``defect_model.py`` writes from the
project's two models, adding one stuck-at cell in the instance that
``+defect=`` names, and runs the bench's ``mbist_defect`` case once for
each line of ``tools/mbist_defect/runs.txt``. The case disables and
drains every port and runs two marches; each must report done and the fail
bit in the top's ``STATUS`` (0x0014), take 2,585 cycles, and leave the
defective macro's flag in its partition's ``BIST_FAIL`` and no other flag
anywhere. ``make mbist-defect-fails`` runs the same on a copy of the RTL
changed as above by ``tests/cases/mbist_collar_no_compare.py``:

========== ======================== ===== ===== ======= ========== =================
partition  macro                    word  bit   stuck   RTL        changed collar
========== ======================== ===== ===== ======= ========== =================
0          queue (64x64)            63    0     1       pass       pass
1          write data, low          127   63    0       pass       fail
2          write data, high         0     31    1       pass       fail
5          write strobes            64    5     0       pass       fail
6          read data, low           100   40    1       pass       fail
7          read data, high          17    17    0       pass       fail
========== ======================== ===== ===== ======= ========== =================

Each failing run's first error is "MBIST reports no failing macro where one
is expected". The queue macro's compare is a separate line, which the
change keeps. Each build took about 72 s at four compile jobs and each
run about 0.5 s; both targets run in CI beside the function checks.

Sign-off's function checks on the new bench
-------------------------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
at both levels, at commit 8eddfcf's bench, and the bench alone again at
0f43d54, which gives the same qos counts:

========== ======= ======= ======== ============== ===================
level      design  bench   coverage mutants        RTL simulation
========== ======= ======= ======== ============== ===================
mcfe_port  PASS    PASS    PASS     90% / 85%      19.7 s of the 40 s
mcfe_top   PASS    PASS    PASS     93.3% / 95%    19.0 s (17.8 s at
                                                   0f43d54)
========== ======= ======= ======== ============== ===================

The mutant figures are those of release 1.0.1: the draw comes from the
RTL's text, which did not change, and neither change above is among the
drawn mutants.

CI
--

A dry run of CI from a fresh clone of commit 0f43d54, with an empty HOME and
the checkout's build folder empty, passed 11 of 11 steps in 9 min 5 s:
bench, coverage and mutants at both levels (partition 90% / 85%, top 93.3%
/ 95%, RTL simulation 19.0 s and 17.9 s), ``make mbist-defect`` and ``make
mbist-defect-fails`` beside them, the partition flow to global placement,
the top's synthesis, ``signoff --early`` at both levels and the floorplan
check with its bad input.

Not run
-------

* Sign-off's gate-level simulation runs every bench run on each level's
  synthesized and final netlists. In the CI dry run's clone, ``signoff run
  signoff/NAME.toml --only gatesim`` (the top's with ``-D
  port_views=build/mcfe_port/place_views``) passed every run on the
  synthesized netlists, 48 of 48 at each level (12 runs from three random
  starts and from all ones), the qos case reading 64 grants for every port
  in each. Its final-netlist part stopped with "there is no file
  build/NAME/final/NAME.odb", since no layout was built at this commit, so
  the check failed as a whole and the new case has not run on any final
  netlist.
* No run at ``CQ_DEPTH`` 64 (above).
* ``make mbist-defect`` judges stuck-at cells on the read port alone, one
  cell a run; it does not model coupling, address or write faults.
