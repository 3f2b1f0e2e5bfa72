release-1.4-2026-12-24: release 1.4
===================================

Release 1.4 lays out both levels again from the RTL, which now holds release 1.3's table
port, with shorter clock trees (the clock record of 2026-12-24) and spare cells (the spares
record of 2026-12-24). Its first run recorded the figures in runs/signoff.csv, and its
second built the release from a clean checkout and compared them.

Run 1, the recording run
------------------------

``make signoff-record THREADS=12`` in the working tree at commit fad67ee, whose layout
stages were already built from that commit (slice at 22:11 UTC, top at 22:24 UTC), ran
sign-off on both levels and wrote their figures. Both levels gave SIGNOFF PASS. The hand-off
step then stopped: ``scripts/handoff_results.py`` read the flat timing summary's
parasitics line in its old form, without the count of open outputs that flat timing writes
since the spare cells (fixed in 4e21f23). ``make handoff own-checks`` then passed.

::

    SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slice  setup +24.5 ps (SS), hold +7.9 ps (FF), port skew 15.4 ps, latency 202.7 ps
    top    setup +27.1 ps (SS), hold +8.2 ps (FF), port skew 40.7 ps, latency 364.0 ps
    PASS drc          3 of 3 items passed        (207 of 1,035 windows at the top)

    PASS flat_timing func SS setup: +23.6 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +10.2 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice3 setup: +1.8 ps worst margin at req_data[48], clock +149.6 ps later than alone
    PASS idle_power share: idle 4.318 mW is 10.5% of full load 41.293 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.66% = 2.05% (at most 3%)
    PASS gating design: 99.4% of 40022 flops behind 623 clock gates (at least 90%), top and 4 slices, spare flops with a tied clock, not counted: 158
    PASS slvt design: 10.9% SLVT of 158489 cells (at most 25%), LVT 9616, RVT 131611, SLVT 17262, spare cells among them 1738, top and 4 slices
    scan 13 of 13 chains, xprop 50 of 50, flat timing 18 of 18, budgets 48 of 48

The top's hold cells (``make hold-cells-top``) on the media read data are 573, 603, 1,267
and 1,247 for channels 0 to 3, 3,690 in all, of 9,018 hold cells. Every channel's read gate
found a tree branch two to four levels up, and no planned branch was built.

The slice's mutants leave four survivors (4, 24, 107 and 108) and the top's three (16, 20
and 106), all of the kinds that release 1.3 left.

Run 2, commit 056db9d, one clean ``make signoff``
-------------------------------------------------

One ``make signoff THREADS=12`` of commit 056db9d in a fresh clone, with an empty
``build/``, exited 0 after 66 min (00:03 to 01:09 UTC). Both levels were built from the RTL
to GDS, signed off with their figures compared to runs/signoff.csv, and handed off, and
every own check passed. The routed DEF files and the synthesized netlists of both levels
equal those of run 1 byte for byte. The GDS files differ in 1,872 (slice) and 2,528 (top)
bytes, which were not looked at and are taken to be date stamps.

::

    SIGNOFF PASS atu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing func SS setup: +23.6 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +10.2 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice3 setup: +1.8 ps worst margin at req_data[48], clock +149.6 ps later than alone
    PASS idle_power share: idle 4.318 mW is 10.5% of full load 41.293 mW (at most 15%)
    flat timing 18 of 18, budgets 48 of 48, idle power 3 of 3, IR sum 3 of 3, scan 13 of 13, xprop 50 of 50

The slice's run includes the fault with release 1.2's table port, which fails the bench as
it must, and the onebank goals (250 writes and 3,503 translations per 1,000 cycles). CI
(.ci/run in another fresh clone, empty HOME, four threads) passed 8 of 8 steps on the same
commit in 1,276 s beside this run.

Targets
-------

========================================  ==============  ===========  ===========  ========
Target                                    Required        Release 1.3  Release 1.4  Status
========================================  ==============  ===========  ===========  ========
slice ``clk`` flops, mean at SS (views)   200 ps          258.4 ps     197.2 ps     met
top's ``clk`` registers, mean at SS       340 ps          451.6 ps     381.0 ps     missed
(flow's tree report)
media read data hold cells                4,000           about 8,000  3,690        met
top's routed cells                        below 78,457    78,457       77,149       met
full-load standard-cell power             40.5 mW         42.61 mW     41.29 mW     missed
idle power                                4.15 mW, 15%    4.15, 9.7%   4.32, 10.5%  missed
top setup at SS                           +10 ps          +10.2 ps     +27.1 ps     met
flat setup at SS                          +10 ps          +3.9 ps      +23.6 ps     met
slice setup at SS                         +2.5 ps         +2.5 ps      +24.5 ps     met
========================================  ==============  ===========  ===========  ========

The top's registers trail the slices' pins (177.4 to 188.2 ps) by the slices' insertion
delay, and the builder's tree for the strip, balanced to the fabric ports' input stations
150 um north of their gates, comes out there too. Three trees were tried (the clock record):
the builder's own in SLVT with a buffer at the port (taken), a trunk to four taps with the
builder below them (registers from 211 to 513 ps, unbalanced), and one buffer at the strip's
middle as the builder's root (34 ps later). In the ``.latency`` views, timed without the
input driver, the registers' mean is 342.5 ps.

The power targets were missed by 0.8 and 0.17 mW. The SLVT clock cells draw more internal
and leakage power than the LVT ones did, and that takes back much of what the 4,000 fewer
hold cells save. With BUFx16f as the largest tree buffer the layout of commit 085a9a6,
before the spare cells, gave 42.10 and 4.86 mW (the own check on a slice and top
signed off separately); BUFx12f gave the release's 41.29 and 4.32 mW. A third attempt, such
as LVT cells on the upper levels of the trees, was not made.

Not checked
-----------

The H-tree's non-default rule shows as taper in the routed DEF, so its wires kept the
default width. The router's warning gives the reason: it keeps wires of a wide rule at the
least width, since the vias under them would have to be as wide as the metal. A rule of
double spacing alone was not tried. The spare cells were not used in a trial ECO.
