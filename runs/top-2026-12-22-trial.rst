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
