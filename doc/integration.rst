Manduria-ATU integration notes
==============================

Manduria-ATU is delivered as one hard block, ``atu_top``, which contains four copies of the
hardened slice ``atu_slice``. The chip sees only the top's ports, listed in the interface's
section "Ports of ``atu_top``". This note gives what the chip needs around the block: the
views, the clocks, resets and scan at the boundary, the port budgets, the pins and supplies,
what the neighbouring controllers must do, and the plan of the block's buses.

Hand-off views
--------------

``make handoff`` builds the views of each level from a clean checkout and collects them in
``build/handoff/<level>``. It covers ``atu_slice`` so far (``make handoff-slice``, after
``make views-slice``), and the top's targets come with the top's flow.

=================  ============================  ==================================
View               Levels                        Corners or modes
=================  ============================  ==================================
GDS                ``atu_top`` (slices merged),  one
                   ``atu_slice``
LEF abstract       ``atu_top``, ``atu_slice``    one
Liberty            ``atu_top``, ``atu_slice``    slow (SS, 0.63 V, 100 C), fast
                                                 (FF, 0.77 V, 25 C) and typical (TT)
netlist            ``atu_top``, ``atu_slice``    with scan stitched
SPEF               ``atu_top``, ``atu_slice``    one extraction, given for each
                                                 corner
SDC                ``atu_top``, ``atu_slice``    ``func`` and ``scan``
=================  ============================  ==================================

Each Liberty view is written in a session with one corner loaded, from the functional
constraints without their input drivers, so that the clock-to-output of each corner is its
own. The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
With the views come the slice's port budgets (below), the flat timing and idle power
results, the scan chain lengths and inversions, and the bus plan at the end of this note.
Power and IR-drop figures rest on abstract SRAM models and are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (0.8889 ns). ``axi_clk`` must be ``clk`` divided by two outside
the block, with its rising edges aligned to those of ``clk`` at the pins. The block's
constraints declare ``axi_clk`` as a clock generated from ``clk`` on its own port, and the
AXI4-Lite port is timed against ``axi_clk`` at the boundary. There are no asynchronous clocks,
and the block has no synchronizers, because every crossing between the two clocks is timed.
The chip must therefore keep the two clock pins related and skew-balanced, as any
synchronous pair.

Both resets are synchronous and active low. ``rst_n`` must be synchronous to ``clk`` and
``axi_rst_n`` to ``axi_clk`` at the pins, so the chip's reset controller drives each one
from a register on its own clock. Each must be held for at least 16 cycles of its clock. Asserting both
together is the power-on reset and clears the migration state. A chip that resets the two
domains together in normal operation therefore loses a migration in progress, and must
reset ``clk`` alone to keep it. A reset of ``clk`` alone loses every request and command in
flight inside the block, so the fabric controllers must treat requests outstanding at that
reset as lost. Each reset is registered on its way in, so it takes hold by the third edge of
its clock at which it is low, and a port may stay closed for up to three edges after it
rises. The interface's section "Resets" gives the exact edges.

Scan
----

Scan uses ``scan_en`` and nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Shift runs at
100 MHz with both clock pins driven in phase. Chains 0 to 7 hold ``clk`` flops, two through
each slice, and chain 8 holds the ``axi_clk`` flops. No chain mixes clock domains. The scan
flops invert, and the chain lengths and inversions come with the netlist. The clock
gates pass the clock while ``scan_en`` is 1.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, with 0 ps for hold
on every port.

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
Every port meets a register near its pin, so the chip's wire to the pin is the only other
delay in each budget. ``scan_en`` is static in the functional mode. In scan shift the ports
keep these times, and ``scan_in`` and ``scan_out`` get 3 ns of the 10 ns period.

The slice is timed in isolation with one set of budgets that holds in all four placements.
Its north ports (``ft_req_in_*``, ``ft_rsp_out_*``) carry the fabric's 350 ps and 30 ps for
the top's pin buffer, 380 ps in all. Its south ports allow 400 ps outside, 45% of the period,
for the strip register up to 360 um away and the buffered wire to it. The derivation is in
the specification's section "Sizes and margins". Flat timing with extracted parasitics
across both levels confirms the budgets.

Pins
----

