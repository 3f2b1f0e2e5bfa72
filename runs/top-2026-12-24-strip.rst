top-2026-12-24-strip: the strip's two overflow bands at global route
====================================================================

The top was taken to global route (after the clock tree and its repairs) at strips of 110
and 135 um on the current RTL, whose media read data still carry about 15,000 hold cells in
the lowest 20 um. Each run is judged on the router's final overflow (``GRT-9010``, tracks
over the adjusted capacity), the slow-corner setup on global-route parasitics, the hold
buffers that the tree and global-route repairs inserted (``RSZ-0032``) and the overflow in
each band. The bands, the 25 x 5 um congestion maps, the nets on the overflowing gcell edges
grouped by their driver (traced back through buffers and inverters) and the nets crossing
the cuts at x = 222 and 325 um come from scratch scripts run on each run's congestion report,
route guides and a DEF written from its global-route database. The scripts are not part of
the flow, and the pictures they drew are not kept.

Runs
----

======  ======  ============  ==========  ==========  ===========  ===================================
Run     Strip   Die (um2)     Overflow    Setup (ps)  Hold cells   Overflow by band: south 0 to 20 um
        (um)                  (tracks)    at GR       (tree + GR)  at x 150 to 325 / other south /
                                                                   25 um below the slices / middle
======  ======  ============  ==========  ==========  ===========  ===================================
s110    110     116,344       810         -221.9      14,706       318 / 24 / 138 / 330
st110   110     116,344       623         -41.0       17,442       212 / 61 / 101 / 249
st100   100     111,910       923         -47.4       16,395       316 / 64 / 241 / 302
b135    135     127,487       685         -163.1      14,105       206 / 44 / 81 / 354
st135   135     127,487       503         +30.1       16,438       195 / 79 / 105 / 124
======  ======  ============  ==========  ==========  ===========  ===================================

``s110`` and ``b135`` are the flow as it stands, ``st110``, ``st100`` and ``st135`` the same
with the staging region below. ``b135`` gave the same overflow and setup as the main build's 135 um
run of the same flow. All overflow is against the 0.25 layer adjustment, and the router
reports free tracks on every edge (``all have free tracks``).

Cause
-----

In ``s110`` 80% of the nets on the overflowing edges of the lowest 20 um between x = 150
and 325 um are the copy buses: the staging buffer's registers (47%) and the channels' read
data pin registers (33%). The AXI4-Lite, scan and reset pins and the clock account for less
than 4%. The placer had put the staging buffer's write and read registers, which nothing
held, in clumps at x = 125 to 175 um and 275 to 325 um in the pin rows of channels 1 and 2,
and below each macro at y = 0 to 20 um. Every copy bus net then turned sideways inside the
pin rows, and the longest ran from a channel's read register to a staging register at the
other side of the strip: the worst setup path was ``u_copy_engine.old_select[3]`` to
``u_staging.west_write_data[160]`` at -221.9 ps.

The band below slices 1 and 2 carries the slices' own outputs (37% of the nets on its
overflowing edges, from all four slices), the request crossbar (16%), the broadcast tree
and the table port (8% each), and clock leaf nets of the registers there (5%). The slices'
H-tree is on 2 of its 158 overflowing edges, so neither its trunk nor its layer sets this band.

Fix
---

``REGION_KINDS`` now defaults to ``staging``, which holds the staging buffer's registers in
a column 8.4 um wide beside the pin edge of each macro, at the macro's height. The copy
buses then leave the pin rows upwards and run through the middle of the strip:

=================================  ==========  ==========  ==========  ==========
Figure                             s110        st110       b135        st135
=================================  ==========  ==========  ==========  ==========
overflow (tracks)                  810         623         685         503
south band at x 150 to 325 um      318         212         206         195
band below the slices              138         101         81          105
setup at GR (ps)                   -221.9      -41.0       -163.1      +30.1
hold cells                         14,706      17,442      14,105      16,438
nets crossing x = 222 um           3,425       3,502       -           -
=================================  ==========  ==========  ==========  ==========

The worst setup path at 110 um is now ``med3_rd_valid`` into channel 3's read gate
(-41.0 ps), which the media pin stations change. The staging region costs about 2,300 hold
cells, since its registers now sit at the same distance from every channel.

Not checked
-----------

No run went on to detailed routing, so the region is not yet shown to route clean at 135 um,
although its global route has less overflow there than the flow before it. At 100 um
(``st100``) the region leaves 923 tracks, and the band below the slices more than doubles
(241), so 100 um is not yet plausible. Strips of 90 and 73 um were not run. The pin layers
and pitch of the media ports, the pin register rows, the spread of the shared pins and the
slices' south port partners were analysed but not changed: the first two bands' nets put the
copy buses first, and the shared pins carry less than 4% of the south band's overflow. The
remaining south overflow at 110 um is again 71% copy buses (staging 48%, read registers
23%), now at x = 150 to 200 and 300 to 340 um. These runs were on the release RTL and
flow, before the pin stations and the scan order, and the staging region was later left
out of the flow (the outline record of 2026-12-24).
