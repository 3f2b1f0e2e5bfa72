release-2026-12-24: releases 1.2 and 1.3
=======================================

Release 1.2 takes the top from release 1.1's 135 um strip (127,487 um\ :sup:`2`) to the
specification's 73 um strip (99,929 um\ :sup:`2`). Three changes made the room. The media
pin stations take every media input off the clock gate enables (an RTL change after the
freeze, reviewed as CR-8 to CR-11), the media read data registers are clocked ahead of the
mean (the hold record of 2026-12-24), and the scan chains are ordered against the clock
tree before hold repair (the scan record of 2026-12-24). Together they took the routed
top's hold cells from 15,790 to about 7,700 at the old strip, and the detailed route was
then clean at every strip down to 73 um (the outline record of 2026-12-24).

Run 1, commit 9601c31, one clean ``make signoff``
-------------------------------------------------

One ``make signoff THREADS=12`` of commit 9601c31 in a fresh clone, with an empty
``build/``, exited 2 after 1 h 01 min (03:05 to 04:06 UTC) with a peak of 17.8 GB in one
process. Both levels were laid out, signed off and handed off, and the project's own
checks ran on sign-off's extraction. Both sign-off runs passed. Two of the own checks
failed, and make stopped on them.

::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed      (top setup +13.1 ps SS, hold +11.1 ps FF)
    PASS  clocks       16 of 16 items passed      (top port skew 30.4 ps, at most 44.4)
    PASS  electrical   13 of 13 items passed
    PASS  goals        4 of 4 items passed        (die 99,929 um2, at most 100,000)
    PASS  drc          3 of 3 items passed        (207 of 1,035 windows)

    PASS idle_power share: idle 4.320 mW is 10.3% of full load 41.969 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.50% = 1.89% (at most 3%)
    PASS gating design: 99.4% of 40022 flops behind 623 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 8.5% SLVT of 163845 cells (at most 25%), LVT 19257, RVT 130644, SLVT 13944, top and 4 slices
    scan 13 of 13 chains, xprop 50 of 50
    FAIL flat_timing func SS setup: -15.6 ps worst slack, -172.4 ps total
    FAIL budgets func SS u_slice1 hold: -0.9 ps worst margin at flt_data[7], clock +178.6 ps later than alone
    FAIL budgets func SS u_slice2 hold: -3.6 ps worst margin at cmd_data[17], clock +171.2 ps later than alone
    FAIL budgets func SS u_slice3 setup: -9.2 ps worst margin at flt_data[33], clock +171.6 ps later than alone
    42 passed, 6 failed

