top-2026-12-24-hold: media read data registers ahead of the clock mean
========================================================================

Every media read data bit is captured at its pin against a budget that counts from the
reference register's early arrival, while its hold counts from the capturing register's late
one. On release 1.1 the tree put the read data registers up to 11 ps behind the mean, and the
routed top carried 6,659 hold cells on these 2,048 bits. This record moves the read data
registers ahead of the mean within sign-off's port skew window and counts what it saves. All
runs use the 135 um strip and the release's flow, taken to global route with
``make grt-top THREADS=4`` in variants of their own. The hold cells come from
``make hold-cells-top``, which names a cell by the stage whose database first holds it and by
the port or pin that its net reaches through buffers. The arrivals come from
``make port-arrivals-top`` and are midway between early and late, against the mean of all
``clk`` registers at each corner.

Before
------

Main's build of release 1.1 (old RTL) to its ECO stage:

::

    Hold cells of 6_1_fill.odb, by the stage that inserted them
    hold cells              tree     grt   route     eco   total      HB
    media read data         4460    1740       0     459    6659    4934
    scan and reset          4724    2516       0    1076    8316    5850
    internal                 165     374       0     148     687     337
    all                     9424    4681       0    1685   15790   11198

The tree stage repairs hold with the kit's HB delay cells, which its hook frees. The global
route stage sets the dont-use list again just before its repair, so its 4,681 cells are all
buffers. The largest group is the scan shift paths between flops, not the media ports.

Cause
-----

Without a repair, a read data bit needs 0.10 T - 1.05 A + t\ :sub:`hold` + 8 ps - d of
delay, where T is the mean arrival, A the capture register's lead on it and d the path from the
port through the pin buffer. The timer credits no common clock path between the reference
register and the capture register, so the derates act on both whole trees. From the release's
path of ``med2_rd_data[100]`` at the tree stage:

::

    SS: reference 411.7 ps early, capture 483.5 ps late, hold time -13.3 (rise) / 7.4 (fall) ps
    FF: reference 236.5 ps early, capture 278.5 ps late, hold time 7.0 ps, pin buffer 17.8 ps

That is about 29 ps a bit at SS and 26 ps at FF with the registers at the mean. FF binds,
since its lead comes out smaller than at SS wherever part of the lead is wire.

Fix
---

The copy channels' read gates now take their enable from registers alone, so a gate clocked
early costs no setup at its enable. ``flow/atu_top/cts_post.tcl`` finds the registers that a
media input reaches through buffers alone and that drive no media output (the 2,048 read data
registers), groups them by their clock gate, and hangs each gate on a tree buffer of its own,
tried one branch after another up the tree, until its earliest register leads the mean by
38 ps at SS (``PORT_CLOCK_SPAN``). BUFx2 trim buffers at the gate bring it back inside that.
The buffer may sit at most 80 um from the gate, and a group that gains nothing stays where the
tree put it.

Three other placements were tried and dropped:

- Gates hung on a higher branch directly (the first trial, on the old RTL). The gate loaded
  that branch, which made every register below it later and the mean 2.6 ps later, and hung
  on a long wire whose delay does not scale with the corner: the read data registers led by
  21 ps at SS and 9 ps at FF at global route, and the internal group grew by 1,087 cells,
  mostly at the write data pin registers and the staging buffer's write registers.
- A buffered branch of its own from the clock port. The lead scaled with the corner at the
  tree stage, but the long branches came out 13 to 25 ps later at global route, so the
  registers ended at the mean.
- Launch registers (pin station entries) delayed until the mean was back. They drifted to
  62.5 ps past the mean at global route, past the 44.4 ps window, and the internal group took
  685 more hold cells. The mean moves 1 to 3 ps earlier without them, which the budgets
  follow.

Results
-------

Both columns of each pair start from the same placement. The old RTL pair uses the placement
of main's release build, the new RTL pair the pin stations of ``media-stations`` (merged at
8365a24) on a placement of their own.

==========================  ===========  ===========  =============  ===========
At global route             Old RTL,     First        New RTL,       New RTL,
                            release      trial        release hooks  this change
==========================  ===========  ===========  =============  ===========
media read data, tree + GR  4460 + 1740  2280 + 2293  4195 + 1134    3154 + 676
media other inputs          22           35           18             26
AXI                         104          92           99             97
scan and reset              7240         7408         11139          11294
internal                    539          1626         606            994
all hold cells              14105        13734        17191          16241
HB cells among them         9414         7486         10127          9088
setup at SS (ps)            -163.1       +9.7         +24.5          +20.9
hold at FF (ps)             +1.8         +6.2         +2.5           +9.4
overflow (tracks)           685          787          1408           1815
==========================  ===========  ===========  =============  ===========

