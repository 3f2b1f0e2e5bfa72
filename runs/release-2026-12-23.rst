release-2026-12-23: make signoff from a clean checkout
======================================================

Release 1.0 is judged by ``make signoff THREADS=12`` in a fresh clone of the repository with
an empty ``build/``, so that both levels are synthesised, laid out, signed off and handed
off from committed files alone. Each run below is such a clone. The sign-off lock check is
not applicable inside a clone, since the specification's lock folder sits beside the
project's own checkout only; ``signoff lock`` passes there on every commit named below.

Run 1, commit b6f180b
---------------------

The first clean run took the slice's pipe outputs to 540 ps outside (``runs/
top-2026-12-23-budgets.rst``). The slice was laid out in 15 minutes and signed off in
12 (SIGNOFF PASS, setup +21.8 ps SS, hold +7.8 ps FF, IR 0.49%, 22,128 cells). The top's
flow took 7 minutes to GDS. Its sign-off stopped being useful at the electrical check:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _059492_/A1 0.3296 ns (at most 0.32),
                 u_egress_xbar.g_channel[3].u_channel.g_queue[0].u_queue.u_station.spare_data[4]$_DFF_P_/D 0.3295 ns
            fail slew/scan/SS: 8 pins over (the same pins)
    PASS  slack        36 of 36 items passed     (setup +19.2 ps SS, hold +6.7 ps FF)

All eight pins sit on the nets of the slices' tied ``cmd_data[4:0]``, which run up to
300 um from the slice pins to the egress stations. The top's constraints state those pins
constant, and the flow's timer then gives their nets no slew at all, so the ECO stage never
saw them. In a scratch session on this run's routed database the same nets read up to
386.5 ps once the case analysis was lifted. The ECO stage now lifts it on these pins as it
already did on ``scan_en`` (commit d7f169c). On the same database the stage then repaired
133 limit misses to none, where it had found 109. The run was stopped during the deck, at
41 minutes, to start run 2.

Run 2, commit d7f169c
---------------------

The slice's layout came out identical to run 1's (the same DEF, from the same inputs at the
same thread count) and gave SIGNOFF PASS again.
The top's ECO stage found 133 misses and left none (setup +10.1 ps, hold +8.6 ps in its own
timing). Its whole sign-off took 80 minutes and gave SIGNOFF OPEN, with only the
specification's area goal open:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 1.2749e+05 (at most 1e+05) [open: ...]
    SIGNOFF OPEN atu_top (not signed off): 27 passed; open: goals

The project's own checks then passed, all but one:

::

    PASS flat_timing func SS setup: +18.6 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +6.6 ps worst slack, 0.0 ps total
    FAIL budgets func SS u_slice1 hold: -3.9 ps worst margin at ft_req_out_hdr[21], clock +174.5 ps later than alone
    FAIL budgets func SS u_slice2 hold: -5.6 ps worst margin at flt_data[29], clock +176.6 ps later than alone
    44 passed, 4 failed         (the same two in the scan mode)
    PASS idle_power share: idle 3.546 mW is 9.6% of full load 36.787 mW (at most 15%)
    PASS ir_sum sum: 0.49% + 1.18% = 1.67% (at most 3%)

The setup margins of the budget check are now +30.7 ps or more on every slice, so the pipe
outputs' 20 ps more did what it was meant to. The new misses are hold at SS: the top's
capture of slice 1's feedthrough header and slice 2's fault data needs the slice outputs
to hold for 33.9 and 35.6 ps after the clock, and the slice's constraints promised 30. Flat
timing meets hold on these ports, since the slice alone holds its outputs far longer (its
worst output hold slack is +32 ps at FF and +100 ps at SS against the 30 ps window). The
slice's south outputs now promise 45 ps (commit ac97b2d), and the budget check on run 2's
extraction with that window passes 48 of 48, the worst hold margin +9.4 ps at slice 2's
``flt_data[29]``.

=======================================  ===================  ===================
Figure                                   Top, run 8 of 12-23  Run 2
=======================================  ===================  ===================
top setup, SS (ps)                       +30.6                +19.2
top hold, FF (ps)                        +8.4                 +6.7
top IR drop                              1.18%                1.18%
top placed cells                         76,540               77,344
slice setup, SS / hold, FF (ps)          +7.2 / +6.4          +21.8 / +7.8
flat setup SS / hold FF (ps)             +24.1 / +1.1         +18.6 / +6.6
budget check                             46 of 48             44 of 48
idle share                               11.2%                9.6%
=======================================  ===================  ===================