The slice's layout is release 1.1's, and its figures are unchanged (setup +1.4 ps at SS,
hold +8.4 ps at FF, IR 0.39%). The top's layout in the clean clone equals the one laid out
in the working tree at the same commit (75,369 cells, setup +20.5 ps and hold +11.1 ps in
the ECO stage's own timing).

Top mutants: 28 of 30 caught, 19 of 20 in control logic. The new survivor 16 holds the
second entry's clock gate of channel 0's write station closed in reset. That entry's flops
take no reset and are always written before a valid transfer reads them, so the mutant
only changes what ``med0_wr_data`` shows while ``med0_wr_valid`` is low. The other two
survivors, 20 (saturation of a 32-bit error counter) and 106 (a slice's branch gate held
open), are release 1.1's.

What missed
-----------

The flat run misses setup on media command outputs by up to 15.6 ps, from the E station's
read pointer of channel 2 through the pin station's output select to ``med2_cmd_data[4]``,
and by up to 12.8 ps on channel 1's (``med1_cmd_data[26]``). The read pointer drives the
select of every bit, and the path ends at the output port's budget. Sign-off's top alone
meets ``med2_cmd_data[4]`` with +61.7 ps. The flat run counts the output's budget from the
register nearest the flat design's mean, a slice register (``u_slice0`` ``s4_request[66]``)
clocked at 402.8 ps, about 40 ps ahead of the top registers' own mean of 443 ps, and the
launch register sits at 480.9 ps. The pin station's outputs have less in hand there than
release 1.1's flop outputs had. Whether the flat run's reference or the outputs' launch
should move was not settled in this run.

The budget check misses by up to 9.2 ps on three slice outputs, two on hold and one on
setup, all at SS. The top's layout holds only the slices' inputs to their budgets (the
budget view), and times their outputs and hold on the slice's own view, so on the denser
73 um strip its repair spent the outputs' budgets on two short paths and one long one.
Both misses stay in ``tb/pending``.

Run 2, commit 91e3ede
---------------------

The top's layout now holds the slices' outputs to their budgets, the media outputs 40 ps
short of theirs, and gives late clock gates the SLVT cell (the budget record of 2026-12-24,
trial 4). One ``make signoff THREADS=12`` of commit 91e3ede in a fresh clone exited 2 after
53 min (06:19 to 07:12 UTC). The slice gave SIGNOFF PASS as in run 1. The top gave SIGNOFF
FAIL on one rule of its DRC, every other check passing (setup +23.7 ps SS, hold +8.9 ps FF,
port skew 36.8 ps against 44.4 ps), and make stopped before the project's own checks::

    FAIL  drc          3 of 4 items passed, 1742 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (310.62, 72.88)
            in atu_top, (310.62, 72.84) in atu_top; stock blocks have none
    SIGNOFF FAIL atu_top (not signed off): 28 passed; failed: drc

The top's net from ``u_slice2`` ``cmd_data[11]`` ended a via landing 36 nm below the M5
enclosure of one of the slice's supply vias on its bottom rail, which reaches 23 nm past the
slice's outline where the abstract does not show it. The fix, the slice's supply shapes
beyond its outline as obstructions of the top's router, is trial 5 to 7 of the budget
record; run 3 builds it.

Run 3, commit b18718f: the release
----------------------------------

The top's router now keeps clear of the slices' supply shapes beyond their outlines, and
the clk chains' scan outputs are held 40 ps short like the media outputs (the budget
record, trials 5 to 9). One ``make signoff THREADS=12`` of commit b18718f in a fresh clone
exited 0 after 1 h 02 min (08:46 to 09:48 UTC)::

    SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 1805 s
    PASS  clocks       16 of 16 items passed, 2459 s     (top port skew 41.1 ps, at most 44.4)
    PASS flat_timing func SS setup: +2.3 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +9.7 ps worst slack, 0.0 ps total
    18 passed, 0 failed                                 (flat timing)
    48 passed, 0 failed                                 (budgets, least +4.2 ps at u_slice3 req_data[39], SS setup)
    PASS idle_power share: idle 4.144 mW is 9.7% of full load 42.557 mW (at most 15%)
    PASS ir_sum sum: 0.39% + 1.33% = 1.72% (at most 3%)
    PASS gating design: 99.4% of 40022 flops behind 623 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 9.1% SLVT of 166933 cells (at most 25%), top and 4 slices
    scan 13 of 13 chains, xprop 50 of 50

The slice is release 1.1's layout, with its figures (setup +1.4 ps SS, hold +8.4 ps FF).
The top has 78,457 cells (12.3% SLVT), setup +10.2 ps at SS at channel 1's read data
inputs and hold +9.8 ps at FF, clock latency 427.6 ps and IR drop 1.33%. Its hold cells,
by ``make hold-cells-top`` on this run's layout: 12,824 routed (HB 5,319), of which 8,014 at
the media read data (channel 0 1,814, channel 1 2,688, channel 2 2,983, channel 3 529), 927
at the slice pins, which the output budgets' earliest arcs now ask for, and 2,070 on the
scan and reset paths. Top mutants 28 of 30, as in run 1. Flat setup (+2.3 ps), top setup
(+10.2 ps) and port skew (41.1 of 44.4 ps) pass with little in hand. The Release 1.1 and
1.2 table below and the hold cell table are run 1's; the README gives run 3's figures for
both.

Hold cells
----------

Hold cells of the routed top by the stage that inserted them (tree, global route and ECO,
since detailed routing adds none), with the kit's HB delay cells among them, counted by
``make hold-cells-top`` on release 1.1's layout (laid out again at its flow) and on this
run's:

