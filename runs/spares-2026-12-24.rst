spares-2026-12-24: spare cells at both levels
=============================================

Both levels were laid out with the spare grids of the plan's "Spare cells", and once more
from the same commit without spares, to tell the spares' effect from the layout's own spread.
The slice was signed off whole. The top was signed off with every check but drc, which was
not run. Figures are from the flow's final reports unless they name sign-off.

=====================================  ==========  ========  ==========  ========  ==========
Layout                                 Level       Cells     Area (um2)  WNS (ps)  Hold (ps)
=====================================  ==========  ========  ==========  ========  ==========
no spares                              atu_slice   21,989    9,672       +4.1      +12.2
spares, slice grid 5 x 4               atu_slice   22,390    not read    +1.6      -4.1
spares, slice grid 4 x 5               atu_slice   22,957    9,761       +1.1      +11.0
no spares                              atu_top     74,669    79,011      +2.2      +11.2
spares, on the 5 x 4 slice             atu_top     77,609    79,225      +13.4     +5.7
spares, on the 4 x 5 slice             atu_top     81,080    79,289      -30.4     +2.4
=====================================  ==========  ========  ==========  ========  ==========

Every spare stands at its grid place, FIXED, in the placed and in the final DEF of both
levels (220 cells in 20 groups in the slice, 858 in 78 groups in the top). The placer, the
legaliser, the tree builder and the repairs moved, resized or removed none of them.

Slice grid
----------

The first slice grid, 5 columns by 4 rows, signed off with one miss:

::

  fail hold/func/FF: -0.003042 ns (at least 0), ft_req_in_hdr[54] to
    u_ft_req.spare_data[54]$_DFF_P_/D; 2 of 16916 endpoints miss

The path is the fabric input into its skid buffer's spare entry, which is RTL and has nothing
to do with the spare cells. Its hold was 6.7 ps at global route and lost 11 ps to the final
extraction, where the layout without spares kept +12.2 ps. The spares moved the placement
and with it this path. With 4 columns by 5 rows the slice's flow gave +11.0 ps and sign-off
met every slack (setup +8.2 ps at SS, hold +12.7 ps at FF). The 4 x 5 grid was kept. It
also needs no group to move off its point, where the 5 x 4 grid moved two past the directory.

A 5 x 4 grid with a 2.16 um margin gave setup -0.5 ps in the slice's flow and was not taken
further.

Top on the 4 x 5 slice
----------------------

Sign-off of the top fails setup at SS on 15 slice inputs:

::

  fail setup/func/SS: -0.031466 ns (at least 0), u_rsp_xbar.g_port[0].u_merge.u_arbiter.last[1]$_SDFFE_PP1P_/QN
    to u_slice0/ft_rsp_in_data[21]; 15 of 39417 endpoints miss, by 0.1706 ns in all

The budget check on sign-off's extraction shows the same paths as budget misses of the top,
in every placement of the slice:

::

  FAIL budgets func SS u_slice0 setup: -39.3 ps worst margin at ft_rsp_in_data[21]
  FAIL budgets func SS u_slice1 setup: -31.0 ps worst margin at req_data[18]
  FAIL budgets func SS u_slice2 setup: -43.0 ps worst margin at req_data[54]
  FAIL budgets func SS u_slice3 setup: -44.4 ps worst margin at req_data[41]

The flat timing gives setup -32.5 ps at SS on these paths and hold -7.2 ps at FF on the
read data registers of media channel 2, which the top alone meets with +12.7 ps. The same
top on the 5 x 4 slice met setup with +13.4 ps in its flow, and its repairs added about
3,500 fewer cells. The slice's timing view changed with its new placement (the setup arc of
``req_data[76]`` went from 53 to 106 ps), and the top's layout, which times the slices'
inputs against their budgets, did not keep to them this time. The cause was not found.
The misses were listed as pending in that trial's branch only; the release layout below
does not have them.

Checks that the spares touch
----------------------------

Sign-off needed no entry for the spares at either level: structure, equiv, rtl, lvs,
routing, placement, grid, clocks, constrained, power and ir passed with them in, and the
slice's drc too. The record check of the slice fails on its cell area (3,722.3 um2 against
the recorded 3,639.8, 2.3% over). Of the 82.5 um2, the spare cells are 25 um2 and the
buffers of the new placement's repairs the rest. The record is renewed by the next
recording run.

The project's own checks now name the spares. The floorplan check holds the slice's groups
to its grid and counts spare flops apart from the chains, the scan check counts the spare
flops off the chains (20 in the slice, 78 in the top), the gating check leaves the spare flops
out of its share and says how many (158 in the whole design), and the SLVT check gives the
spare cells among its cells (1,738). Equivalence of the placed slice with the RTL passed with
the spares in.

The flat timing check counted the spare cells' open outputs among its drivers without
parasitics (1,906 of 177,322, over its 1% bar). It now counts open outputs apart (1,616, the
spare cells' among them), and 290 drivers remain without parasitics. The budget check's
session stopped on the spare flops, whose clock pins have no arrival, when it took the mean
clock arrival, and now leaves them out of that mean.

Not run: the top's drc, a whole ``make signoff``, and the idle power and IR sum checks.

Later, on release 1.4's trees
-----------------------------

The misses above were on release 1.3's clock trees. With the SLVT trees of the clock record
of 2026-12-24 and the same spare grids (4 x 5 in the slice, 13 x 6 in the top), the recording
run of release-1.4-2026-12-24 gave SIGNOFF PASS at both levels: slice setup +24.5 ps and hold
+7.9 ps, top setup +27.1 ps, hold +8.2 ps and port skew 40.7 ps, flat timing 18 of 18 and
budgets 48 of 48. Why the top on release 1.3's trees missed its slices' input budgets with
the spares in place was not traced further.
