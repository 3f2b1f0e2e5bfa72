release-1.5-2026-12-25: release 1.5, the joint reset
====================================================

Release 1.5 mends the joint reset (CR-18): one ``axi_clk`` register now samples both reset
pins at the same edge, and its output clears everything that only the joint reset clears.
The slice's RTL is unchanged, so the slice is laid out again exactly as in release 1.4, and
the top is laid out again from the RTL. Its first layout gave SIGNOFF PASS at both levels
but missed the project's flat timing and budget checks by a few ps of hold, because the
strip's registers led the slices' flops by 48 ps. The top's ECO stage now balances the
register trees against the slices on the routed wires, and the second layout passes both.

Bench
-----

The resets run gains a directed case: ``axi_rst_n`` low at 20 ``axi_clk`` edges, then
``rst_n`` low at 20 ``clk`` edges from the edge at which ``axi_rst_n`` is first high again
(case a) or from the edge after (case b), and the other order without overlap, each in
mid-copy with traffic, followed by a read in the window, an entry write to the migrating
entry and one to slice 0 entry 0. At its end, a joint reset by one shared ``axi_clk`` edge,
with a migration held before its first copy read, must clear the window, ``MIG_STATUS`` and
the entry protection. The simulator, four threads, seed 1:

=====================================================  ==================  ==============
Run                                                    RTL                 Result
=====================================================  ==================  ==============
resets, whole                                          release 1.4         1,895 errors
resets, case b alone (a copy of the bench)             release 1.4         47 errors
resets, the shared edge alone (a copy of the bench)    release 1.4         4 errors
resets, whole                                          release 1.5         0 errors
the other 11 runs of the bench                         release 1.5         0 errors
=====================================================  ==================  ==============

On release 1.4's RTL case a faults every request in the window with code 1 and reads
``MIG_STATUS`` 0 after the resets, and the shared edge leaves the window in place, so the
reads in the old window are translated where they must fault. The two copies of the bench
that run one case alone are not kept.

Run 1, the first layout
-----------------------

``make views-slice handoff-slice`` and ``make final-top views-top tree-report-top
handoff-top`` at commit c9040d4, then ``make signoff-record THREADS=12`` at a6426b4, whose
changes after c9040d4 are documents only. Both levels gave SIGNOFF PASS, and the slice's
figures equal release 1.4's in runs/signoff.csv. Two own checks failed:

::

    SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    top    setup +31.7 ps (SS), hold +11.6 ps (FF), port skew 33.8 ps, latency 333.0 ps
    FAIL flat_timing func FF hold: -1.9 ps worst slack, -1.9 ps total
    FAIL budgets func FF u_slice0 hold: -4.4 ps worst margin at scan_in[0], clock +114.0 ps later than alone
    FAIL budgets func FF u_slice2 hold: -3.1 ps worst margin at bc_data[67], clock +124.1 ps later than alone
    FAIL budgets func FF u_slice3 hold: -5.8 ps worst margin at bc_data[72], clock +125.5 ps later than alone
    PASS idle_power share: idle 4.077 mW is 9.9% of full load 41.041 mW (at most 15%)

The flat miss is the hold of ``med2_wr_data[501]`` from its write station register, whose
budget flat timing counts from the mean clock arrival over both levels. The tree stage had
estimated the slices' H-tree at 124 ps at SS and delayed the register tree to 323.5 ps to
trail the slices' flops (124 + 197.2 ps), but routed the slices' pins came out at 174.7 to
190.1 ps in the flow's tree report, and the strip's registers at 345.1 ps. On the extracted
wires of the ECO stage the slices' flops sat at 367.5 ps and the strip's registers at
319.6 ps. The flat mean therefore lay about 20 ps after the top's own, which moved every
port's hold budget that much later in flat timing, and the paths into the slices arrived
earlier than the slices' hold budgets allow. Release 1.4's tree stage had estimated the same
H-tree at 152.7 ps, 30 ps short of its routed 177 to 188 ps, and its registers had trailed
the slices within a few ps by chance.

Run 2, the balanced layout
--------------------------

The ECO stage now measures both on its extraction and puts delay buffers (BUFx4f) at the root
of each register tree until the ``clk`` registers trail the slices' flops, and the
``axi_clk`` registers the control block's ``clk`` registers, by at most 10 ps at SS
(``flow/atu_top/tree_balance.tcl``, commit 3e27d6e):

::

    Tree balance: slices' flops 367.5 ps, clk registers 319.6 ps at SS
    Tree balance: slices' flops 367.5 ps, clk registers 368.8 ps at SS     (three buffers)
    Tree balance: control block's clk registers 373.7 ps, axi_clk registers 367.3 ps at SS   (two)
    ECO balanced slow limit misses 424, fast limit misses 35, setup -55.9 ps, hold -1.8 ps
    ECO after slow limit misses 0, fast limit misses 0, setup 20.9 ps, hold 2.2 ps

Sign-off's slack check and the two own checks on that layout, before the whole run:

