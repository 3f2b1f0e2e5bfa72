top-2026-12-24-budgets: slice output budgets, media outputs and clock gates
===========================================================================

Release run 1 of 2026-12-24 (runs/release-2026-12-24.rst) signed off both levels and missed
two of the project's own checks:

- the budget check, 42 of 48, at SS in both modes: setup -9.2 ps at slice 3's
  ``flt_data[33]``, hold -0.9 ps at slice 1's ``flt_data[7]`` and -3.6 ps at slice 2's
  ``cmd_data[17]``. All three are slice outputs. The top's layout held the slices' inputs to
  their budgets (the budget view) and timed their outputs on the slice's timing view, so its
  repair could spend whatever the slice leaves against its output budgets;
- flat timing, func SS setup -15.6 ps (total -172.4 ps) at media command and write data
  outputs, worst ``med2_cmd_data[4]`` from channel 2's E station read pointer. The router's
  timer met that port by +20.3 ps on the top alone, with 30.2 ps of clock reconvergence
  credit between the budget's reference register and the launching one. Across both
  levels the register nearest the mean, which the budget counts from, was a slice register
  (``u_slice0`` ``s4_request[66]``), whose clock path leaves the launching register's at the
  clock port, so the credit is gone. Sign-off's own timer takes the reference's late
  arrival for an output's setup and met the port by +61.7 ps; the router's timer, which the
  flat check uses, takes its early arrival.

Each trial below laid out the top again from its floorplan on release 9340036's slice and
netlist, at THREADS=8 (about 7 minutes a run), and was judged on sign-off's extraction of
the routed top: ``signoff run signoff/atu_top.toml --only slack,electrical`` (``clocks`` too
in trial 3, which took 39 minutes in that form), then ``make check-flat-timing
check-budgets`` with ``SIGNOFF_OUT`` on that run and release run 1's slice.

Trials
------

===========  ==========================================  ================  ==========  ==========  ===============  ==============
Trial        Change                                      Flow's ECO        Sign-off    Sign-off    Flat SS setup /  Budget check
                                                         setup / hold      setup SS    hold FF     FF hold (ps)
                                                         (ps)              (ps)        (ps)
===========  ==========================================  ================  ==========  ==========  ===============  ==============
run 1        release 1.2, slice outputs on their view    +20.5 / +11.1     +13.1       +11.1       -15.6 / +10.4    42 of 48
1            slice output arcs at the budgets, required  -112.1 / +4.3     not run     not run     not run          not run
             at each output's driver; media and fabric   (ECO rounds all
             outputs 40 ps short                         undone)
2            required at the port; fabric outputs at     -23.0 / +10.5     not run     not run     not run          not run
             their budget
3            clock pin spread given back; gates under    +2.0 / +10.7      +25.7       +6.6        +28.2 / +9.3     46 of 48
             20 ps swapped to SLVT in the ECO (27)
4            12 ps setup margin on slice outputs; gates  +14.2 / +9.1      +23.7       +8.9        +21.5 / +8.9     48 of 48
             also swapped before the global route's
             repair (13, then 10 in the ECO)
5            the slices' supply shapes beyond their      -28.8 / +9.3      not run     not run     not run          not run
             outlines as obstructions
6            clock pin spread on estimated wires (8.2    +21.5 / +12.2     +23.8       +10.2       +22.4 / +10.2    48 of 48
             ps at SS)
7            obstructions stretched 45 nm away from the  +22.3 / +11.4     +23.8       +10.4       -15.6 / +10.4    48 of 48
             slice
8, 9         clk scan outputs 40 ps short; trial 9 at    -6.6 / +10.4      +10.2       +9.8        +2.3 / +9.7      48 of 48
             THREADS=12
===========  ==========================================  ================  ==========  ==========  ===============  ==============

The flow's ECO figures are the ECO stage's own timing with the layout's budgets and margins,
so they read lower than sign-off's, which times the slices on their own view.

Trial 1: the outputs' required times were taken at the cell that drives each output inside
the slice, as the budget check compares them. The north feedthrough outputs'
drivers sit up to 65 ps of wire from their pins (``ft_rsp_out_data[4]``: 65.4 ps from
``output734`` to the pin at SS), so the layout saw those outputs switch 65 ps early for hold
and late for setup. Hold repair strung five buffers (200 ps at SS) between each slice's
``ft_rsp_out_data`` and the fabric response port, and the routed top missed setup by
112.1 ps there. The ECO's rounds each lost hold and were undone. Trial 2 takes the
required times at the port; the wire is the slice's in both the budget and the check.

