Slice, second whole sign-off run
================================

``signoff run signoff/atu_slice.toml --record`` at commit 782788f's RTL, after the
feedthrough stations took the slice's reset input (the slice was rebuilt from synthesis to
GDS with ``make final-slice views-slice``). Verdict: SIGNOFF FAIL on mutants alone.

Every other check passed, the bench's twelve runs included (on the RTL and on the
synthesized and final netlists from three random starts and all ones)::

    PASS  bench        15 of 15 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  ir           2 of 2 items passed, 418 s
    FAIL  mutants      1 of 2 items passed, 554 s
            fail all: 63.333 % (at least 85), 19 of 30 caught

=======================  ===================  ===================
Figure                   First run            This run
=======================  ===================  ===================
Setup slack, SS          +37.6 ps             +22.6 ps
Hold slack, FF           +11.6 ps             +5.1 ps
IR drop                  0.45%                0.76%
Power on the workload    51.3 mW              51.6 mW
Clock skew               39 ps                34 ps
=======================  ===================  ===================

The slack moved because the whole slice was placed and routed again from a new netlist.
The hold margin of 5.1 ps is about the 4 to 6 ps that flat timing is known to lose inside a
block, so the flat run must confirm it. The mutant survivors of this draw need better bench
runs; the control-logic draw passed.