::

    figures: setup_slack_ns=0.025015 hold_slack_ns=0.011595
    PASS flat_timing func SS setup: +31.8 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +8.9 ps worst slack, 0.0 ps total
    budgets 48 of 48, least setup margin +15.9 ps (u_slice2 req_data[52], SS), least hold +3.0 ps (u_slice1 ft_rsp_out_data[17], TT)

Then ``make signoff-record THREADS=12`` in the working tree at commit 3e27d6e rebuilt the
top's ECO stage and everything after it, signed off both levels, wrote their figures
(commit b417eb2) and ran the hand-off and the own checks, all of which passed:

::

    SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slice  setup +24.5 ps (SS), hold +7.9 ps (FF), port skew 15.4 ps, latency 202.7 ps
    top    setup +25.0 ps (SS), hold +11.6 ps (FF), port skew 33.8 ps, latency 370.7 ps, 71,332 cells
    PASS flat_timing func SS setup: +31.8 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +8.9 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice2 setup: +15.9 ps worst margin at req_data[52], clock +160.3 ps later than alone
    PASS budgets func TT u_slice1 hold: +3.0 ps worst margin at ft_rsp_out_data[17], clock +123.2 ps later than alone
    PASS idle_power share: idle 4.093 mW is 10.0% of full load 41.068 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.47% = 1.86% (at most 3%)
    PASS gating design: 99.4% of 40022 flops behind 623 clock gates (at least 90%), top and 4 slices, spare flops with a tied clock, not counted: 158
    PASS slvt design: 10.2% SLVT of 152672 cells (at most 25%), LVT 10417, RVT 126707, SLVT 15548, spare cells among them 1738, top and 4 slices
    scan 13 of 13 chains, xprop 50 of 50, flat timing 18 of 18, budgets 48 of 48

The slice's figures equal release 1.4's. The flow's tree report puts the top's ``clk``
registers at 399.3 ps at SS (249.5 ps at FF) and the slices' pins at 174.5 to 190.1 ps, so
routed and repaired the registers trail the slices' flops by about 19 ps, where the ECO
stage, timing its new nets unwired, had them within 1.3 ps. ``make hold-cells-top`` counts
1,051, 1,454, 836 and 1,019 hold cells on the media read data (4,360, target 4,000), about
515 a channel from the tree stage and 300 to 933 from the repair after global routing. The
mutants leave the same kinds of survivors as in release 1.4: the top's 16, 20 and 107, the
slice's four.

Targets
-------

========================================  ==============  ===========  ===========  ========
Target                                    Required        Release 1.4  Release 1.5  Status
========================================  ==============  ===========  ===========  ========
top's ``clk`` registers, mean at SS       340 ps          381.0 ps     399.3 ps     missed
(flow's tree report)
media read data hold cells                4,000           3,690        4,360        missed
top's routed cells                        below 78,457    77,149       71,332       met
full-load standard-cell power             40.5 mW         41.29 mW     41.07 mW     missed
idle power                                4.15 mW, 15%    4.32, 10.5%  4.09, 10.0%  met
top setup at SS                           +10 ps          +27.1 ps     +25.0 ps     met
flat setup at SS                          +10 ps          +23.6 ps     +31.8 ps     met
flat hold at FF                           met             +10.2 ps     +8.9 ps      met
========================================  ==============  ===========  ===========  ========

Run 3, commit b417eb2, one clean ``make signoff``
-------------------------------------------------

One ``make signoff THREADS=12`` of commit b417eb2 in a fresh clone, with an empty
``build/``, exited 0 after 69 min (09:56 to 11:05 UTC). Both levels were built from the RTL
to GDS, signed off with their figures compared to runs/signoff.csv, and handed off, and
every own check passed. The routed DEF files and the synthesized netlists of both levels
equal those of run 2 byte for byte. The GDS files differ in 1,404 (slice) and 1,902 (top)
bytes, which were not looked at and are taken to be date stamps. The lock check had nothing
to compare in the clone, which has no copy of the specification's limits beside it; the
limits files are the project's own copies and equal them in the working tree.

::

    SIGNOFF PASS atu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS atu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       26 of 26 items passed, 0 s      (each level)
    PASS flat_timing func SS setup: +31.8 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +8.9 ps worst slack, 0.0 ps total
    PASS idle_power share: idle 4.093 mW is 10.0% of full load 41.068 mW (at most 15%)
    flat timing 18 of 18, budgets 48 of 48, idle power 3 of 3, IR sum 3 of 3, scan 13 of 13, xprop 50 of 50

The slice's run includes the fault with release 1.2's table port, which fails the bench as
it must, and the onebank goals. CI (.ci/run in another fresh clone, empty HOME, four
threads) passed 8 of 8 steps on the same commit in 1,188 s beside this run.

Not checked
-----------

The bench's joint-reset case holds the copy before its first read, so no copy traffic is cut
by the joint reset, and reads no table after it. The power and hold cell misses were not
worked on: no second top layout was made. The ECO stage's balance was judged at SS only, and
its overshoot of about 19 ps, from timing the new nets unwired, was not corrected. CI's
record of this release is in the README.