=======================================  ===========  ================================================
Pins                                     Edge         Placement
=======================================  ===========  ================================================
``fab<p>_req_*``, ``fab<p>_rsp_*``       north        directly above slice p, ports 0 to 3 west to east
``med<c>_cmd_*``, ``_wr_*``, ``_rd_*``   south        below slice c on M5 and M7, two tracks' spacing
``s_axil_*``                             south        centre
``clk``, ``axi_clk``, ``rst_n``,         south        centre
``axi_rst_n``
``scan_en``, ``scan_in``, ``scan_out``   south        centre
=======================================  ===========  ================================================

The fabric controllers should sit north of the block in port order, and the media channel
controllers south of it in channel order, so that the chip's wires to the pins stay short.

Power
-----

The block routes signals up to M7. Its power grid is M8 and M9 over the whole block, with M7
landing pads. The slices' supply pins are on M6 and are joined from above inside the block,
so the chip connects only to the top's M8 and M9 straps. Static IR drop is at most 3% per
rail inside the block, 1.0% in a slice and 2.0% at the top, counted from the block's own
M9 straps. The chip's own drop to those straps comes on top. SRAM power at full rate is
2.0 mW per 256x64 (32 macros), 1.2 mW per 256x32 (4) and 3.0 mW per 64x256 (2), 74.8 mW in
all, as estimates.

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

After power-on, software must write every directory word of every slice and every block
table word it uses with ``WORD_WRITE`` before it sends traffic, because the SRAMs hold
random words. Directory ranges of one slice must not overlap, and ``MIG_ENTRY`` must be the
migrating block's own entry.

Bus plan
--------

The request and response buses of the fabric ports cross the slice row as feedthroughs over
the slices, on M5 above the banks. Every other bus runs east-west in the south strip on M2,
M4 and M6 and climbs to its slice's south edge. The 4 um channels between slices carry no
signals. Widths count data, valid and ready wires, with one ready per destination where the
ready comes from a queue at each destination. Cycles are per hop, register to register.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 26 8 18

   * - Bus
     - Width
     - Layers
     - Stations
     - Cycles
     - Route
   * - fabric request, pins to slice p
     - 104 + 2, four of them
     - M5
     - F in slice p
     - 1
     - feedthrough over slice p
   * - fabric response, slice p to pins
     - 32 + 2, four of them
     - M5
     - response station in slice p
     - 1
     - feedthrough over slice p
   * - request crossbar in, slice p to the queues below every slice
     - 104 + 1 + 4, four of them
     - M2, M4, M6, M5 at the slice
     - X queues below slice s
     - 1
     - south strip
   * - request crossbar out, queues to slice s
     - 106 + 2, four of them
     - M4, M5
     - S0 in slice s
     - 1
     - south strip, below slice s
   * - faults, slice s to the queues below every slice
     - 34 + 1 + 4, four of them
     - M2, M4, M6, M5 at the slice
     - R queues below slice p
     - 1
     - south strip
   * - response crossbar out, queues to slice p
     - 32 + 2, four of them
     - M4, M5
     - response station in slice p
     - 1
     - south strip, below slice p
   * - egress commands, slice s to the queues at every media port
     - 96 + 1 + 4, and 8 acceptance pulses back, four of them
     - M2, M4, M6, M5 at the slice
     - EQ queues, then E at the pins
     - 1 + 1
     - south strip
   * - engine commands to the queues at every media port
     - 96 + 1 + 4, and 8 back
     - M2, M4, M6
     - EQ queues, then E at the pins
     - 1 + 1
     - south strip
   * - copy read data, media port c to the staging buffer
     - 512 + 2 per channel
     - M5, M7 pins, M4, M6
     - pin register, one station, staging macros
     - 1 + 1
     - south strip, to both ends
   * - copy write data, staging buffer to media port c
     - 512 + 2 per channel
     - M4, M6, M5, M7 pins
     - one station, pin register
     - 1 + 1
     - south strip, from both ends
   * - broadcast, engine to every slice
     - 94
     - M2, M4, M6, M5 at the slice
     - one beside the engine, one below each slice, the slice's input register
     - 3
     - south strip
   * - fence status, slices to engine
     - 1 per slice
     - M2, M4, M5 at the slice
     - from the slice's output register, one below each slice, one beside the engine
     - 2
     - south strip
   * - table port, control block to the slices
     - 4 valids + 87 shared
     - M2, M4, M6, M5 at the slice
     - control block output register
     - 1
     - south strip
   * - table answers and error events, slices to control block
     - 35 + 2 per slice
     - M2, M4, M6, M5 at the slice
     - slice output registers
     - 1
     - south strip
