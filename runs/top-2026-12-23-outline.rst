top-2026-12-23-outline: attempts at the strip's wiring floor
=============================================================

The specification's outline is 443.8 x 225.3 um (100,000 um2), with a 73 um strip below the
slices, derived from the wires at the strip's centre cut. The routed top has a 135 um strip
and is 443.8 x 287.3 um (127,487 um2). Each attempt below was taken to global route, after
the clock tree and its repairs, and judged on the overflow that the global router left, a
congestion map binned by 25 x 5 um, the slow-corner setup slack on global-route parasitics,
and the count of nets that cross vertical cuts of the strip at x = 222 um (the centre) and
x = 325 um (between media channels 2 and 3), grouped by the module that drives them through
buffers and inverters. The counts and maps come from scratch scripts run on each attempt's
global-route database, which are not part of the flow.

Runs
----

==========================  ======  =================  ===========  ==========  ===========
Run                         Strip   Die (um2)          Overflow     Setup (ps)  Hold cells
                            (um)                       (tracks)     at GR       (tree + GR)
==========================  ======  =================  ===========  ==========  ===========
s73: the routed top's flow   73     99,929             19,108       -161.2      not counted
s110: the same flow         110     116,344            3,283        +6.8        15,282
a2_110: attempt 2           110     116,344            3,130        -65.1       15,674
h110: attempt 2, H-tree     110     116,344            1,956        -61.7       18,285
a3_110: attempt 3           110     116,344            67,215       -53.0       not counted
==========================  ======  =================  ===========  ==========  ===========

At 73 um the overflow (17,684 tracks, horizontal) covers the whole strip between x = 75 and
375 um, heaviest between channels 2 and 3. At 110 um it sits in two bands only: the lowest
20 um at x = 150 to 325 um, where the media pin registers, the centre's AXI4-Lite, clock and
scan pins and the control block meet, and the 25 um below slices 1 and 2, where their south
ports enter the strip. The middle of the strip is free at 110 um, so its height is not set by
the wires across the centre cut but by the two edges' pin access.

Wires across the cuts
---------------------

============================================  ==========  ==========  ==========  ==========
Nets crossing, by driver                      s73, 222    s73, 325    s110, 222   s110, 325
============================================  ==========  ==========  ==========  ==========
copy read data (channel pin registers)        515         553         511         554
copy write data (staging buffer)              485         721         488         728
egress crossbar                               50          243         165         38
slices' command data, 4 buses                 165         299         216         95
all nets                                      2,818       2,861       3,165       2,172
============================================  ==========  ==========  ==========  ==========

The copy buses take about 1,000 wires at the centre, as the specification counts, and about
1,280 between channels 2 and 3, where the write data from both macros splits into two
repeater trees. The specification's 2,260 wires at the centre miss about 900 nets of the
clock, control, hold and repair logic that also cross.

Attempt 2: media read registers early, no delay cells
-----------------------------------------------------

Every media read bit is captured at its pin against a budget that counts from the
reference register's early arrival, while its hold counts from the capturing register's
late arrival. With 5% derates on a tree of about 440 ps, the slow corner asks for about
57 ps of delay on each of the 2,048 bits (``med2_rd_data[100]``: reference 412.4 ps early,
capture 469.0 ps late). The copy channels' read gates were hung one branch higher up the
tree (registers 13 to 33 ps ahead of the mean, inside sign-off's 44 ps window) and the kit's
HB delay cells were barred from hold repair. At the tree and global route this took 15,674
hold cells against 15,282 (s110), and setup missed by 65.1 ps at a read gate's enable
(``med3_wr_ready`` to ``u_write_gate``), since a gate hung higher closes earlier. On the
routed 135 um top (the first run of 2026-12-23) the gates were hung up to two branches, the
hold cells stayed at 18,214 (8,419 at the tree, 6,669 at global route, 3,126 in the ECO) and
setup missed by 20.6 ps at ``med3_rd_valid`` into channel 3's read gate, and by 10.3 ps on
that channel's read data, whose registers sat 85 ps ahead of the mean after routing. The
early gates are therefore not adopted. The HB cells stay allowed, since the same delay takes
about three times as many buffers.

Attempt 3: layer plan and egress queues under their channels
------------------------------------------------------------

Each media channel's egress queues joined its copy registers and output station in a region
above its pins, and the global router kept back 0.5 of M2, 0.25 of M3, M5 and M7, and only
0.1 of M4 and M6, the strip's east-west layers. The regions packed 2,224 instances a channel
into the lowest 15 to 22 um of the strip, above the media pins whose nets already take the
vertical tracks there: 48,087 tracks of vertical and 15,196 of horizontal overflow, nearly
all in that band. Attempt 3 is not adopted.

Attempt 1: shared copy buses
----------------------------

Each channel's read pin register became its station on a read bus: the low half of a line
moves west station to station to the west staging macro and the high half east to the east
one, so no cut carries more than 256 read wires each way. The write data stays one bus past
every channel. This is an RTL change after the freeze. It passed every bench run, the
migration model, coverage (99.16% lines, 98.52% branches) and the mutants (28 of 30, control
18 of 20) and was proved equal to its synthesized netlist, and it adds 2,666 cells, mostly
the 1,536 selects in front of the stations. It lives on the branch ``copybus`` (commit
fda8fa6), with the pin register placement following a port through up to two cells, and
as ``top-2026-12-23-copybus.patch`` beside this record (the RTL, testbench and placement
script changes), written by ``git diff fda8fa6^ fda8fa6 -- rtl tb flow``, which
``git apply`` takes on this commit.

==========================  ======  ===========  ==========  ===========  =============
Run                         Strip   Overflow     Setup (ps)  Hold cells   Copy wires at
                            (um)    (tracks)     at GR       (tree + GR)  222 / 325 um
==========================  ======  ===========  ==========  ===========  =============
s110: flat merge            110     3,283        +6.8        15,282       999 / 1,282
r110: read bus              110     804          -27.2       13,361       1,028 / 1,102
r120: read bus, this flow   120     1,348        -56.9       14,457       not counted
==========================  ======  ===========  ==========  ===========  =============

The read bus took the overflow at 110 um down to a quarter, since the read data no longer
runs from every channel's pin rows to both ends of the strip, and it took 1,900 fewer hold
cells. r120 ran with this session's flow (the slices' H-tree and the new slice views), whose
overflow sits in the band below slices 1 and 2, where their south ports enter the strip and
the H-tree's trunk and branches cross. Neither run reached a global route without overflow,
so the change is not adopted into this closure: taking it would have meant a new routing
trial at each strip height and a full sign-off of new RTL, without a strip that routes in
hand. Its review findings are in the review table (CR-4, CR-5).

Outcome
-------

No attempt reached a global route without overflow below the 135 um strip, and the top
keeps the 135 um strip of the routed layout (127,487 um2). The area goal stays in
``tb/pending`` with this figure. At about 110 um the strip is limited by pin access at
its two edges, the south centre and the band below slices 1 and 2, not by the centre cut's
wire count. The best attempt is the read bus (804 tracks of overflow at 110 um). The next
steps are the read bus together with the south edge's pin and register rows and the slices'
south port positions.