Trial 2: the worst paths ran from slice 3's ``flt_valid`` and ``flt_data[33:32]`` to the
response crossbar's queue gates of ports 1 and 2 (-23.0 ps). The gate's clock pin sits at
156 ps at SS, about 270 ps ahead of the clk registers' mean of 427 ps, and the RVT gate takes 70.8 ps of
setup at that enable slew. All the path's cells were sized already. On the routed top the
same gate missed by 1.7 ps with the LVT cell and met by +6.9 ps with the SLVT cell.

Trial 3: the budget check missed by 0.6 ps at slice 3's ``flt_data[33]`` in both modes.
The layout's own extraction gave that path +11.1 ps. Sign-off's extraction, across both
levels, gave the last wire, from a BUFx12f to the SLVT gate's enable of port 0's queue,
46.2 ps in place of 27.0, and the gate 56.5 ps of setup in place of 40.9 at the slower
slew. The clock pin's spread that the layout gives back was read before the stage
estimates its wires, 4.2 ps at SS where the routed top's slice clock pins spread from 174.9
to 200.0 ps (12.6 ps each side of the mean), which leaves the layout about 8 ps on the safe
side. Trial 4 keeps 12 ps in hand for the outputs' setup and swaps the late gates once
before the repair after global routing as well, so that this repair plans with them.

Trial 4, on sign-off's extraction: the budget check's least margins are +10.2 ps of setup
(slice 3's ``req_data[3]``, an input, on the budget view) and +9.0 ps of hold at FF (slice 3's
``ft_rsp_out_data[27]``); every slice output's setup margin at SS is above that. 23 clock
gates take SLVT. The routed top has 76,529 cells (12.4% SLVT) against 75,369 in run 1. The
top's port skew was not checked in this trial; trial 3, with 27 gates swapped, gave
30.0 ps against 44.4 ps.

Release run 2 of 2026-12-24 laid out trial 4's settings from a clean clone and failed the
top's sign-off on one DRC rule, M5.S.2 (40 nm between M5 line ends), at (310.62, 72.84): a
top wire's via landing ended 36 nm below the M5 enclosure of a slice supply via, which
reaches 23 nm past the slice's south edge. The slice's edge rows carry 40 such vias on the
south edge and 13 on the north, and its rails reach 9 nm past the outline on M2 to M4; the
abstract stops at the outline, so the top's router did not see them. From trial 5 on, the
slice's supply shapes that cross its outline are written from the routed slice
(``flow/atu_top/slice_edges.tcl``, 212 on M5) and become obstructions before global routing.

Trial 5's hold repair strung five buffers between each slice's ``ft_rsp_out_data`` and the
fabric response ports again (-28.8 ps): the clock pins' spread was read without wires
(4.2 ps at SS), and on the tree's own reading of the constraints, before the clock is
propagated, not at all. Trial 6 takes it after the tree on the placement's estimated wires
(8.2 ps). A scan of trial 6's routed DEF for top M5 shapes within 40 nm of the slices'
shapes beyond their outlines still found one, 36 nm below a via, so the router keeps side
spacing from an obstruction but not line-end spacing. Trial 7 stretches each obstruction
45 nm away from the slice, and the same scan found none in trials 7 to 9. The scan is a
probe of the DEF, not a check of the project's; it found exactly the one marker that
sign-off found in run 2's layout. The deck ran on its sample of windows only.

Trial 7's flat timing missed by 15.6 ps at ``scan_out[7]``, whose functional budget of
350 ps also counts from a slice register across both levels, so the clk chains' scan
outputs take the media outputs' 40 ps. Trials 8 and 9 differ only in the thread count (8
and 12) and gave the same layout (the same ECO figures and 78,457 cells). Their worst setup
at sign-off is +10.2 ps at channel 1's read data inputs, whose hold chains carry up to
300 ps at SS, and flat timing's +2.3 ps is the same path counted from a slice register's
late arrival. The budget check's least margin is +4.2 ps of setup at ``req_data[39]``, an
input on the budget view.

Adopted
-------

Trial 9's settings, in commits 91e3ede and b18718f: ``flow/atu_top/slice_budgets.tcl`` (through
``LAYER_PARASITICS_FILE`` and the tree's constraints ``flow/atu_top/layout.sdc``),
``flow/atu_top/budget_arrivals.tcl`` at WC and BC, the media outputs' margin in
``flow/atu_top/layout.sdc`` (``OUTPUT_MARGIN`` = 40), and ``flow/atu_top/gate_vt.tcl``
(``ECO_GATE_MARGIN`` = 20), the clk scan outputs' margin, and the slices' edge shapes as
obstructions (``flow/atu_top/slice_edges.tcl``, ``SLICE_EDGE_KEEPOUT`` = 0.045 um). Sign-off, the hand-off views and the top's own views read the
top's constraints as they stand.
