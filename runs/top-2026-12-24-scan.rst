top-2026-12-24-scan: scan chains in clock tree order
=====================================================

The top with the media pin stations, laid out to global route at the 135 um strip, twice
from one placement: once as the flow stood (base) and once with the chains strung again on
the built tree before hold repair (ordered). The ordered run started from a copy of the base
run's placed database, so both have the same placement and the same stitch. Hold cells were
counted with ``scripts/hold_cells.tcl`` as the ``hold-cells-top`` target runs it. The slacks
under the scan constraints and the pre-repair figures come from scratch sessions on each
database, which are not part of the flow.

Cause
-----

The chains are stitched by location after the first global placement, before the clock tree
exists. The stitch runs up and down 10 um stripes, and the tree builder clusters flops into
leaves of its own, so on the base tree only 3,967 of 18,557 steps of the top's chains join
two flops on one leaf, and 6,655 two flops under one clock gate. Every other step is a path
from one branch to another, and its hold check at the fast corner sees the skew between the
branches and the 5% derates on their uncommon part. The scan input pins have hold checks in
the functional mode too, so the tree stage's repair pads them there. On the base tree,
before repair, 1,330 scan inputs missed hold by 4,682 ps in all (worst -52.0 ps), and the
base run took 11,139 hold cells on scan paths, more than the 5,329 on the media read data:

::

  hold cells              tree     grt   total      HB
  media read data         4195    1134    5329    4143
  scan and reset          5840    5299   11139    5839
  all                    10180    7011   17191   10127

Fix
---

``flow/atu_top/scan_order.tcl`` runs in the tree stage's hook, after the tree and its delay
buffers are in and before hold repair. It traces each chain from its ``scan_in`` port, splits
it at the slice into the part ahead of the slice and the part behind it, and strings each part
again over the same flops. Leaves are taken along the stitch's stripes by their centre, the
next leaf being the nearest of the next six, and of leaves about as near (within 2 um) the one
clocked latest, so that a step between leaves runs from a later clock to an earlier one.
Inside a leaf the nearest flop comes next. Each part keeps the net that fed its first flop and
the buffers in front of the slice's chain input or the output port, and the flop nearest that
exit goes last. Chain lengths, ports and the slice positions stay as the stitch made them.

Two first versions were taken to global route and dropped. The first ordered leaves by their
mean rank in the old chain and split the whole chain at the old count. A leaf that spans two
stripes then lands at the far end of both, so the chain hopped back and forth (721 steps
over 10 um where the stitch has 58), and the last flop before each slice or port lay anywhere
in the chain's area. The tree stage's repair still met setup, but global route ended at
-81.9 ps on the copy buses (``read_data[227]`` of channel 2 to ``west_write_data[227]``)
after its own repair rebuffered them. The second, with leaves by their centre, ended at
-36.2 ps on the same buses. In a session on the base tree before repair, the second version
took the functional setup from -96.9 ps (TNS -18.5 ns) to -209.9 ps (-24.5 ns), worst at
``scan_out[0]``, whose new last flop had no buffer to the port. Keeping the exit buffers and
the flop nearest them last brought that to -107.7 ps (-20.3 ns), with
``u_rsp_xbar.g_port[0].u_merge.u_arbiter.last[0]`` to slice 0 as the worst path.

Results
-------

=============================================  ================  ================
Figure                                         base              ordered
=============================================  ================  ================
Steps on one leaf (of 18,557)                  3,967             16,617
Steps under one clock gate                     6,655             16,927
Flop to flop length, centre to centre          55,803 um         46,112 um
Scan inputs short of hold before repair        1,330, -4,682 ps  161, -652 ps
Hold endpoints at tree repair                  3,497             2,321
Hold cells, tree stage                         10,180            5,423
Hold cells, global route stage                 7,011             4,708
Scan and reset hold cells, tree + GR           5,840 + 5,299     854 + 1,094
Media read data hold cells, tree + GR          4,195 + 1,134     4,191 + 2,388
Internal hold cells, tree + GR                 60 + 546          298 + 1,179
Scan mode hold at FF, scan inputs (GR)         +7.5 ps           +7.0 ps
Scan mode hold at FF, worst (GR)               -6.0 ps           -0.9 ps
Functional setup, tree stage                   +38.7 ps          +24.6 ps
Functional setup, global route                 +24.5 ps, TNS 0   +26.8 ps, TNS 0
Global route wire length                       1,548,237 um      1,519,748 um
Overflow at the end of global route            1,408 tracks      1,508 tracks
Cells at global route                          78,936            71,720
=============================================  ================  ================

The worst scan mode hold at FF in both runs is a media read data input
(``med2_rd_data[221]`` and ``med2_rd_data[204]``), which the functional mode shares, and the
global route stage's repair leaves it. Every scan input has at least 7 ps in both runs. The
tree stage's setup repair found 582 endpoints short of its 20 ps margin where the base run
found 534, and met it. At global route the functional setup is unchanged.

Scan cells fall from 11,139 to 1,948 and all hold cells from 17,191 to 10,131. The global
route stage puts 1,254 more cells on the media read data and 633 more on functional register
inputs (the copy channels' write stations, the table port, the egress stations and the east
staging macro). Why is not settled: the clocks of those registers did not change, and the
cells that left the scan paths had loaded the same flop outputs.

The scan shift check (``make check-scan``) passed on the ordered run's global-route database,
written as DEF: 13 passed, 0 failed, every chain of the slice and of the top shifting 256
bits with the trace's lengths (4,923 or 4,924 flops for chains 0 to 7, 635 for chain 8).

Not run
-------

Detailed route, the ECO stage, extraction and sign-off were not run, so the ECO's hold cells
and the slacks on extracted wires are not known. The shift check ran on the global-route
database, not on a routed top. Only one placement was tried.
