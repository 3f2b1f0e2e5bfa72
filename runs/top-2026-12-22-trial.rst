Top, trial placements and global routes
=======================================

Trial runs of the top on interim views of the placed slice, to set the south strip's
height from its congestion (DR-8, DR-9, DR-21). Each placed the top with the slices as
hardened blocks in a row along the north edge, the staging macros at the strip ends and the
media pins below their slices, then ran global routing once. The runs are named by the
strip height in um; ``reg`` runs added register regions, ``pr`` runs moved the copy data
pin registers to their pins, ``dens40`` lowered the placement density. Figures are from the
stage reports under ``build/atu_top/<run>/``.

===========  ============  ===========  ==========  ====================================
Run          Utilisation   Setup (ps)   Hold (ps)   Global-route congestion reports
===========  ============  ===========  ==========  ====================================
strip_95     69%           +10.1        +3.7        5,405
strip_115    64%           +37.7        +6.1        2,574
strip_130    61%           +39.7        +4.5        1,671
strip_145    58%           +59.0        +6.2        2,053
reg_115      64%           +56.5        -5.8        18,357
regb_115     64%           +82.5        -0.2        3,070
dens40_115   64%           0.0          +8.5        2,174
pr_80        74%           +53.0        +3.3        7,075
pr_95        69%           +69.2        +3.1        2,370
pr_115       64%           +76.4        +4.8        1,496
pr_135       60%           +44.9        +4.9        1,031
===========  ============  ===========  ==========  ====================================

Placement meets the period at the slow corner in every trial, with ideal clocks. None of
the global routes is free of overflow. The reports sit where the 512-bit copy data buses
run east and west along the strip, for example::

    violation type: Horizontal congestion
      srcs: net:med0_wr_data[346] net:med0_wr_data[451] ... net:med2_rd_data...
      comment: capacity:20 usage:26 congestion:6

Raising the strip from 95 to 130 um cut the reports by two thirds, and placing each
channel's copy data registers beside its own pins (``pr``) cut them by another third at the
same height. A strip of 145 um was worse than 130; that run was not diagnosed. The copy
buses alone take about 1,024 tracks at the centre cut, so we expect the remaining fix to
lie in their layers and in where the engine's stations sit rather than in more height. The top has not gone on to the clock tree and detailed routing, and the strip's
height and the outline stay open.

Second round: regions
---------------------

The top was placed again on the routed slice's own views, with a strip of 135 um,
and the congestion reports of the global route were binned in 20 x 10 um cells.
They sat in two bands: the lowest 40 um of the strip and the 25 um just below the
slices, with the middle of the strip almost free. The placed cells showed why. The
regions of the first round packed the media stations into bands 9 to 14 um tall
along the south edge and the slice stations into bands 9 um tall under the slices,
so every bus into those stations turned sideways inside a thin, dense band. The
egress queues, which no region held, had gathered at the centre.

=================  ====================================  ===========  ===============
Run                Regions                               Setup (ps)   Congestion
=================  ====================================  ===========  ===============
s135               staging, media, slice at 50%          not read     2,913
d25                staging, media, slice at 25%          not read     2,397
noreg              staging only                          not read     1,375
nomed              staging, slice at 25%                 -4.0         800
sl15               slice at 15%                          +54.6        837
sliceonly          slice at 25%                          +61.4        307
sl25h115           slice at 25%, strip 115 um            +3.7         1,591
none               none                                  +84.3        287
=================  ====================================  ===========  ===============

The placer does better without any region, so the flow now sets none. The 287
reports that remain lie over the centre of the strip, where the egress queues and
the control block meet the slice buses, and along the media pin rows. Each is one or
two tracks over a gcell edge. A strip of 115 um gave five times as many, so the strip
stays at 135 um and the outline is 443.8 x 287.3 um (1.54:1).

First clock tree and global route
---------------------------------

The ``none`` placement went on through the new clock tree stage and the flow's own
global route. The tree reached the control bridge's clk registers at 488.5 ps (slow
corner, placement parasitics), and ten buffers at the axi_clk port brought that tree
to 491.5 ps. After the tree, setup met (0.0 ps worst) but hold was -50.4 ps worst and
-9,019 ps in total, and hold repair stopped at its buffer limit (RSZ-0508).

The first global route stopped on pin access (DRT-0073): the slice's abstract was
written with its layers bloated whole, which shut in every slice pin. With the shapes
as they are, pin access passes, but the route now overflows badly (GRT-0232, 118,865
gcell edges over on M2 to M7) because of the hold buffers.

We read the cause as the slices' clock pins. The tree treats them as ordinary sinks
and clocks them with the strip's registers, while each slice adds 131 to 271 ps
(slow corner) of its own tree behind the pin. Every path from a strip register into a
slice then needs that much hold delay. The next run takes the slice clock pins off the
tree, as it does the staging macros, and feeds each from the depth that leads the
strip's registers by the slice's mean insertion delay. Detailed routing waits for a
global route without overflow.
