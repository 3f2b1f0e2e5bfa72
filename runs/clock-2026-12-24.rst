Clock trees of release 1.4, 2026-12-24
======================================

Release 1.3 clocked the slice's flops at 258.4 ps mean at SS (routed views) and the strip's
registers at 451.6 ps (the top's routed tree report), with the slices' pins at 201 to 208 ps.
The slice's tree had eight stages, two of them the RTL's RVT ICGx1 gates, and LVT buffers.
The top's register tree was the builder's, rooted at the strip's north edge and six levels
deep above the gates. These trials shortened both. Each was judged at the tree stage, on
estimated wires at SS (the mean of early and late arrivals, as the flow's hooks take it), and
the chosen settings were then routed. All runs start from one placement of the RTL at commit
9109184; the scripts of each trial are at the commit named.

Slice
-----

Trials on the placed slice, tree stage only, with the settings named (commit 9109184 plus the
flow variables of flow/atu_slice/cts.mk). Insertion delay is the mean at the flops, setup and
hold are the flow's own report after the tree stage's repair.

=======  ===========================================================  =========  =========  =======  ======
Trial    Settings                                                     SS mean    FF mean    Setup    Hold
=======  ===========================================================  =========  =========  =======  ======
base     LVT buffers, RVT ICGx1 (release 1.3)                         290.9 ps   159.7 ps   +6.2     +11.8
A        SLVT buffers (BUFx16f root), gates SLVT ICGx2                223.5 ps   140.9 ps   +7.0     +15.0
B        A, clusters of 40 within 50 um                               228.8 ps   143.0 ps   +11.4    +11.7
C        A, BUFx24 root, gates SLVT ICGx3                             259.7 ps   167.3 ps   +5.1     +12.4
D        A, slew aim 65 ps                                            222.1 ps   139.2 ps   +7.5     +14.8
E        A without BUFx6f and BUFx4f                                  225.6 ps   142.9 ps   +13.5    +14.8
F        A, clusters of 16                                            231.7 ps   144.2 ps   +15.2    +15.0
G        A, gates SLVT ICGx1                                          239.7 ps   148.5 ps   +0.1     +12.8
I        A with SLVT clock inverters allowed                          219.4 ps   137.0 ps   +8.9     +15.0
=======  ===========================================================  =========  =========  =======  ======

A and I were routed. A gave 196.7 ps at SS and 130.3 ps at FF in the slice's views, setup
+15.3 ps and hold +2.4 ps in the flow's final report. I gave 191.2 ps and 124.3 ps with two
inverters in the whole tree. A was taken, since the top's scripts walk the tree through
buffers only, and an inverter there would need a polarity check that the 5 ps gain does not
pay for. The slice's sign-off of A (29 items passed, record open as expected for new
figures) gave setup +21.3 ps and hold +3.2 ps, both at its fabric inputs.

Top
---

Trials on the placed top with slice A's views, tree stage only (flow/atu_top at the commit
named, trial settings as make variables). Slices and registers are the hook's means at SS
before the media branches.

=====  =================================================================  ========  ==========  ============  =======
Trial  Settings                                                           Slices    Registers   Spread (SS)   Setup
=====  =================================================================  ========  ==========  ============  =======
t0     release 1.3's LVT trees with slice A's views                       164.1 ps  379.7 ps    not read      -19.7
t1     SLVT trees and gates (085a9a6 defaults)                            145.0 ps  372.4 ps    not read      -19.4
t2     t1 without timing in the builder                                   151.1 ps  357.4 ps    not read      -24.8
t3     t1, slew aim 80 ps, 55 ps at the registers                         145.0 ps  370.3 ps    not read      -32.8
t4     t1, clusters of 32 within 40 um                                    152.5 ps  365.5 ps    not read      -34.2
t5     t1 with a buffer at the port for the slices' trunk, M6-M7 wires    150.0 ps  345.3 ps    333 to 391    +12.1
t6     t5 with a trunk of our own to four taps, builder below the taps    133.5 ps  332.2 ps    211 to 513    +20.5
t7     t6 with the builder's clock tree repair afterwards                 133.5 ps  332.2 ps    211 to 513    +20.5
t8     t5 with one buffer at the strip's middle as the builder's root     175.4 ps  379.1 ps    369 to 429    +2.1
=====  =================================================================  ========  ==========  ============  =======

