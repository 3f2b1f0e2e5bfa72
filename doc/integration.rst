Manduria-ATU integration notes
==============================

Manduria-ATU is delivered as one hard block, ``atu_top``, which contains four copies of the
hardened slice ``atu_slice`` in a row along its north edge and a strip of shared logic
along its south edge. The chip sees only the top's ports, listed in the interface's section
"Ports of ``atu_top``". This note gives what the chip needs around the block.

Figures here name the layout they come from. Every figure in this note is from the release
record release-1.5-2026-12-25 (release 1.5) unless it names another run. Its runs are single
``make signoff`` calls that build both levels from the RTL to GDS, sign off the slice and the
top, collect the hand-off set and run the project's own checks on sign-off's extraction.
Both levels give SIGNOFF PASS and every own check passes: flat timing 18 of 18 (setup
+31.8 ps at SS, hold +8.9 ps at FF), the slice budget check 48 of 48 (least setup margin
+15.9 ps, least hold margin +3.0 ps), idle power 10.0% and IR sum 1.86%. The top has 71,332
cells, setup +25.0 ps at SS, hold +11.6 ps at FF, port skew 33.8 ps and clock latency
370.7 ps. The slice has 20,335 cells, setup +24.5 ps at SS and hold +7.9 ps at FF.

``make signoff`` writes every figure that depends on the layout (size, pin positions,
insertion delays, bus lengths, check results) again for the layout at hand. The copies in
``build/handoff`` are the ones to use, and the tables below belong to the run named above.

Release 1.5
-----------