The top's clock tree report of run 2 puts the ``clk`` registers at 467.2 ps mean (436.0 to
481.5 ps), the slice pins at 198.7 to 202.9 ps and the ``axi_clk`` registers at 486.7 ps at
SS. The deck ran on the same 261 windows of 1,305 that the command samples. Surviving
mutants are those of the earlier runs (two at each level in each draw).

Run 3, commit ac97b2d (branch ``holdwindow``)
---------------------------------------------

The slice's south outputs now promise a 45 ps hold window, and nothing else changed. The
slice's flow pads its outputs against the wider window, so its layout differs from run 2's
(22,254 cells). Its sign-off gave SIGNOFF PASS (setup +13.2 ps SS, hold +4.3 ps FF, IR
0.48%), with its worst output hold slack +29.6 ps at FF against the new window. The top was
laid out again on the new slice views, and its ECO stage left a setup miss that it could not
repair (before: 267 limit misses, setup -22.3 ps; after: none, setup -17.4 ps). Sign-off
agreed:

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.013438 ns (at least 0), med3_rd_valid to
                 u_copy_engine.g_channel[3].u_channel.u_read_gate.u_icg/ENA; 1 of 35269 endpoints miss
                 (hold +8.4 ps at FF passes)

The run was stopped after LVS, at 21 minutes, since the verdict could no longer be PASS or
OPEN. The budget check and flat timing were run by hand on its extraction:

::

    PASS budgets func SS u_slice2 hold: +9.8 ps worst margin at flt_data[22], clock +169.0 ps later than alone
    48 passed, 0 failed
    FAIL flat_timing func SS setup: -9.2 ps worst slack, -9.2 ps total
    PASS flat_timing func FF hold: +6.9 ps worst slack, 0.0 ps total

So the wider hold window closes the budget check on both layouts, and the new miss is in the
top alone. The read gate of a copy channel opens on ``med<c>_rd_valid``, which the
specification times 440 ps after the mean clock of the port registers, while the tree
clocks the gate's ICG about 190 ps before those registers (285 ps at SS against 476 ps),
and the ICG needs 72 ps of setup at SS. Of the 888.9 ps period that leaves about 160 ps for
the pin buffer, the enable logic and the wire to the gate, which the placement of run 2 met
and that of run 3 missed by 13.4 ps. The fix belongs in the top's clock tree: the four read
gates and the four write gates, whose enables come from ``med<c>_rd_valid`` and
``med<c>_wr_ready``, should be clocked at their registers' depth rather than at the
tree's gate level, with the hold of the read data pin registers that they clock repaired
again. It has not been made. The hold window stays on its branch until a run with it
reaches the top's sign-off without a timing miss, so that ``main`` keeps the state of run 2.

Run 4, commit 4aef014 (branch ``holdwindow``)
---------------------------------------------

Run 3's code with the copy channels' read gates clocked two delay buffers (about 34 ps)
later, so that their enables from ``med<c>_rd_valid`` meet setup, and the bench's
arbitration-order checks. The slice's layout is run 3's (same inputs); its sign-off was run
again for the new bench: SIGNOFF PASS, setup +13.2 ps SS, hold +4.3 ps FF, IR 0.48%, mutants
28 of 30. The top was laid out again from its floorplan in the same clone (ECO: 366 limit
misses to none, setup +8.0 ps). Its whole sign-off gave SIGNOFF OPEN with only the area goal
open: setup +15.5 ps SS, hold +8.9 ps FF, IR 1.18%, port skew 33.4 ps, 74,639 cells, mutants
29 of 30 (control 19 of 20). Own checks: flat timing 18 of 18 (setup +15.4 ps SS, hold
+4.5 ps FF), scan, xprop, gating, SLVT, idle power and IR sum pass; the budget check passes
46 of 48, every hold item now passes, and a new setup miss is at ``u_slice0`` ``scan_in[1]``
(-15.3 ps at SS, both modes): the top's scan input path to slice 0 takes more than the 400 ps
of the reset and scan group. The fix (more outside time for ``scan_in`` or a station nearer
slice 0) has not been made, so ``main`` keeps run 2's code and this run stays on its branch.

Run 5, commit 616a987 (branch ``holdwindow``)
---------------------------------------------