===================  ======  ======  ======  =======  =======  ======  ======  ======  =======  =======
Group                1.1                                       1.2
                     tree    GR      ECO     total    HB       tree    GR      ECO     total    HB
===================  ======  ======  ======  =======  =======  ======  ======  ======  =======  =======
media read data      4,460   1,740   459     6,659    4,934    2,783   3,434   16      6,233    3,007
media other inputs   9       13      1       23       10       13      32      0       45       12
AXI4-Lite            66      38      1       105      67       68      71      0       139      68
scan and reset       4,724   2,516   1,076   8,316    5,850    934     1,357   82      2,373    1,036
slice pins           0       0       0       0        0        0       1       0       1        0
internal             165     374     148     687      337      193     906     8       1,107    183
all                  9,424   4,681   1,685   15,790   11,198   3,991   5,801   106     9,898    4,306
===================  ======  ======  ======  =======  =======  ======  ======  ======  =======  =======

The scan shift paths lost 5,943 cells to the chain order. The media read data kept about
three cells a bit at 73 um, though the same hooks left 3,830 at the 135 um strip's global
route. Each channel's read registers lead the clk registers' mean by a different amount,
and the bit's need at FF is about 26 ps less 1.05 times the lead (the specification's Row,
strip and pins):

=========  ==================  ==================  ==========  ==============
Channel    Lead at SS (ps)     Lead at FF (ps)     Hold cells  Cells per bit
=========  ==================  ==================  ==========  ==============
0          21.6                11.9                1,843       3.6
1          -8.3                -11.0               2,510       4.9
2          22.9                19.3                998         1.9
3          28.8                15.8                882         1.7
=========  ==================  ==================  ==========  ==============

Channel 1 found no branch of the tree within 80 um that would clock it earlier, so its bits
need about 38 ps each at FF. The others lead by 12 to 19 ps at FF, and their bits need 6 to
14 ps. The global route stage repairs with BUFx2 buffers, not delay cells, and added 3,434
of the read data's cells. A shorter clock insertion delay would shrink the need on every
bit (the hold record of 2026-12-24).

Release 1.1 and 1.2
-------------------

========================================  ==========================  ==========================
Figure                                    Release 1.1 (run 9 of       Release 1.2 (run 1 above)
                                          release-2026-12-23)
========================================  ==========================  ==========================
die area (um2)                            127,487                     99,929
outline (um), strip                       443.8 x 287.3, 135 um       443.8 x 225.2, 73 um
top cells, routed                         75,317                      75,369
top cells, first synthesis                40,627                      43,199
hold cells, routed (HB among them)        15,790 (11,198)             9,898 (4,306)
standard-cell power, full load (mW)       37.391                      41.969
standard-cell power, idle (mW), share     4.049, 10.8%                4.320, 10.3%
top setup SS / hold FF (ps)               +12.1 / +7.7                +13.1 / +11.1
top port skew (ps)                        26.1                        30.4
top IR drop, sum with the slice           1.18%, 1.57%                1.50%, 1.89%
flat timing, setup SS / hold FF (ps)      +8.6 / +5.8                 -15.6 / +10.4
budget check                              48 of 48                    42 of 48
top mutants                               29 of 30                    28 of 30
top sign-off                              OPEN (area goal)            PASS
========================================  ==========================  ==========================

Release 1.1's hold cells come from its flow laid out again on this machine, whose top has
run 9's 75,317 cells. Its other figures are run 9's.

Not run or not checked
----------------------

- The tag ``v1.2`` points at the documents and records commit after run 3's commit
  b18718f, and adds only those to it.
- Power and IR drop rest on the staging and slice SRAMs' abstract, typical-only views and are
  estimates.

Release 1.3
-----------

