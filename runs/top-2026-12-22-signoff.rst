Top, first sign-off run
=======================

The first whole sign-off run of the routed top (``signoff run signoff/atu_top.toml -j 12
--record``), on the layout and sources of commit 4ee4214 (flow of commit 772fa61). Verdict: SIGNOFF FAIL.
Seven checks passed outright (lock, size, design, bench,
coverage, mutants, goals), and most of the failures were pending rows for checks that now
pass, which sign-off asks to remove. What failed on the design:

=============  =====================================================================
Check          Finding
=============  =====================================================================
structure      14 unread AXI4-Lite inputs (address bits 1:0, protection, strobes) not
               listed; scan_out[8] with two drivers
crossings      160 crossings from the slices' cmd_data[4:0], which the slice ties low
               and its timing view leaves without arcs
equiv, rtl     egress spare_data[9] differs; the slices' scan_in pins differ
lvs            4 shorts, each joining cmd_data[3:0] of one slice
drc            M6.W.2, 409 markers; V7.M7.EN.1, 48 markers (on 261 of 1,305 windows)
slack          setup -10.6 ps (func, SS), 3 endpoints, from med3_wr_ready
electrical     31 pins over the 320 ps slew limit at SS, worst 360 ps
exceptions,    the port audit had not finished after 60 minutes
constrained,
clocks
power, ir,     not run: no report of the slice's own sign-off in build/signoff
levels
=============  =====================================================================

::

    OPEN  lvs          6 of 7 items passed, 1666 s
            fail shorts: 4 shorts: _016675_ to _016676_ to _016677_ to _016678_, ...
    OPEN  drc          3 of 5 items passed, 4208 s
            fail rule/M6.W.2: 409 of 'Max. vertical width of M6 : 640nm' at (119.80, 3.00) ...
            fail rule/V7.M7.EN.1: 48 of 'Min. enclosure of V7 by M7 on at least two ...
            note: 146030 markers lie in 16 rules that stock blocks break too, and are not judged

Causes and fixes, all in commit 8a53c86:

* scan_out[8] and spare_data[9]: the RTL ties scan_out[8] low, and synthesis let the same
  tie drive a spare data bit. The stitch moved the port to the chain but left the tie's net
  with the port's name, so the netlist joined the two. The net is renamed, as for chains 0
  to 7.
* The shorts: the slice's repair let one tie drive all five constant outputs. A hook
  before the slice's detailed route gives each its own tie.
* M6.W.2: the grid's M5-to-M8 stacks took M6 pads as wide as the 1.6 um M8 straps; the M8
  straps are now 0.544 um. V7.M7.EN.1 lies at the same stacks and is not yet understood.
* Slack and slew: repairs keep 20 ps of setup and 15% of slew in hand.
* The port audit gets a patience of 6.
* The unread inputs are listed under ``[[allow]]`` and the slices' constant outputs as a
  static crossing, with their reasons.

The slices' scan_in pins in equiv and rtl are left: the stitch rewires them, as intended,
and the check compares macro inputs with scan_en held at 0 only at the top's ports.
