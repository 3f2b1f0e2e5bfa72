top-2026-12-23-signoff: the top's whole sign-off run, SIGNOFF OPEN on its area goal
====================================================================================

The whole sign-off run of the top on the layout of run 8 of 2026-12-23
(``runs/top-2026-12-23-route.rst``), at commit ac13d09, run alone on the machine with ``-j 12``
and ``--record``. It took 87 minutes. Every check but the area goal passes:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  crossings    2 of 2 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  macros       11 of 11 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  rtl          6 of 6 items passed, 371 s
    PASS  parasitics   3 of 3 items passed, 674 s
    PASS  electrical   13 of 13 items passed, 676 s
    PASS  slack        36 of 36 items passed, 687 s
    PASS  corners      11 of 11 items passed, 688 s
    PASS  power        4 of 4 items passed, 1005 s
    PASS  gatesim      24 of 24 items passed, 1151 s
    PASS  lvs          7 of 7 items passed, 1618 s
    PASS  ir           2 of 2 items passed, 1741 s
    PASS  mutants      2 of 2 items passed, 2134 s
    PASS  routing      6 of 6 items passed, 2563 s
    PASS  drc          3 of 3 items passed, 4736 s
    PASS  exceptions   3 of 3 items passed, 5176 s
    PASS  clocks       16 of 16 items passed, 5178 s
    PASS  constrained  19 of 19 items passed, 5179 s
    PASS  sdc          21 of 21 items passed, 5189 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN atu_top (not signed off): 28 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, faults, record

The one open item is the specification's area goal, which stays in ``tb/pending`` after
the three outline attempts (``runs/top-2026-12-23-outline.rst``):

::

    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 1.2749e+05 (at most 1e+05)

A first start of this run, on the same layout, was stopped after its crossings check failed:
the static crossing entry for the slices' ``cmd_data`` matched nothing once the constraints
held those pins constant. The entry was removed and the run started again.

Against the second whole run of 2026-12-22:

================================  ==========================  ==========================
Item                              Second run, 12-22           This run
================================  ==========================  ==========================
setup, SS                         +3.9 ps                     +30.6 ps
hold, FF                          +8.7 ps                     +8.4 ps
electrical                        76 slew pins, 2 bare ports  pass
equiv, rtl                        open (slices' scan_in)      pass
drc                               124 of 261 windows done     pass, 261 windows
clocks, constrained, exceptions,  not ended                   pass
sdc
IR drop, worst rail               1.18% (VDD)                 1.18%
port skew                         not judged                  22.2 ps (at most 44.4)
clock skew                        not judged                  34.1 ps
router violations                 0                           0
placed cells                      82,452 (the flow's count)   76,540
mutants                           28 of 30, control 18 of 20  28 of 30, control 18 of 20
================================  ==========================  ==========================

The deck ran on 261 of the die's 1,305 windows, as the command samples them, and found
neither M6.W.2 nor V7.M7.EN.1, the two rules of the first run; the 131,845 markers of the 15
rules that stock blocks also break are not judged. Power is 231.8 mW at the workload, of
which 217.6 mW is the SRAMs' estimate from their abstract, typical-only views. The four
surviving mutants are in the crossbar arbiter, an error counter's enable, a slice's branch
enable and a crossbar merge, as before.