Release 1.3 is a functional ECO of the slice on release 1.2's routed databases, for the
one-bank write rate (the ECO record of 2026-12-24). The RTL and bench on ``main`` stay
release 1.2's. ``make signoff`` now builds release 1.2's slice and top as before, applies
the patch in ``eco/`` to a copy of the RTL and bench, synthesises it, runs the ECO stage on
the routed slice, and signs off the ECO slice (``signoff/atu_slice_eco.toml``) and the top
built on it (``signoff/atu_top_eco.toml``), then collects the hand-off set and runs the own
checks on the ECO levels. It compares its figures with ``runs/signoff.csv``;
``make signoff-record`` writes them.

Run 4, commit d11657b: the recording run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff-record THREADS=12`` of commit d11657b in the working build (16:40 to 17:50 UTC), whose release 1.2 databases
were rebuilt by make earlier in the day and were byte-equal to run 3's (slice and top final
DEF), exited 0. Both ECO levels gave SIGNOFF PASS, every own check passed, and
the figures went into ``runs/signoff.csv``, which commit 575ca4d holds. Commit 575ca4d adds to d11657b only those figures, the
records, the closed ``tb/pending`` row and a ``make signoff`` that builds the slice's views in a
make call of their own before the top, as a clean checkout needs.

Run 5, commit 575ca4d: the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff THREADS=12`` of commit 575ca4d in a fresh clone exited 0 after
1 h 14 min (17:38 to 18:52 UTC)::

    SIGNOFF PASS atu_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed         (slice, 3 removed gates excepted)
    PASS  faults       1 of 1 items passed         (release 1.2's table port fails the bench)
    PASS  record       26 of 26 items passed
    SIGNOFF PASS atu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       25 of 25 items passed       (top, against release 1.2's routed top)
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  clocks       16 of 16 items passed, 2616 s     (top port skew 41.1 ps, at most 44.4)
    PASS  record       26 of 26 items passed
    PASS flat_timing func SS setup: +3.9 ps worst slack, 0.0 ps total
    PASS flat_timing func FF hold: +9.7 ps worst slack, 0.0 ps total
    18 passed, 0 failed                                 (flat timing)
    48 passed, 0 failed                                 (budgets, least +4.5 ps at u_slice3 flt_data[32], SS setup)
    PASS idle_power share: idle 4.151 mW is 9.7% of full load 42.606 mW (at most 15%)
    PASS ir_sum sum: 0.40% + 1.33% = 1.72% (at most 3%)
    PASS gating design: 99.4% of 40022 flops behind 623 clock gates (at least 90%), top and 4 slices
    PASS slvt design: 9.1% SLVT of 167317 cells (at most 25%), top and 4 slices
    scan 13 of 13 chains, xprop 50 of 50

Both record checks compared the run's figures with ``runs/signoff.csv`` and found them
within their bounds; the figures of both sign-off reports equal run 4's but for the bench's
simulation time. The hand-off set (views, Liberty, LEF, latency views, pin, budget, flat
timing, idle power, scan chain and bus plan tables) is byte-equal to run 4's, except the two
GDS files: they have run 4's sizes and differ in 1,476 and 1,920 bytes, which we take to be
the structures' date stamps (not checked byte by byte). The slice's final DEF is byte-equal
too.

The ECO slice has setup +2.5 ps at SS and hold +8.6 ps at FF (release 1.2: +1.4 and +8.4), IR
drop 0.40%, and 22,215 cells (99 added, 3 removed, 6 resized, none moved, 465 nets rewired).
The top's figures are release 1.2's: setup +10.2 ps at SS, hold +9.8 ps at FF, port skew
41.1 of 44.4 ps, clock latency 427.6 ps, IR drop 1.33%, 78,457 cells, mutants 28 of 30. The
tag ``v1.3`` points at the documents and records commit after 575ca4d; it adds those, and a
make target for the ECO slice's picture, which ``make signoff`` does not use. CI (``.ci/run``
in a fresh clone with an empty HOME) passed its 11 steps on 575ca4d in 1,526 s at four
threads, beside this run.

Not run or not checked in release 1.3: the top was not laid out again, so its hold cells and
layout figures are release 1.2's; DRC ran on 36 of the slice's 165 windows and 207 of the
top's 1,035; the review's streams with free cycles ran on a copy of the bench only (CR-12,
CR-13).