Main's setup miss at global route (``read_data[435]`` of channel 0 to the east staging
macro) is repaired at the route and ECO stages of that flow. No group takes hold cells at the
fabric, slice or media output pins.

Port register arrivals at global route, ps from the mean (min / mean / max):

=================  ====================  =====================  =====================  =====================
Group, corner      Old RTL, release      First trial            New RTL, release       New RTL, this
=================  ====================  =====================  =====================  =====================
read data, SS      +2.0 / +10.4 / +19.6  -30.9 / -21.2 / -11.0  +1.8 / +7.8 / +20.6    -36.7 / -8.4 / +19.1
read data, FF      +4.0 / +11.0 / +22.1  -17.9 / -8.8 / +4.1    +0.8 / +7.7 / +18.5    -26.9 / -3.9 / +20.0
media outputs, SS  -5.2 / +10.8 / +31.6  +4.4 / +26.1 / +37.2   -25.5 / +11.1 / +36.4  -24.2 / +13.9 / +44.4
media outputs, FF  -1.5 / +11.9 / +38.1  +8.1 / +23.2 / +33.5   -11.3 / +10.8 / +33.0  -8.7 / +12.7 / +39.8
mean, SS / FF      465.6 / 269.6         466.6 / 270.6          458.7 / 271.8          457.8 / 271.5
=================  ====================  =====================  =====================  =====================

By channel, on the new RTL at global route (mean offset from the mean):

=======  =============  ========================================================
Channel  SS / FF (ps)   Gate
=======  =============  ========================================================
0        -1.5 / +0.1    on a buffer one branch up, 3 ps gained at the tree stage
1        -35.4 / -25.2  on a buffer two branches up
2        -13.1 / -7.9   on a buffer two branches up, one trim buffer
3        +16.2 / +17.4  no branch within 80 um, left on the tree
=======  =============  ========================================================

The FF lead comes out at 0.6 to 0.7 of the SS lead. Channel 0 found one branch within 80 um,
which gained 3 ps, and channel 3 none that gained, so both keep most of their hold cells.
Channel 3 came out 12 ps later at global route than in the release hooks' run of the same
placement.

Not checked
-----------

- Routing, the ECO stage and sign-off were not run on this change, so the port skew check was
  not made on extracted wires. At global route channel 0's write station
  (``first_data[496]``) sits 44.4 ps after the mean at SS, at the window's edge. Whether
  channel 0's move caused it was not checked. A move that gains less than a trim buffer's
  step should be dropped before a routed run.
- The scan shift group (11,000 cells on the new RTL) is larger than the media read data and
  is not addressed here.
- Two runs of nearly equal inputs differed by several hundred hold cells in the scan group
  and by 400 tracks of overflow, so differences below that are not significant.
- Overflow was read from the router's last report only, without a congestion map.
- A shorter insertion delay was not tried. The mean sits at 446 ps because the register tree
  trails the slices, whose pins the H-tree clocks at 190 ps (five BUFx12f stages over about
  300 um) and whose own tree adds 258 ps. A faster H-tree alone would bring the mean to about
  390 ps (the register tree's root delay chain then shrinks), and a shorter slice tree too to
  about 350 ps, where the register tree's own depth takes over. At 350 ps the need at A = 0
  falls by about 10 ps a bit at SS and 5 ps at FF. The slice tree needs a new slice layout.

Delay cells at global route
---------------------------

The global route stage repairs hold with buffers, because it applies the list of cells not
to use right before its repair and the kit's delay cells fall under that list's pattern for
weak cells. We gave the stage a list that named the kit's other weak cells one by one and
left the delay cells free, and ran the same flow again from the floorplan (variant nhb
against nfin4, the same tree stage). The stage then used delay cells throughout but took
more of them, and the count rose:

==================================  ==========  ==========
Global route stage                  nfin4       nhb
==================================  ==========  ==========
hold cells inserted                 7,100       8,496
of them delay cells                 0           8,474
setup SS / hold FF at GR (ps)       +20.9/+9.4  +26.1/+8.9
overflow (tracks)                   1,935       2,274
==================================  ==========  ==========

A delay cell (0.058 to 0.102 um\ :sup:`2`) is no smaller than the BUFx2 (0.073 um\ :sup:`2`)
that the stage takes, so the change saved neither cells nor area and was not adopted.
