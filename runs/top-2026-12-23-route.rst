top-2026-12-23-route: closing the routed top with its ECO stage
================================================================

The top was laid out again at its 135 um strip on the new slice views (budgets of the budget
run of 2026-12-23, M5 straps at 2.7 um), with the slices' H-tree and the new scripted ECO
stage between detailed routing and the final report. Eight runs of the whole flow were made,
each from the stage that its change touched. Figures are the flow's own, on its extraction
(with the vias' resistance, as sign-off counts it) at the slow and fast corners.

==========  ===================================================  ==========  =========  ===========
Run         Change                                               Setup (ps)  Hold (ps)  Hold cells
==========  ===================================================  ==========  =========  ===========
1           H-tree, early read gates, kept port buffers, ECO     -20.6       +5.8       18,214
2           read gates back on the tree                          +7.8        +8.6       16,572
3           new slice views (M5 straps at 2.7 um)                -9.3        +8.4       16,620
4           port nets kept in place of the port buffers          -5.3        +8.3       17,272
5           ECO with small gains taken                           -5.3        +8.3       17,272
6, 7        port buffers made at their pins (stopped: the scan   not routed
            stitch met a held buffer, then the kit's delay
            cells served as port buffers)
8           the same, with the flow's list of cells not to use   +38.5       +8.9       17,697
==========  ===================================================  ==========  =========  ===========

Run 1's misses were at channel 3's read gate, hung two branches up the tree, whose enable
comes from ``med3_rd_valid``, and at that channel's read data, clocked 85 ps ahead of the
mean after routing (attempt 2 of the outline record). Runs 3 to 5 missed at one path, from
``med0_wr_ready`` into channel 0's write gate:

::

    440.0  900.3 ^ input external delay
    37.6   937.9 ^ med0_wr_ready (in)              26.5 fF, slew 115.9 ps
    52.1   990.0 ^ input940/Y (BUFx6f_ASAP7_75t_SL)
    ...
          1082.6 ^ u_copy_engine.g_channel[0].u_channel.u_write_gate.u_icg/ENA
    -64.2 1077.4   library setup time
                   -5.3   slack (VIOLATED)

The clock gate takes its clock about 180 ps ahead of the registers' mean, and the placer had
pulled the port's buffer to x = 203.5 um, beside the engine, 130 um from its pin at
x = 74.8 um, so the signal ran to the strip's centre and back. Keeping the port buffers from
repair (run 1) let repair put an inverter pair in front of one instead, and keeping the net
(run 4) kept the long wire. In run 8 the port buffers are made before global placement, set
down at their pins in the rows kept for them and held there for the placer, and only the net
between each port and its buffer is kept from then on.

The ECO stage extracts the routed top, holds every pin to 304 ps and times ``scan_en`` as a
live net, since all 76 slew misses of the second sign-off run sat on the enable's tree,
which the functional constraints hold constant. In run 8 it found 170 pins over 304 ps and
left none, routed its changes with no violation, and added 1,659 hold cells:

::

    before slow limit misses 170, fast limit misses 0, setup 38.5 ps, hold 6.9 ps
    after slow limit misses 0, fast limit misses 0, setup 38.5 ps, hold 8.9 ps

The clock tree of run 8 (``make tree-report-top``): ``clk`` registers 453.6 ps mean and
42.1 ps spread at SS, the slice pins at 197.1 to 202.3 ps, the staging macros at 303.9 and
336.9 ps, and ``axi_clk`` at 482.0 ps. The detailed route and the ECO's route ended with no
violation. Run 8 is the layout that the whole top sign-off run of 2026-12-23 judges.
