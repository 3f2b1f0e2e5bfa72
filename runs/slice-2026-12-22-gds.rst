Slice, placement to GDS
=======================

Run of the slice flow from synthesis to GDS and views at commit 96c9829's RTL (64 cache
entries, ``tbl_accept``), with the flow of commit 71a1c51: two-corner repair, the clock
tree on M5 with the SRAM clock pins fed from their own buffers, the constraints read again
after the tree.

==========  ===========  ========  ===========  =======  ==============================
Stage       Worst setup  TNS       Worst hold   Cells    Area with macros (um2)
==========  ===========  ========  ===========  =======  ==============================
place       +10.1 ps     0         -0.7 ps      15,475   9,080
cts         +8.9 ps      0         +11.7 ps     19,818   9,481
grt         +19.2 ps     0         +14.9 ps     21,550   9,635
final       +32.2 ps     0         +11.9 ps     21,550   9,635
sign-off    +37.6 ps SS  0         +11.6 ps FF  21,550   3,597 cells + 5,969 macros
==========  ===========  ========  ===========  =======  ==============================

Global routing had no overflow (22% usage). The router and the sign-off DRC left no marker
that a stock block does not also have, and LVS passed. Start utilisation is 53.2% in an
outline of 106.92 x 149.04 um (1.394:1), final 60.5%.

Three faults were found and fixed on the way:

* The two bank rows abutted, and four M4 spacing markers sat at the lowest pins of the
  north banks. The macro script now leaves 0.48 um between the rows.
* The SRAM clock pins sat on leaf nets 50 to 130 um away, so the SRAMs were clocked about
  100 ps late. They are now taken off before the tree and fed from a buffer at the tree
  depth whose arrival comes closest to their registers' less 40 ps.
* With the core equal to the die, the grid builder also made pins of the M1 and M2 rail
  ends. A hook keeps only the M6 supply pins.

Hold repair added 5,438 buffers, most of them on scan links, because 8 ps of uncertainty
and the 15 ps hold margin exceed a flop's fast clock-to-output. The clock tree has 268 ps
insertion at SS, 39 ps skew, 21 ps skew at the port registers and 32 ps clock slew at
typical.