Setup at the tree stage failed in t0 to t4 on the axi_clk crossing paths, where the port's
driver, loaded with the slices' 71 um trunk wire, slowed the ``clk`` tree by about 25 ps.
The buffer at the port in t5 took that load off. In t6 the taps were reached at 150 ps,
but the builder balanced no gated branch against the rest of its tap's tree. The latest
registers, a fabric port's input station at the north edge, sat 170 um from their gate in
the strip behind three more levels (513 ps), and global routing then failed setup by 335 ps
on the slices' inputs. The builder's repair (t7) changed nothing. In t8 the builder built
its tree again below the middle buffer, 34 ps later than its own. The north stations are
why the builder's own tree is six levels deep: it is balanced to them. t5 was taken.

The media read data registers are clocked ahead of the mean through their gate (doc/plan.rst,
Clock trees). In t5, channels 0 and 1 found no tree branch within 80 um that led the mean
by 20 ps. t9 gave them planned branches from a buffer at the port. The first form hung the
chains on the port's own net, which put its 110 um first wire on the port's driver and moved
the whole tree 60 ps later. With the buffer at the port the mean moved 4 ps.

Routed tops
-----------

Both were routed through the flow's ECO stage. Leads are the mean of a channel's read data
registers against the mean of all ``clk`` registers, late arrivals on the routed wires.

==========================  ====================  ====================
Figure                      base (085a9a6 = t9)   t10 (914eb6b)
==========================  ====================  ====================
H-tree buffer spacing       110 um                120 um
planned branches' allowance  none                 20 ps
slice pins, SS              186.0 to 188.1 ps     177.5 to 179.0 ps
registers, SS mean          372.6 ps              373.4 ps
registers, FF mean          240.5 ps              not read
leads SS, ch 0 to 3         12.8 8.0 28.6 24.7    not read
leads FF, ch 0 to 3         15.3 19.3 17.1 15.1   not read
read data hold cells        1,107 891 1,439 924   1,347 617 1,559 1,143
read data hold cells, sum   4,361                 4,666
all hold cells              8,361                 9,360
top cells                   75,564                not read
setup, flow's final         +17.9 ps              +9.3 ps
hold, flow's final          +10.4 ps              +10.5 ps
==========================  ====================  ====================

The routed H-tree came out 30 ps later than its estimate at the tree stage, and the planned
chains along the south rows lost about 20 ps of lead (channel 0 from 36 ps to 13 ps, channel
1 from 25 to 8), where the tree branches kept theirs. Most of the read data's hold cells
came from the repair after global routing (409, 1, 921 and 403 for channels 0 to 3 in base),
which no run traced further. The 20 ps allowance raised
channel 1's lead and cut its cells, but channel 0's rose, and the sum moved within the
spread that the repair after global routing gives from run to run. Both changes were kept,
as each follows from the routed figures.

Release layout
--------------

After the routed trials, the review of the trees (CK-1 to CK-8 in doc/design_review.rst)
found that the 20 ps allowance put channel 1 of t10 outside the port window at SS, and
that the trunk's delay loop judged the slices on an estimate 26 to 35 ps early. Both were
taken out (fad67ee), and the trees were capped at BUFx12f (4821b18), which reached the
same insertion delay at the slice's tree stage (222.5 ps against 223.5). With the spare
cells in place, release 1.4's layout (recording run of release-1.4-2026-12-24) gave:

==========================  ====================
Figure                      release layout
==========================  ====================
slice, SS and FF (views)    197.2 ps, 126.8 ps
slice pins, SS              177.4 to 188.2 ps
registers, SS and FF        381.0 ps, 243.8 ps
media branches              tree, 2 to 4 levels up
read data hold cells        573 603 1,267 1,247
read data hold cells, sum   3,690
all hold cells              9,018
top cells                   77,149
setup, sign-off             +27.1 ps
hold, sign-off              +8.2 ps
port skew, sign-off         40.7 ps
==========================  ====================

The H-tree's non-default rule shows as taper in the routed DEF, so its wires kept the
default width: the router keeps wires of a wide rule at the least width, since the vias
under them would have to be as wide as the metal.