The slice's scan chain ports got the 540 ps outside of the station outputs, where they had
the reset's 400 ps. On run 4's extraction the budget check with the new constraints gave 48
of 48 (worst setup +12.1 ps at slice 3's ``tbl_data[4]``, worst hold +16.1 ps at slice 2's
``flt_data[22]``). The new constraints gave a new slice layout, and its sign-off failed on
one item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ft_rsp_out_ready
    PASS  slack        36 of 36 items passed     (setup +8.2 ps SS, hold +11.0 ps FF)

The placed database had the port on a BUFx3, and the clock tree stage's timing repair
rebuilt the logic behind it into an OR2 on the port itself (``remap2612`` in ``4_cts.odb``).
The top's flow already keeps the net between each port and its buffer once it is placed;
the slice's did not. Its tree stage now does the same for every port with one buffer or
inverter on it (758 nets on this run's placement), and the run was stopped after the
slice's sign-off, at 16 minutes.

Run 6, commit b0a5dc9 (branch ``holdwindow``)
---------------------------------------------

Run 5's code with the slice's port nets kept from the clock tree stage on. The slice gave
SIGNOFF PASS: setup +1.4 ps SS (at ``ft_req_in_hdr[6]``, a north input at its 520 ps
budget), hold +8.4 ps FF, IR 0.39%, 22,119 cells, mutants 28 of 30. The top's ECO stage
left no limit miss (setup +8.4 ps, hold +9.0 ps in its own timing). Its sign-off failed on
one check, with the area goal open as before:

::

    PASS  slack        36 of 36 items passed      (setup +11.6 ps SS, hold +8.5 ps FF)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.065196 ns (at most 0.044445),
                 u_copy_engine.g_channel[2].u_channel.read_data[251]$_DFF_P_/CLK at 0.5083, mean 0.4431;
                 512 of 4583 port registers over
            (TT 52.4 ps and FF 45.2 ps, the same registers)

The two delay buffers ahead of every copy read gate clock its read data registers about
34 ps after the others, and channel 2's gated tree came out another 15 to 30 ps later than
the other channels' on this placement. In the router's own timing the read data registers
sat at 512 to 518 ps in channels 0, 1 and 3 and at 529 to 546 ps in channel 2, against
474 to 488 ps for the write data registers, while the read gates' enables had 34 to 51 ps
of setup slack. Run 4 had passed the same check with 33.4 ps. The make stopped at the
failed sign-off, so the hand-off and the project's own checks did not run. The budget
check, run by hand on this run's extraction, passed 44 of 48:

::

    FAIL budgets func SS u_slice2 setup: -11.6 ps worst margin at req_data[40], clock +176.6 ps later than alone
    FAIL budgets func SS u_slice3 setup: -4.4 ps worst margin at req_data[63], clock +175.5 ps later than alone
    (the same two in scan mode; every hold item passes, the worst +8.9 ps)

Each complete run so far has missed a different few slice ports by up to 16 ps: the top is
laid out on the slice's timing view, which gives each input the setup time of the paths
behind it, so the top's repair sees the slack left inside the slice as its own. At slice 2's
``req_data[40]`` the slice's view read 60.8 ps of slack where the budget is missed by
11.6 ps. Two changes follow for run 7:

- The top's layout works on a budget view of the slice, whose setup time at each input is
  the period less the uncertainty, the slice's insertion delay and the input's arrival at
  its budget (from the slice alone, counted from the mean clock arrival as the budget check
  counts). On this run's routed top the budget view's slack at the 1,796 slice inputs was
  within 17.6 ps of the budget check's margin at every pin and within 0.4 ps at the median
  (5% to 95% of pins: -16.3 to +11.7 ps), so the layout's 20 ps setup margin now holds the
  budgets too. A first version that added each input's slack behind the pin to the slice's
  own setup times read 28 to 116 ps below the check's margin and was dropped.
- A read gate takes a delay buffer only while its latest read data register stays within
  32 ps of the registers' mean at the tree stage.

Run 7, commit a14faa6 (branch ``holdwindow``), the release run
--------------------------------------------------------------

The top was laid out again from its floorplan in run 6's clone on the budget view of the
slice, with read gate delay buffers bounded by the port skew. The slice's inputs are run 6's,
so its layout and its SIGNOFF PASS stand (setup +1.4 ps SS, hold +8.4 ps FF, IR 0.39%,
22,119 cells, port skew 17.6 ps, mutants 28 of 30). The tree stage gave every read gate no
buffer: the latest read data register already sat 39 to 41 ps past the registers' midway
mean. The ECO stage found 202 limit misses at the slow corner and 4 at the fast one and left
none (setup +18.2 ps in the budget view, hold +8.4 ps). The top's whole sign-off:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed      (setup +9.7 ps SS, hold +8.1 ps FF)
    PASS  clocks       16 of 16 items passed      (port skew 24.7 ps, at most 44.4)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed        (29 of 30, control 19 of 20)
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 1.2749e+05 (at most 1e+05) [open: ...]
    SIGNOFF OPEN atu_top (not signed off): 27 passed; open: goals

The project's own checks all passed:

::

    PASS flat_timing func SS setup: +5.3 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +8.1 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice0 setup: +40.3 ps worst margin at ft_rsp_out_data[4], clock +178.7 ps later than alone
    PASS budgets func FF u_slice3 hold: +9.5 ps worst margin at ft_rsp_out_data[15]
    48 passed, 0 failed
    PASS idle_power share: idle 4.064 mW is 10.8% of full load 37.596 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.18% = 1.57% (at most 3%)
    PASS gating design: 99.5% of 37950 flops behind 619 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 7.4% SLVT of 164297 cells (at most 25%), LVT 16761, RVT 135399, SLVT 12137, top and 4 slices

The budget check's worst setup margin rose from -11.6 ps in run 6 to +40.3 ps; the worst
input margins are now above the layout's 20 ps aim, and the outputs, which the budget view
leaves to the timing view, set the worst figure. The hand-off then stopped: the budget
table found no budget for ``scan_in``, whose delays the constraints now set on the ports
directly. The table's reader was fixed at commit e89087a. Checking that commit out in the
clone first went through a stale branch of the clone at b0a5dc9, and the make deleted the
top's stage databases before it was stopped; the top was then laid out again at e89087a,
whose layout inputs equal a14faa6's. Its final DEF came out byte for byte the same as run
7's, and the hand-off was built from it.

=======================================  ===================  ===================
Figure                                   Run 2 (d7f169c)      Run 7 (a14faa6)
=======================================  ===================  ===================
top setup, SS (ps)                       +19.2                +9.7
top hold, FF (ps)                        +6.7                 +8.1
top port skew (ps)                       20.5                 24.7
top IR drop                              1.18%                1.18%
top placed cells                         77,344               75,821
slice setup, SS / hold, FF (ps)          +21.8 / +7.8         +1.4 / +8.4
flat setup SS / hold FF (ps)             +18.6 / +6.6         +5.3 / +8.1
budget check                             44 of 48             48 of 48
idle share                               9.6%                 10.8%
top mutants                              28 of 30             29 of 30
=======================================  ===================  ===================

The top's clock tree report puts the ``clk`` registers at 461.6 ps mean (428.6 to 473.3 ps),
the slice pins at 203.3 to 207.1 ps and the ``axi_clk`` registers at 470.9 ps at SS. Not
run on this layout: the lock check inside the clone (it passes in the project's own
checkout), and the outline attempts, which stand as recorded.

Run 8, tag v1.0 (commit 889196d), one clean ``make signoff``
------------------------------------------------------------

Run 7's figures came from steps in one clone over three commits of equal layout inputs, so
the tagged commit was built once more as the release asks: a fresh clone of v1.0 with an
empty ``build/`` and a single ``make signoff THREADS=12``, which exited 0 after 1 h 47 min
with a peak of 16.6 GB in one process. It synthesised and laid out both levels, wrote their views, signed off
each, built the hand-off set and ran the project's own checks.

=====================================  ==============  ====================================
Step                                   Ended (UTC)     Result
=====================================  ==============  ====================================
slice to GDS and views                 17:34           DEF equal to run 6's
slice sign-off                         17:45           SIGNOFF PASS, 27 passed
top to GDS, views and tree report      17:53           DEF equal to run 7's
top sign-off                           19:04           SIGNOFF OPEN, open: goals
hand-off set                           19:11           equal to run 7's but for dates
project's own checks                   19:18           all passed
=====================================  ==============  ====================================

Both sign-off reports give the same figures as run 7's, all 113 of the slice and 120 of the
top, save the simulator's run time. The GDS files differ from run 7's only in the dates of
their library and structure records. The hand-off files differ only in the line that dates
the layout, and the clock tree report is the same file. The own checks printed the same
lines:

::

    SIGNOFF PASS atu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN atu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS flat_timing func SS setup: +5.3 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +8.1 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice0 setup: +40.3 ps worst margin at ft_rsp_out_data[4], clock +178.7 ps later than alone
    PASS budgets func FF u_slice3 hold: +9.5 ps worst margin at ft_rsp_out_data[15], clock +111.0 ps later than alone
    PASS idle_power share: idle 4.064 mW is 10.8% of full load 37.596 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.18% = 1.57% (at most 3%)
    PASS gating design: 99.5% of 37950 flops behind 619 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 7.4% SLVT of 164297 cells (at most 25%), LVT 16761, RVT 135399, SLVT 12137, top and 4 slices
    scan 13 passed, xprop 50 passed, budgets 48 passed, flat timing 18 passed, 0 failed

The release's figures therefore rebuild from the tagged commit alone. As in every clone, the
lock check was not applicable there; ``signoff lock`` passes in the project's own checkout
at v1.0. The area goal stays open, as listed.

Run 9, commit 3624e79 (release 1.1), one clean ``make signoff``
---------------------------------------------------------------

Release 1.0's router turned about 700 um of strip wire, on 153 nets, up to 25 um into the
three 4 um channels between the slices (360 um on M6, 181 um on M4), which the
specification keeps free of signals. Commit 025aaeb puts obstructions on M2 to M7 over the
channels before global routing. In a trial clone at that commit the channels held no wire
and the router ended with no violation, but the top's sign-off, run with ``--only
slack,electrical``, missed setup by 1.3 ps at SS from ``med3_rd_valid`` to copy channel 3's
read gate, the path that set release 1.0's +9.7 ps. The detour had made the input path 13 ps
slower, and the ECO stage, which saw the path at about +12 ps, stopped at its 5 ps margin.
Sign-off's reference clock for this input arrives 16 ps later than the router's timing puts
it, so the ECO stage now repairs setup to a 20 ps margin (commit 3624e79). In the trial the
path then came out at +17.9 ps at sign-off, and the worst setup slack was +12.1 ps, from
``med0_wr_ready`` to copy channel 0's write gate.

Run 9 is one ``make signoff THREADS=12`` of 3624e79 in a fresh clone, which exited 0 after
1 h 40 min. The slice's layout is run 8's, byte for byte, and it passed again. The top's
DEF equals the trial's. The top's whole sign-off:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed      (setup +12.1 ps SS, hold +7.7 ps FF)
    PASS  clocks       16 of 16 items passed      (port skew 26.1 ps, at most 44.4)
    PASS  drc          3 of 3 items passed        (261 of 1,305 windows)
    PASS  mutants      2 of 2 items passed        (29 of 30, control 19 of 20)
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 1.2749e+05 (at most 1e+05) [open: ...]
    SIGNOFF OPEN atu_top (not signed off): 27 passed; open: goals

The project's own checks all passed:

::

    PASS flat_timing func SS setup: +8.6 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +5.8 ps worst slack, 0.0 ps total
    PASS budgets func SS u_slice2 setup: +39.1 ps worst margin at ft_rsp_out_data[4], clock +180.3 ps later than alone
    PASS budgets func TT u_slice1 hold: +15.0 ps worst margin at ft_rsp_out_data[15]
    48 passed, 0 failed
    PASS idle_power share: idle 4.049 mW is 10.8% of full load 37.391 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.18% = 1.57% (at most 3%)
    PASS gating design: 99.5% of 37950 flops behind 619 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 6.8% SLVT of 163793 cells (at most 25%), LVT 16923, RVT 135738, SLVT 11132, top and 4 slices
    scan 13 passed, xprop 50 passed, flat timing 18 passed, 0 failed

The hand-off's bus plan gives 0 um of wire in the channels for every hop.

=======================================  ===================  ===================
Figure                                   Run 8 (v1.0)         Run 9 (3624e79)
=======================================  ===================  ===================
wire in the slice channels (um)          about 700            0
top setup, SS (ps)                       +9.7                 +12.1
top hold, FF (ps)                        +8.1                 +7.7
top port skew (ps)                       24.7                 26.1
top placed cells                         75,821               75,317
flat setup SS / hold FF (ps)             +5.3 / +8.1          +8.6 / +5.8
budget check worst setup / hold (ps)     +40.3 / +9.5         +39.1 / +15.0
idle share                               10.8%                10.8%
top mutants                              29 of 30             29 of 30
=======================================  ===================  ===================

The flat run's worst hold moved from inside the AXI slave to an egress station's path to
``med3_cmd_data[88]`` at FF (+5.8 ps), and the top's own worst hold (+7.7 ps) is a scan
shift path between two copy channel data registers. The tag ``v1.1`` adds only documents to 3624e79, and no second
clean run of the tag was made; run 8 showed that a clean run of equal inputs gives the same
layouts and figures. Not run here: the lock check inside the clone, as before.