Release 1.5 changes the top's reset logic and nothing at the block's boundary. Two resets now
act as the joint reset only when a rising edge of ``axi_clk`` finds both low, and resets
that share no such edge each act alone (the interface's section "Resets"). In release 1.4 a
reset of ``clk`` alone that began at the ``axi_clk`` edge where ``axi_rst_n`` was first high
again, or one ``clk`` edge later, cleared the window, the migration or the entry protection
(CR-18). The slice is release 1.4's layout. The top is laid out again, and its ECO stage
delays the register trees on the routed wires until they trail the slices' flops.

=====================================  ====================================================
Item                                   Release 1.5 against release 1.4
=====================================  ====================================================
ports, pins and pin positions          unchanged at both levels
outline, LEF pins, supply pins         unchanged at both levels
port budgets                           unchanged, the top's and the slice's
``clk`` insertion, ``.latency`` views  top 384.5 ps at SS (was 342.5), slice 197.2 ps
                                       (unchanged)
slice                                  unchanged: RTL, layout, views and GDS
top internals                          joint reset decoded once, new layout
top timing views, GDS, abstract        new
=====================================  ====================================================

Release 1.4 was a new layout of both levels from the RTL, which then took in release 1.3's
table port, with shorter clock trees (the specification's section "Clock trees") and spare
cells at both levels. Nothing at the block's boundary moved there either.

Software sees the one-bank write rate of release 1.3. In release 1.2 a block table entry write to a
bank that the lookups read in every cycle took about 28 cycles, so such writes came slower
than the control block's spacing (144 writes per 1,000 cycles over the four slices in the
bench's one-bank run). Release 1.3 completes that write within 14 cycles. The bench's
one-bank run now takes 250 writes per 1,000 cycles, one per 16 cycles in each slice, while
the lookups run at 3,503 per 1,000 cycles (14/16 of full rate, as the interface's section
"Translation" gives). The other streams are as in release 1.2, with 4,000 translations per
1,000 cycles and 11-cycle latency in the workload run.

A chip moving up from release 1.1 also takes release 1.2's changes to the top. Its south
strip is 73 um high instead of 135 um, the media command ports and the copy write
data leave through two-entry pin stations, the media read data registers are clocked ahead
of the mean of the ``clk`` registers, and the scan chains are ordered along the clock tree.
Nothing at the ports changed in that release either.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout and collects what integration
receives in ``build/handoff/atu_top`` and ``build/handoff/atu_slice``. ``make handoff``
alone collects them from the levels as built.
The timing, power and scan results read what sign-off extracted and traced, and are the
project's own checks' figures.

===============================  ==============  ======================================================
File                             Level           Contents
===============================  ==============  ======================================================
``<level>.gds``                  both            layout, the top with the slices merged
``<level>.lef``                  both            abstract
``<level>_<corner>.lib``         both            timing view, slow (SS, 0.63 V, 100 C), fast (FF,
                                                 0.77 V, 25 C) and typical (TT), each written in a
                                                 session with its corner alone
``<level>.v``                    both            netlist with scan stitched
``<level>_<corner>.spef``        both            one extraction, given for each corner
``<level>_func.sdc``,            both            constraints of the two modes
``<level>_scan.sdc``
``<level>_<corner>.latency``     both            clock insertion delay from each clock pin
``pins.csv``, ``.rst``           both            pins by bus, with edge, layers and position
``budgets.csv``, ``.rst``        ``atu_slice``   every slice port with its budget and its slack in
                                                 each placement
``flat_timing.csv``, ``.rst``    ``atu_top``     flat setup and hold in both modes at SS, FF and TT,
and ``flat_timing/``                             with the timer's path reports
``idle_power.csv``, ``.rst``     ``atu_top``     standard-cell power of the idle and full-load windows
``scan_chains.csv``, ``.rst``    ``atu_top``     chain lengths and inversions of both levels
``bus_plan.csv``, ``.rst``       ``atu_top``     the bus plan at the end of this note, measured
===============================  ==============  ======================================================

Every Liberty view comes from the functional constraints without their input drivers, so
that each corner's clock-to-output is its own. The kit has one set of extraction rules, so
the three SPEF files are the same extraction.

Outline and layers
------------------

The top is 443.772 x 225.18 um (99,929 um2) and each slice 106.92 x 149.04 um. The slices
sit along the north edge with their lower edges 72.9 um above the block's, 4 um apart, and
the two staging macros sit at the west and east ends of the strip, 12.96 um above the
block's lower edge. The block routes its signals on M1 to M7 and carries its power grid on
M8 and M9 over the whole outline. The abstract gives the block's own wires as obstructions
instead of covering the outline, so a chip router could find gaps over the block. No chip
wire over the block has been analysed, so chip signals should route around it.

Pins
----

All signal pins are on the north and south edges. ``pins.rst`` lists every bus with its
layer and position. In the layout named above they lie as follows, with positions in um
from the block's west edge:

========================================  =====  =========  ==============================
Pins                                      Edge   Layers     Position
========================================  =====  =========  ==============================
``fab0_*``, ``fab1_*``, ``fab2_*``,       north  M5         5.4 to 20.7, 116.3 to 131.6,
``fab3_*``                                                  227.2 to 242.5, 338.2 to 353.4
``med0_*``                                south  M5, M7     34.3 to 108.8
``med1_*``                                south  M5, M7     113.0 to 203.5
``s_axil_*``, ``clk``, ``axi_clk``,       south  M5, M7     203.5 to 240.0
``rst_n``, ``axi_rst_n``, ``scan_*``
``med2_*``                                south  M5, M7     240.0 to 330.8
``med3_*``                                south  M5, M7     334.8 to 409.4
========================================  =====  =========  ==============================

Each fabric port's pins lie directly above its slice, ports 0 to 3 west to east, mostly
0.096 um apart (two M5 tracks). Each media port's pins lie below its slice on M5 and M7 at
two tracks' spacing. The fabric controllers should sit north of the block in port order and
the media channel controllers south of it in channel order, so that the chip's wires to the
pins stay short.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``. Their M9 straps are 1.6 um wide and run the
full height of the block, 41 of each, every 10.8 um, with ``VSS`` from x = 2.2 um and
``VDD`` from x = 7.6 um. The M8 straps end at the west and east edges, where they are pins
as well. The slices' supply pins are on M6 and are joined from above inside the block, so
the chip connects only to the top's M9 straps (or the M8 strap ends). The chip's grid above
must meet every M9 strap. Static IR drop is at most 3% per rail inside the block, 1.0% in a
slice and 2.0% at the top, counted from the block's own M9 straps, and measured 0.40% in the
slice and 1.47% at the top in their sign-off runs, 1.86% for the two together. The chip's
own drop to the straps comes on top. SRAM power at full rate is taken as 2.0 mW per 256x64
(32 macros), 1.2 mW per 256x32 (4) and 3.0 mW per 64x256 (2), 74.8 mW in all. These are
estimates, since the SRAM views are abstract, and so are both drops.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (0.8889 ns). ``axi_clk`` must be ``clk`` divided by two outside
the block, with its rising edges aligned to those of ``clk`` at the pins. The block's
constraints declare ``axi_clk`` as a clock generated from ``clk`` on its own port, and the
AXI4-Lite port is timed against ``axi_clk`` at the boundary. There are no asynchronous
clocks, and the block has no synchronizers, because every crossing between the two clocks is
timed. The chip must therefore keep the two clock pins related and skew-balanced, as any
synchronous pair. Both enter at the centre of the south edge on M7.

The chip's clock tree must balance its other sinks against the block's insertion delay,
from the pin to the top's own registers, which the ``.latency`` views give for each
corner. In the layout named above it is:

===========  ============  ========  ======  ======  =========
Clock        Corner        Mean, ps  Min     Max     Registers
===========  ============  ========  ======  ======  =========
``clk``      slow (SS)     384.5     346.9   403.6   17,938
``clk``      fast (FF)     242.6     218.2   258.9   17,938
``clk``      typical (TT)  292.0     263.2   307.3   17,938
``axi_clk``  slow (SS)     388.6     380.8   392.9   636
``axi_clk``  fast (FF)     229.2     224.3   233.1   636
``axi_clk``  typical (TT)  286.6     280.9   290.5   636
===========  ============  ========  ======  ======  =========

Like the Liberty views, the ``.latency`` views are timed without the input drivers, so the
chip's own clock driver comes on top of them. The flow's clock tree report, the flat run and
the budget check time the clock pins through the BUFx4 that the block's constraints put on
every input, and so give later figures. In the flow's report the top's own ``clk``
registers are at 399.3 ps mean (361.7 to 418.4 ps) and the ``axi_clk`` registers at
396.7 ps mean (389.0 to 401.0 ps) at SS. The top clocks the four slices through an H-tree
of its own from the ``clk`` port, and the report puts their clock pins at 174.5 to 190.1 ps
at SS, slices 2 and 3 the later. In the flat run the slices' flops see ``clk`` 146.5 to
161.6 ps later at SS than in the slice alone (197.2 ps). ``axi_clk`` is built to the ``clk``
arrival at the control block's registers, not to the ``clk`` mean, so in the ``.latency``
views its mean lies up to 14 ps from the ``clk`` mean. The chip drives both pins with aligned edges and leaves this
offset to the block.

Both resets are synchronous and active low. ``rst_n`` must be synchronous to ``clk`` and
``axi_rst_n`` to ``axi_clk`` at the pins, so the chip's reset controller drives each one
from a register on its own clock. Each must be held for at least 16 cycles of its clock,
with the clocks running. Asserting both together is the power-on reset and clears the
migration state. A chip that resets the two domains together in normal operation therefore
loses a migration in progress, and must reset ``clk`` alone to keep it. A reset of ``clk``
alone loses every request and command in flight inside the block, so the fabric controllers
must treat requests outstanding at that reset as lost. Each reset is registered on its way
in, so it takes hold by the third edge of its clock at which it is low, and a port may stay
closed for up to three edges after it rises. The interface's section "Resets" gives the
exact edges and when two resets count as together.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, with 0 ps for hold
on every port. At SS sign-off puts that mean at 370.7 ps, and every ``clk`` port register lies
within 33.8 ps of it (44.4 ps is allowed). Every port has a buffer set down at its pin and
meets a register near it, so the chip's wire to the pin is the only other delay in each
budget. The budgets are release 1.2's.

=================================  ==============  ==========================================
Ports                              Outside, max    Clock
=================================  ==============  ==========================================
``fab<p>_*``                       350 ps          ``clk``, adjacent fabric controller
``med<c>_*``                       440 ps          ``clk``, across the media channel logic
``s_axil_*``, ``axi_rst_n``        800 ps          ``axi_clk``
``rst_n``, ``scan_in[7:0]``,       350 ps          ``clk``, reset controller beside the
``scan_out[7:0]``                                  fabric ports
``scan_in[8]``, ``scan_out[8]``    800 ps          ``axi_clk``
=================================  ==============  ==========================================

The top's constraints drive every input with a BUFx4 and load every output with 2 fF.
``scan_en`` is static in the functional mode. In scan shift the ports keep these times, and
``scan_in`` and ``scan_out`` get 3 ns of the 10 ns period.

Flat timing of the top and its four slices, each level with its own extracted parasitics,
meets setup and hold in both modes at SS, FF and TT. The worst setup slack is +31.8 ps, in
the functional mode at SS, inside each slice's table port (``u_table.word[34]`` to
``word[14]``). The worst hold slack is +8.9 ps at FF in both modes, at ``med2_wr_data[501]``
from the second entry of copy channel 2's write station, whose budget flat timing counts
from the mean clock arrival over both levels. 290 of 157,074 drivers have no parasitics
(constants and unloaded nets), and 1,636 outputs are open, the spare cells' among them.

The slice is timed alone with one set of port budgets for all four placements, one outside
delay for each group of its ports, counted like the top's from the mean clock arrival at the
slice's own flops. The top clocks the four slice pins through one H-tree, so they sit within
11 ps of each other, and the budgets give each group what the routed top takes outside the
slice, from 400 ps (reset and scan enable) and 480 ps (requests and table
inputs) to 610 ps (the table port's outputs to the control block). The north inputs may
change up to 30 ps before the clock, and the south outputs must hold for 45 ps after it.
The top is laid out on a budget view of the slice, whose setup time at each input holds
that input to its budget, so the top's repair keeps its paths into the slices within them.
``budgets.rst`` lists every slice port with these budgets, the mean clock arrival
that they count from and the port's worst slack in each placement, and the budget check
compares the slice alone with each placement of the flat top.

On this layout the budget check passes all 48 of its items. The least setup margin is
+15.9 ps, at SS in both modes at ``u_slice2`` ``req_data[52]``. The least hold margin is
+3.0 ps at TT, at ``u_slice1`` ``ft_rsp_out_data[17]``, and +13.0 ps at FF.

Scan
----

Scan uses ``scan_en`` and nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Shift runs at
100 MHz with both clock pins driven in phase, and the clock gates pass the clock while
``scan_en`` is 1. Chains 0 to 7 hold ``clk`` flops, two through each slice, and chain 8 holds
the ``axi_clk`` flops, so no chain mixes clock domains. The scan flops invert. Traced from
the routed layouts named above:

=======  ======  ==========  ==============================
Chain    Flops   Inversions  Through
=======  ======  ==========  ==============================
0        4,923   5,045       ``u_slice0`` chain 0
1        4,923   4,979       ``u_slice0`` chain 1
2        4,923   5,057       ``u_slice1`` chain 0
3        4,924   5,012       ``u_slice1`` chain 1
4        4,923   5,081       ``u_slice2`` chain 0
5        4,923   5,000       ``u_slice2`` chain 1
6        4,923   5,035       ``u_slice3`` chain 0
7        4,924   4,968       ``u_slice3`` chain 1
8        636     638         top only
=======  ======  ==========  ==============================

Each slice chain holds 2,681 flops, with 2,785 inversions in chain 0 and 2,717 in chain 1 of
the slice alone. A chain with an odd number of inversions (chains 0, 1, 2, 4 and 6 here)
shifts out the complement of what was shifted in, and chains 3, 5, 7 and 8 shift out what
was shifted in. The spare flops (20 in each slice, 78 in the top) are on no chain.

Spare cells
-----------

Both levels hold spare cells for a metal-only ECO. Each group is one row of eleven cells at
a point of a regular grid, with every input on the group's own tie cell and every output
open. A group contains:

=====  ===================  ================================================================
Kind   Cell                 Names
=====  ===================  ================================================================
nand2  NAND2x1_ASAP7_75t_R  ``spare_<row>_<column>_nand2_0``, ``..._nand2_1``
nor2   NOR2x1_ASAP7_75t_R   ``spare_<row>_<column>_nor2_0``, ``..._nor2_1``
inv    INVx1_ASAP7_75t_R    ``spare_<row>_<column>_inv_0``, ``..._inv_1``
buf    BUFx2_ASAP7_75t_R    ``spare_<row>_<column>_buf_0``
aoi22  AOI22x1_ASAP7_75t_R  ``spare_<row>_<column>_aoi22_0``
xor2   XOR2x1_ASAP7_75t_R   ``spare_<row>_<column>_xor2_0``
flop   SDFHx1_ASAP7_75t_R   ``spare_<row>_<column>_flop_0`` (clock, D, SE and SI tied)
tie    TIELOx1_ASAP7_75t_R  ``spare_<row>_<column>_tielo``, net ``spare_<row>_<column>_low``
=====  ===================  ================================================================

==============  ===========  ======  =====  ======================================
Level           Grid         Groups  Cells  Where
==============  ===========  ======  =====  ======================================
``atu_slice``   4 x 5        20      220    logic below the banks, in each copy
``atu_top``     13 x 6       78      858    strip, between the staging macros
==============  ===========  ======  =====  ======================================

Row 0 is the southmost and column 0 the westmost. Each level's ``spares.txt``, among its
placement reports, gives every group's place. The four slices hold 880 spare cells between
them, ``u_slice<n>/spare_*`` in flat names. The pattern ``spare_*`` matches all spares of a
level and nothing else, as long as it is anchored at the start of the name (the skid buffers
have registers named ``spare_data``).

The spares are fixed in place and marked dont_touch. A metal-only ECO works on the final
database. It first clears dont_touch on the spares and tie nets that it uses, because the
database refuses to connect or disconnect a pin of a dont_touch cell. It then takes each
used input off the tie net and onto its new net, connects the output to the new load, and
routes only the changed nets again. Inputs that the new function does not use stay on the
tie. A spare flop joins the clock tree when its clock pin is moved from the tie to a leaf of
the tree, so check its hold at the fast corner. It is on no scan chain, and the chains stay
as traced in `Scan`_. The ECO's sign-off configuration lists ``spare_*`` under its
``[frozen]`` section's ``except``, with the reason that the spares were placed for this
change. The other cells, their places and the layers below the changed wires are then held
as before.

Software power-on sequence
--------------------------

The SRAMs hold random words after power-on, and every block table entry write reads its
word first, so software must initialise the tables before traffic:

1. Assert ``rst_n`` and ``axi_rst_n`` together for at least 16 cycles of each clock, with
   both clocks running, and release them.
2. Read ``ID`` (0x41545501) and wait until ``STATUS`` bit 0 reads 0.
3. Write ``WINDOW`` with address bits 51:40 of the mapped window.
4. Write every directory word of every slice (0x10000 to 0x10FFC), with 0 for the unused
   ones. The directory ranges of one slice must not overlap.
5. Write every block table word that a directory range reaches, two entries at a time:
   ``WORD_EVEN``, ``WORD_ODD`` and then ``WORD_WRITE`` with the slice and word.
6. Start traffic at the fabric ports.

The control block spaces the writes to one slice by at least 16 ``clk`` cycles itself, and
the AXI slave answers each write only when it has been made, so software needs no delays of
its own. Since release 1.3 an entry write is made within that spacing even on a bank that
the lookups read in every cycle, so software can count on one table write per 16 cycles in
each slice under any traffic. For a migration, ``MIG_ENTRY`` must be the migrating block's
own entry.

Neighbouring controllers
------------------------

The block returns only faults to the fabric. A translated request's completion comes from
the media side. A media channel controller must:

* execute the commands that it accepts on one channel in the order of acceptance, for each
  line, so that a request steered to the new block of a migration follows the copy's write,
* pair each copy write command, in order, with one beat on ``med<c>_wr``, which may be
  accepted before, with or after its command,
* answer each copy read command with one beat on ``med<c>_rd``, in the order of the copy
  reads on that channel,
* keep its state through a reset of ``clk`` alone, since the block resumes a copy without
  resending what the controller already accepted.

Bus plan
--------

The request and response buses of the fabric ports cross the slice row as feedthroughs over
the slices, on M5 above the banks between the slice's M5 supply straps, which are 2.7 um
apart. Every other bus runs east-west in the south strip and climbs to its slice's south
edge. Each row below is one hop, from a register or a pin to the next, and every hop takes
one cycle. The fabric buses are split at the slice's north and south edges, and the slice's
rows hold its own part of the hop into its station and of the hop out of it. Width counts
the pins that a hop is traced from, with one ready per destination where the ready comes
from a queue at each destination. Layers and lengths are measured on the routed databases by
the hand-off step of ``make signoff`` (``scripts/bus_plan.tcl`` in the router's session),
from the register or pin at one end of each bit through its repeaters to the next register,
logic or pin, and the slice's rows on the slice's own database. The table is the hand-off
set's ``bus_plan.rst``. Layers carrying at least
5% of a hop's wire are named. Stations and cycles are the specification's.

The specification keeps the 4 um channels between the slices free of signals. The top's
router has obstructions on M2 to M7 over them, and the table's column of wire in the
channels (``channel_um`` in ``bus_plan.csv``) is zero for every hop (release 1.0 had about
700 um there). Figures are from the layout named at the top of this note.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 9 9 18 8 16

   * - Bus
     - Width
     - Layers
     - Mean bit, um
     - Longest bit, um
     - Stations
     - Cycles
     - Route
   * - fabric request, pins to slice p
     - 106, 4 of them
     - M3 61%, M5 32%
     - 3
     - 5
     - F in slice p
     - 1
     - north edge, pins above slice p
   * - fabric request through slice p
     - 106 in + 109 out
     - M5 76%, M3 17%
     - 79
     - 169
     - F in slice p
     - 1
     - feedthrough over slice p
   * - request crossbar in, slice p to the queues below every slice
     - 109, 4 of them
     - M4 37%, M2 20%, M6 15%, M5 14%, M3 9%
     - 214
     - 495
     - X queues below slice s
     - 1
     - south strip
   * - request crossbar out, queues to slice s
     - 108, 4 of them
     - M6 59%, M7 20%, M4 14%, M5 5%
     - 196
     - 485
     - S0 in slice s
     - 1
     - south strip, below slice s
   * - faults, slice s to the queues below every slice
     - 39, 4 of them
     - M4 32%, M2 22%, M7 13%, M3 12%, M5 11%, M6 10%
     - 224
     - 555
     - R queues below slice p
     - 1
     - south strip
   * - response crossbar out, queues to slice p
     - 34, 4 of them
     - M6 46%, M4 25%, M7 15%, M5 6%, M2 6%
     - 108
     - 399
     - response station in slice p
     - 1
     - south strip, below slice p
   * - fabric response through slice p
     - 34 in + 34 out
     - M5 53%, M3 38%
     - 82
     - 194
     - response station in slice p
     - 1
     - feedthrough over slice p
   * - fabric response, slice p to pins
     - 34, 4 of them
     - M5 69%, M3 24%
     - 3
     - 4
     - response station in slice p
     - 1
     - north edge, pins above slice p
   * - egress commands, slice s to the queues at every media port
     - 109, 4 of them
     - M4 37%, M2 18%, M5 16%, M6 14%, M3 9%
     - 216
     - 518
     - EQ queues at media port c
     - 1 (EQ, then E)
     - south strip
   * - engine commands to the queues at every media port
     - 35
     - M4 40%, M2 30%, M3 14%, M5 8%, M6 7%
     - 146
     - 226
     - EQ queues at media port c
     - 1
     - south strip
   * - media commands, E to the pins of port c
     - 98, 4 of them
     - M5 50%, M3 24%, M7 10%, M4 8%
     - 28
     - 261
     - E at the pins
     - 1
     - south edge, below slice c
   * - copy read data, pins of port c to its pin register
     - 514, 4 of them
     - M3 64%, M2 19%, M4 7%, M5 6%
     - 7
     - 195
     - pin register
     - 1
     - south edge, below slice c
   * - copy read data, pin register to the staging station
     - 512, 4 of them
     - M4 31%, M6 28%, M5 14%, M2 12%, M3 10%, M7 6%
     - 104
     - 497
     - one station, then the staging macros
     - 1
     - south strip, to both ends
   * - copy write data, staging read station to the pin registers
     - 512
     - M4 33%, M6 28%, M2 16%, M5 9%, M3 7%, M7 7%
     - 406
     - 617
     - pin register of every port
     - 1
     - south strip, from both ends
   * - copy write data, pin register to the pins of port c
     - 514, 4 of them
     - M3 45%, M5 43%
     - 16
     - 140
     - pin register at the pins
     - 1
     - south edge, below slice c
   * - broadcast, engine station to the stations below every slice
     - 94
     - M4 33%, M2 30%, M3 14%, M6 8%, M5 7%, M7 7%
     - 467
     - 754
     - one beside the engine, one below each slice
     - 1 (3 to S0 of every slice)
     - south strip
   * - broadcast, station to slice s
     - 94, 4 of them
     - M7 77%, M3 10%, M2 6%
     - 35
     - 259
     - input register of slice s
     - 1 (3 to S0 of every slice)
     - south strip, below slice s
   * - fence status, slice s to the engine
     - 1, 4 of them
     - M4 50%, M5 49%
     - 16
     - 42
     - one below slice s, one beside the engine
     - 1 (3 in all)
     - south strip
   * - table port, control block to the slices
     - 88, 4 of them (91 wires)
     - M4 34%, M2 20%, M6 17%, M5 14%, M3 9%, M7 6%
     - 454
     - 619
     - output register of the control block
     - 1
     - south strip
   * - table answers and error events, slices to the control block
     - 37, 4 of them
     - M4 34%, M2 29%, M6 12%, M3 11%, M5 9%
     - 145
     - 420
     - output registers of each slice
     - 1
     - south strip
   * - AXI4-Lite, pins to the slave
     - 124
     - M5 30%, M3 30%, M4 19%, M2 9%, M7 8%
     - 39
     - 113
     - AXI slave registers
     - 1 of axi_clk
     - south edge, centre

What was not run, and estimates
-------------------------------

* Both levels are signed off and every own check passes, some with little in hand. The
  slice's hold slack at FF is +7.9 ps, at its fabric inputs, and the budget check's least
  hold margin is +3.0 ps (``u_slice1`` ``ft_rsp_out_data[17]``, at TT).
* The slices' clock pins differ by up to 15.6 ps at SS (slices 2 and 3 later), where one set
  of budgets serves all four placements. The H-tree's wires kept the default width,
  although the flow gives them a rule of twice the width and spacing.
* The spare cells have not been used in any ECO. The integration step above for them is
  the flow's plan, and its dont_touch step was checked on the database only.
* The sign-off deck runs on a sample of windows, 207 of the top's 1,035 and 36 of the
  slice's 165.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins at
  both levels and extracts no device.
* The SRAM views are abstract and typical only. Their timing at SS and FF is the typical
  view with a 10% derate, and every power and IR-drop figure that includes them is an
  estimate: the SRAM power above, the macro power in ``idle_power.rst`` and both levels'
  drops. The standard-cell share of idle power (10.0%, 4.093 of 41.068 mW at TT) does not
  include them.
* The kit has one set of extraction rules, so the SPEF is the same at every corner.
* The chip's own supply drop to the block's M9 straps, chip wires over the block and the
  chip-level clock tree have not been analysed.
