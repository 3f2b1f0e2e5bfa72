top-2026-12-23-budgets: slice budgets against the routed top
==============================================================

The budget check (``make check-budgets``) on the second top run's sign-off outputs failed 42
of its 48 items. It times the slice alone on its own constraints and then in each of the four
placements of the flat top, and compares the arrival at the first cell behind each input and
the time left after the last cell ahead of each output, both counted from the mean clock
arrival at the slice's own registers.

::

    FAIL budgets func SS u_slice0 setup: -136.3 ps worst margin at tbl_done
    FAIL budgets func SS u_slice2 hold: -67.8 ps worst margin at flt_data[19]
    FAIL budgets func SS u_slice3 setup: -147.5 ps worst margin at tbl_done
    6 passed, 42 failed

Two causes show in the figures.

* The four slice clock pins were clocked apart: the outer slices' buffer chains from the port
  are 110 um longer, and at the slow corner their registers' mean was 432.6 and 427.6 ps
  against 385.9 and 380.5 ps for the inner two. Hold misses sat at the inner slices, setup
  misses at the outer ones.
* The budgets themselves did not hold on the top's real paths. The table port's outputs
  run to the control block at the strip's centre, up to 330 um with the table port's own
  logic, and took 583 ps outside the slice where the budget gave 400. The north inputs come
  through the top's fabric budget of 350 ps, the port buffer and the hold delay that the top
  adds for the slice's own hold time, and took 498 ps where the budget gave 380.

The fix has two parts. The top now clocks the slices through an H-tree of its own (a trunk up
the middle of the strip, a branch to the middle of each pair of slices, a leaf to each pin,
a buffer at most 80 um apart), so that the four pins see the same wire and buffers. A trial
clock tree at a strip of 110 um put all four pins at 180.3 ps, within 0.5 ps of each other.
The slice's budgets were then set per group from the margins of this run, recomputed as if
every slice sat at the outer slices' arrival (the figures below, worst over the three
corners and four placements), with 20 to 30 ps in hand:

=========================================  ===============  ==============  ==============
Group                                      Worst setup      Old budget      New budget
                                           margin (ps)      (ps)            (ps)
=========================================  ===============  ==============  ==============
north inputs                               -117.5           380             520
north outputs                              -83.3            380             490
south feedthrough inputs                   -77.9            400             500
south feedthrough outputs                  -111.6           400             540
requests, commands, faults in              -59.9            400             480
requests, commands, faults out             -110.0           400             520
table port and broadcast in                -53.9            400             480
table port and status out                  -182.9           400             610
=========================================  ===============  ==============  ==============

Hold margins after the same correction were at worst -20.9 ps (north inputs) and -18.2 ps
(fault data out), so the north inputs may now change 30 ps before the clock and the south
outputs must hold for 30 ps after it. The slice alone had the slack for all of this: its
worst setup slack on these ports was 105 ps or more, except the command data outputs (116 ps
against the 120 ps added), which the slice's re-layout must find.

The slice was laid out again on the new budgets (final setup +14.5 ps, hold +7.8 ps in the
flow's own report) and goes through a whole sign-off run of its own before the top is laid
out on its new views. The budget check is run again once both levels have been signed off.

Result on the routed top
------------------------

After the slice's sign-off on these budgets and the top's run 8 on its views, the budget
check passes 46 of its 48 items. The four slice pins are clocked within 5.2 ps of each other
(197.1 to 202.3 ps at SS), and the slices' registers 173 to 175 ps later than the slice
alone at SS. The worst margins:

::

    FAIL budgets func SS u_slice3 setup: -0.6 ps worst margin at cmd_data[42], clock +173.1 ps later than alone
    PASS budgets func SS u_slice0 setup: +10.1 ps worst margin at ft_rsp_in_data[3]
    PASS budgets func SS u_slice2 hold: +10.0 ps worst margin at ft_req_out_hdr[6]
    PASS budgets func FF u_slice3 hold: +15.2 ps worst margin at ft_rsp_out_data[7]
    46 passed, 2 failed

The miss is slice 3's command data into the egress queue of media channel 0, the longest
hop of the strip, which took 520.6 ps outside the slice against the 520 ps budget of its
group. The fix is 10 ps more for the pipe outputs, with the slice laid out and signed off
again and the top laid out on its views, which did not fit this session; the check stays
listed with this figure. Flat timing across both levels meets in both modes at SS, FF and
TT (worst setup +24.1 ps at SS, worst hold +1.1 ps at FF).
