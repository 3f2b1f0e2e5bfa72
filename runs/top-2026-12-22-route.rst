Top, first route to GDS
=======================

The top went from its clock tree to GDS in six runs of the flow, each started again from
the floorplan on the committed scripts, with the slice's own views. The last one (flow
of commit b400638) routed with no violation and reached GDS, and its whole sign-off run
is recorded in ``top-2026-12-22-signoff``. Figures are from the stage reports under
``build/atu_top/base/`` and the router's logs.

==========================  ============  ============  ============  ===========================
Run                         Setup, grt    Hold, final   Setup, final  Detailed route
==========================  ============  ============  ============  ===========================
slices as tree sinks        not reached   -50.4 (cts)   not reached   global route overflowed
slice branch, noise cures   not reached   +7.9 (cts)    not reached   global route overflowed
slice branch                -289.9        not reached   not reached   185 markers, slice edges
edge keep-out at top        -328.9        not reached   not reached   770 markers, south centre
macros raised, density .45  -77.4         not reached   not reached   204 markers, slice edges
abstract with pin windows   -203.3        +4.6          -13.3         0
==========================  ============  ============  ============  ===========================

Clock tree
----------

The slices' clock pins are now held back from the tree builder, as the staging macros'
are. Each slice's views give its mean register insertion delay (270 ps at the slow corner,
152 at the fast one), and each slice pin gets a chain of BUFx12f from the port, at most
80 um apart. The register tree is then delayed at its root until it trails the slices by
their insertion delay, and the axi_clk tree is delayed to the clk arrival at the control
bridge. Before this, the slice pins were clocked with the strip registers, and hold repair
at every slice input ran out of buffers.

``flow/tree_report.tcl`` on the routed top, each corner in a session of its own
(``make tree-report-top``)::

    clock    corner sinks        count      min     mean      max     skew
    clk      slow   registers    15867    407.7    442.4    458.3     50.6
    clk      slow   u_slice0/clk                   191.6
    clk      slow   u_slice1/clk                   144.7
    clk      slow   staging east                   300.5
    axi_clk  slow   registers      635    439.0    447.0    450.9     12.0
    clk      fast   registers    15867    229.0    245.5    257.9     28.9
    clk      fast   u_slice1/clk                    84.7
    axi_clk  fast   registers      635    251.8    255.8    261.7      9.9

With the slices' own 270 ps (slow) and 152 ps (fast), their registers land within 25 ps of
the strip's. The staging macros' clocks arrive about 140 ps (slow) ahead of the registers
beside them, where the flow aimed at 40 ps on placement estimates; hold into them is met,
and the early clock costs their write paths setup margin. The next tree should judge their
depth on routed wires.

Global and detailed routing
---------------------------

* The router's own repair also buffers nets over and into the slices against crosstalk,
  which no limit asks for. After the global route it added 22,722 buffers and the route
  overflowed (GRT-0232). The top now runs without these cures (``tools/top_settings.tcl``).
* The slice's abstract had its own wires within 0.05 um of its pin edges, and its M5
  obstructions covered all 766 pins. The router then reached pins by vias from M6 onto
  their ends, and 185 shorts and spacing faults stayed at the slice edges. Keep-out
  obstructions drawn in the top made it worse (their own shorts), so the abstract now
  carries the keep-out: within 0.3 um of its south and north edges M2 to M4 and M6 are
  blocked, and M5 is drawn as least-width wires on every track but the pins' own. Wide
  M5 obstructions beside a pin left 43 pins without any access (DRT-0073).
* With the staging macros in the south corners, the 512-bit copy buses and their
  repeaters ran along the south edge through the media pin registers, and the centre of
  the south edge failed detailed routing (770 markers around x = 200 um). The macros now
  sit halfway up the strip at 43.2 um, and the placement density is 0.45 where the cells
  fill about a quarter of the core. Setup at the global route went from -329 to -77 ps.

The final run's detailed route ended with no violation; global routing still reports about
1,600 gcell edges one or two tracks over its adjusted capacity, all with free tracks.

What stayed open
----------------

Setup at the slow corner missed by 13.3 ps on three input port paths after extraction, and
31 pins broke the 320 ps slew limit; the next run keeps 20 ps of setup and 15% of slew in
hand during repair. Hold repair took 14,145 cells, most of them at the media read data
inputs, whose budget counts from one register's early arrival against the late arrival of
the capturing register. The hold repair used the kit's HB delay cells, which the platform
bars; see the sign-off record for what the deck made of them.
