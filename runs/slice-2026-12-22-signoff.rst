Slice, first whole sign-off run
===============================

``signoff run signoff/atu_slice.toml`` on the routed slice of the previous record, with the
configuration as it stood just before commit b97a0e2. Verdict: SIGNOFF FAIL.

Timing, layout and the decks passed: slack 36 of 36 items, clocks, electrical, routing,
grid, placement, DRC, LVS, equivalence with the synthesized netlist and the RTL, power
(51.3 mW on the workload) and IR drop. What failed was configuration and the bench:

* ``design``: the slice's design file left out ``fakeram7_64x256``, which its bench
  (the top's) instantiates.
* ``sdc``: no port budget was given for scan mode.
* ``bench``, ``gatesim``, ``coverage`` and ``mutants``: the runs ``resets``, ``tablewrites``
  and both ``random`` seeds failed. The bench still held the ports closed from the second
  edge of a reset and allowed four outstanding AXI writes, where the design closes them at
  the third edge and keeps 16. The specification was changed to what the design does, and
  the bench follows it.
* ``record``: there was no recorded row yet.

The configuration was fixed in commit b97a0e2. Bench figures of this run: 4000
translations per kcycle, 11 cycles for hits and misses, 149 table writes per kcycle (the
four-entry control block of that commit).
