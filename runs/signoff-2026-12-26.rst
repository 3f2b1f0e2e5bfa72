signoff-2026-12-26: both levels after the resets run's table read case
=====================================================================

Commit edc40ff adds a case to the resets run: a table read with ``rst_n`` alone falling 0 to
23 ``clk`` edges after its address handshake, which must be answered with the entry or, when
the reset takes the read, with ``SLVERR`` and data 0, and some offset must lose it. The AXI
monitor now marks the reads and writes in flight at the first ``axi_clk`` edge of a reset of
``clk``, whichever ``clk`` edge that is. No RTL, constraint or layout script changed.

Bench
-----

The simulator, seed 1, resets run:

=============================================================  ==============================
RTL                                                             Result
=============================================================  ==============================
as committed                                                    BENCH PASS: 11 reads answered
                                                                before the reset, 6 lost, 7
                                                                answered with the entry after
                                                                it began
lost-read term needing the read both in flight and being taken  BENCH FAIL: offset 3 never
(``read_in_flight & read_taking``)                              answered
a lost read's data 1 instead of 0                               BENCH FAIL: 6 lost reads
                                                                judged wrong
every table read's data bit 0 inverted                          BENCH FAIL, among them reads
                                                                answered before the reset
as committed, offsets 0 to 2 only (a copy of the bench)         BENCH FAIL: no read lost
=============================================================  ==============================

Before the monitor's change, the new case failed on the RTL as committed with three reads
judged against the table: they were lost to resets whose first edge fell between
``axi_clk`` edges, which the monitor had not marked. The changed RTL files and the copy of
the bench are not kept.

Run, commit 8c9a591, one ``make signoff``
------------------------------------------

One ``make signoff THREADS=12`` of commit 8c9a591 on a new machine, with an empty
``build/``, ended without error after 80 min (05:52 to 07:12 UTC). Both levels were built
from the RTL to GDS, signed off with their figures compared to runs/signoff.csv, and handed
off, and every own check passed. The lock check ran against the specification's limits
beside the working tree.

::

    PASS  gatesim      24 of 24 items passed, 403 s        (slice)
    PASS  gatesim      24 of 24 items passed, 957 s        (top)
    PASS  record       26 of 26 items passed, 0 s          (each level)
    SIGNOFF PASS atu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ir_sum sum: 0.39% + 1.47% = 1.86% (at most 3%)
    PASS idle_power workload: standard cells 41.068 mW, macros 119.956 mW over 2731 ns
    flat timing 18 of 18, budgets 48 of 48, idle power 3 of 3, IR sum 3 of 3, scan 13 of 13, xprop 50 of 50

Setup and hold are release 1.5's: slice +24.5 ps at SS and +7.9 ps at FF, top +25.0 ps and
+11.6 ps, port skew 15.4 and 33.8 ps. The mutant draws give 28 of 30 and 18 of 20 (slice)
and 28 of 30 and 19 of 20 (top), as before. CI (.ci/run in a fresh clone, empty HOME, three
threads) passed 8 of 8 steps on the same commit in 1,885 s beside this run.

Not checked
-----------

The case runs with no fabric traffic, so the table port never waits for a free slot while
the reset meets the read. The layouts were not compared byte for byte with release 1.5's,
whose build is not on this machine; the record check compared the figures.
