top-2026-12-24-outline: the strip from 135 um down to 73 um
===========================================================

With the media pin stations, the media read registers clocked ahead of the mean and the
scan chains ordered against the tree (commit b54d586), the top was laid out again at strips
of 135, 110, 100, 90, 85, 80, 76 and 73 um. Every run but 85 um went through detailed
routing and the ECO stage, since release 1.1's 135 um layout had routed clean from a global
route with 685 tracks of overflow. The global router counts overflow against the capacity
left after the top's 0.25 layer adjustment on M2 to M7, so an edge in overflow still has
free tracks, and only the edges it reports short of tracks are full. Each run used four
threads.

Runs
----

=======  ======  =========  ===================  ==========  ==============  ====  ===========
Run      Strip   Die        Overflow at GR       Setup at    After ECO,      DRC   Hold cells
         (um)    (um2)      (tracks / edges      GR (ps)     setup / hold          (routed)
                            short)                           (ps)
=======  ======  =========  ===================  ==========  ==============  ====  ===========
c135     135     127,487    1,416 / 0            -108.2      +31.7 / +11.4   0     7,689
c110     110     116,344    1,610 / 0            -105.9      +27.8 / +10.5   0     6,065
c100     100     111,910    650 / 0              -38.7       +21.1 / +10.9   0     7,963
c90      90      107,477    1,105 / 7            -134.1      +22.7 / +11.0   0     7,045
c85      85      105,320    1,855 / 14           -67.3       not run         -     -
c80      80      103,044    3,130 / 28           -21.3       +22.4 / +10.5   0     6,657
c76      76      101,247    5,824 / 28           -111.3      +22.8 / +11.1   0     7,034
c73      73      99,929     11,354 / 49          -144.5      +20.8 / +11.2   0     9,897
c90s     90      107,477    943 / 7              -96.8       not run         -     -
=======  ======  =========  ===================  ==========  ==============  ====  ===========

``c90s`` is ``c90`` with the staging buffer's registers held in a column beside their
macros (``REGION_KINDS = staging``). Release 1.1's own layout at 135 um had 15,790 hold
cells and 75,317 cells. The routed c135 has 70,423 cells, and c73 has 75,340.

The setup misses at global route are the copy read data on its way from a channel's pin
registers to the far staging macro (``g_channel[0].read_data[292]`` to
``u_staging.east_write_data[36]`` at -108.2 ps in c135), which the global route stage's
repair leaves on chains of INVx1 repeaters. The route stage and the ECO stage rebuffer
these nets, and every routed run ends with at least 20.8 ps of setup against the ECO's
20 ps margin, and no slew, capacitance or hold miss in the ECO's own timing.

Where the overflow sits
-----------------------

::

    c135, total 1018 over 50 x 10 um bins (x across, y up from the south edge)
    y\x     0    50   100   150   200   250   300   350   400
     130     0     0     0    10    13     6     3     0     0
     120     0     0     0    35    37     9     1     0     0
     110     0     0     0    15    25     0     0     0     0
      50     0     0     0     0    23     0     0     0     0
      40     0     0     0     5    99     0     0     0     0
      30     0     0     1    34   146    17     5     0     0
      20     0     0     2    27    64     8    28     0     0
      10     0     0    17    54    64    15    16     0     0
       0     0     2    16    81    83    10    41     6     0

    c73, total 11392
    y\x     0    50   100   150   200   250   300   350   400
      80     0     0     0    14     0     0     0     0     0
      70     0     6    84    37   142     4    80     0     0
      60     0    25   326   203   321    38   269     6     0
      50     0    47   460   402   483    77   412     8     0
      40     0    75   461   546   567    98   479     4     0
      30     0    84   382   623   510    95   431     4     0
      20     0    68   280   373   314    78   308    10     0
      10     0    62   233   274   263    70   291    10     0
       0     0    55   153   206   219    44   264    14     0

The maps and the pictures below come from ``scripts/congestion_map.py``, run on each layout's
last congestion report of the global route stage, with 2 um bins in the pictures (white
free, red the most overflow of that run). The 73 um overflow sits in narrow north-south
columns across the whole strip between the staging macros.

.. image:: images/top-2026-12-24-c135-overflow.png

.. image:: images/top-2026-12-24-c73-overflow.png

Down to 90 um the overflow stays in the two bands that the outline record of 2026-12-23
found, the south centre (x = 150 to 250 um, where the AXI4-Lite, clock and scan pins and the
control block meet) and the rows below slices 1 and 2. Below 85 um it spreads over the whole
strip between the staging macros, as the centre cut's 3,000 to 3,500 wires (the strip record
of 2026-12-24) take more than the adjusted capacity. The detailed router still found room at
73 um, with the 25% of every layer that the adjustment held back.

Outcome
-------

The top adopts the 73 um strip of the specification: 443.772 x 225.180 um, 99,929
um\ :sup:`2`, against the specification's 100,000. That is the smallest strip tried, so the
floor is not known. Below 73 um the die would be smaller than the specification asks for,
and the strip would leave less than 14 um above and below the 46.8 um staging macros for the
copy buses to turn in. At 73 um the detailed route is clean and the ECO meets setup and hold,
but its global route overflows the adjusted capacity nearly everywhere, so the layout rests
on the router's reserve and the timing at global route is no guide. The sign-off of this
layout is recorded in the release record of 2026-12-24.

Not checked
-----------

- Only c73 went through sign-off. The other strips stop at the ECO stage's own timing.
- The 85 um and ``c90s`` runs were not routed. The staging region was not tried below 90 um.
- The shared copy read bus of the outline record of 2026-12-23 (CR-4, CR-5) was not tried on
  this flow, since the flat merge routed clean down to the goal's 73 um.
- The centre cut's wires were not counted by bus on these runs. The strip record of
  2026-12-24 counted 3,425 to 3,502 nets across x = 222 um on the release 1.1 RTL.
- Each strip was run once, at one placement. Two runs of nearly equal inputs have differed by
  several hundred hold cells and about 400 tracks of overflow.
- No layout picture was kept of the trials. The release layout's pictures are in the README.
