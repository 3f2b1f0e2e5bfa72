Runs
====

One row for each run that decided something. Slack and hold are the worst at the slow and
fast corners; overflow is global routing's; DRC counts the router's and the sign-off deck's
markers that stock blocks do not also have. Each record below the table gives the paths or
report lines, the diagnosis and the fix.

==========================  ==========  ===============  ==========  =========  ===========  ==========  =======================  ==============================
Run                         Level       Stage reached    WNS (ps)    TNS (ps)   Hold (ps)    Overflow    DRC                      Area (um2, cells + macros)
==========================  ==========  ===============  ==========  =========  ===========  ==========  =======================  ==============================
slice-2026-12-22-place      atu_slice   placement        0           0          not timed    not run     not run                  1,784 + 5,969 (LEF area)
slice-2026-12-22-gds        atu_slice   GDS, views       +37.6       0          +11.6        0           0                        3,597 + 5,969
slice-2026-12-22-signoff    atu_slice   sign-off         +37.6       0          +11.6        0           0                        3,597 + 5,969
slice-2026-12-22-signoff2   atu_slice   sign-off         +22.6       0          +5.1         0           0                        3,597 + 5,969
top-2026-12-22-trial        atu_top     global route     below       below      not timed    below       not run                  below
top-2026-12-22-route        atu_top     GDS              -13.3       -26.1      +4.6         0 (drt)     0 (router)               below
top-2026-12-22-signoff      atu_top     sign-off         -10.6       -24.9      met          0 (drt)     2 rules, 457 markers     below
top-2026-12-22-signoff2     atu_top     sign-off, part   +3.9        0          +8.7         0 (drt)     not ended                below
slice-2026-12-22-signoff3   atu_slice   sign-off, PASS   +24.0       0          +6.3         0           0                        3,559 + 5,969
top-2026-12-23-budgets      both        budget check     below       below      below        not run     not run                  not judged
top-2026-12-23-outline      atu_top     global route     -161 to +7  below      -22 to +7    804 best    not run                  99,929 to 116,344 die
slice-2026-12-23-signoff    atu_slice   sign-off, PASS   +7.2        0          +6.4         0           0                        3,637 + 5,969
top-2026-12-23-route        atu_top     GDS, views       +38.5       0          +8.9         0 (drt)     0 (router)               127,487 die
top-2026-12-23-signoff      atu_top     sign-off, OPEN   +30.6       0          +8.4         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 1    both        sign-off, FAIL   +19.2       0          +6.7         0 (drt)     not ended                127,487 die
release-2026-12-23 run 2    both        sign-off, OPEN   +19.2       0          +6.7         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 3    both        sign-off, FAIL   -13.4       -13.4      +8.4         0 (drt)     not ended                127,487 die
release-2026-12-23 run 4    both        sign-off, OPEN   +15.5       0          +8.9         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 5    atu_slice   sign-off, FAIL   +8.2        0          +11.0        0 (drt)     0 (36 windows)           15,935 die
release-2026-12-23 run 6    both        sign-off, FAIL   +11.6       0          +8.5         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 7    both        sign-off, OPEN   +9.7        0          +8.1         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 8    both        sign-off, OPEN   +9.7        0          +8.1         0 (drt)     0 (261 windows)          127,487 die
release-2026-12-23 run 9    both        sign-off, OPEN   +12.1       0          +7.7         0 (drt)     0 (261 windows)          127,487 die
top-2026-12-24-hold         atu_top     global route     +20.9       0          +9.4         1,815       not run                  127,487 die
top-2026-12-24-scan         atu_top     global route     +26.8       0          +7.0         1,508       not run                  127,487 die
top-2026-12-24-strip        atu_top     global route     -222/+30    below      -0.4 to +7   503 best    not run                  111,910 to 127,487 die
top-2026-12-24-outline      atu_top     ECO, 73-135 um   +20.8       0          +10.5        650-11,354  0 (drt)                  99,929 to 127,487 die
release-2026-12-24 run 1    both        sign-off, PASS   +13.1       0          +11.1        0 (drt)     0 (207 windows)          99,929 die
top-2026-12-24-budgets      atu_top     sign-off slack   +23.7       0          +8.9         0 (drt)     not run                  99,929 die
release-2026-12-24 run 2    both        sign-off, FAIL   +23.7       0          +8.9         0 (drt)     1 rule (207 windows)     99,929 die
release-2026-12-24 run 3    both        sign-off, PASS   +10.2       0          +9.8         0 (drt)     0 (207 windows)          99,929 die
eco-2026-12-24              atu_slice   ECO, sign-off    +2.5        0          +8.6         0 (drt)     0 (36 windows)           15,935 die
release-2026-12-24 run 4    both        sign-off, PASS   +10.2       0          +9.8         0 (drt)     0 (207 windows)          99,929 die
release-2026-12-24 run 5    both        sign-off, PASS   +10.2       0          +9.8         0 (drt)     0 (207 windows)          99,929 die
spares-2026-12-24           atu_slice   sign-off, FAIL   +8.2        0          +12.7        0 (drt)     0 (36 windows)           15,935 die
spares-2026-12-24           atu_top     sign-off, part   -31.5       -170.6     +12.7        0 (drt)     not run                  99,929 die
clock-2026-12-24 slice      atu_slice   tree stage, GDS  +15.3       0          +2.4         0           not run                  15,935 die
clock-2026-12-24 top        atu_top     tree stage, GDS  +17.9       0          +10.4        below       not run                  99,929 die
release-1.4 run 1           both        sign-off, PASS   +24.5/+27.1 0          +7.9/+8.2    0 (drt)     0 (207 windows)          99,929 die
release-1.4 run 2           both        sign-off, PASS   +24.5/+27.1 0          +7.9/+8.2    0 (drt)     0 (207 windows)          99,929 die
release-1.5 run 1           both        PASS, own FAIL   +24.5/+31.7 0          +7.9/+11.6   0 (drt)     0 (207 windows)          99,929 die
release-1.5 run 2           both        sign-off, PASS   +24.5/+25.0 0          +7.9/+11.6   0 (drt)     0 (207 windows)          99,929 die
release-1.5 run 3           both        sign-off, PASS   +24.5/+25.0 0          +7.9/+11.6   0 (drt)     0 (207 windows)          99,929 die
signoff-2026-12-26          both        sign-off, PASS   +24.5/+25.0 0          +7.9/+11.6   0 (drt)     0 (207 windows)          99,929 die
==========================  ==========  ===============  ==========  =========  ===========  ==========  =======================  ==============================

Records
-------

* `slice-2026-12-22-place <slice-2026-12-22-place.rst>`_
* `slice-2026-12-22-gds <slice-2026-12-22-gds.rst>`_
* `slice-2026-12-22-signoff <slice-2026-12-22-signoff.rst>`_
* `slice-2026-12-22-signoff2 <slice-2026-12-22-signoff2.rst>`_
* `top-2026-12-22-trial <top-2026-12-22-trial.rst>`_
* `top-2026-12-22-route <top-2026-12-22-route.rst>`_
* `top-2026-12-22-signoff <top-2026-12-22-signoff.rst>`_
* `top-2026-12-22-signoff2 <top-2026-12-22-signoff2.rst>`_
* `slice-2026-12-22-signoff3 <slice-2026-12-22-signoff3.rst>`_
* `top-2026-12-23-budgets <top-2026-12-23-budgets.rst>`_
* `top-2026-12-23-outline <top-2026-12-23-outline.rst>`_
* `slice-2026-12-23-signoff <slice-2026-12-23-signoff.rst>`_
* `top-2026-12-23-route <top-2026-12-23-route.rst>`_
* `top-2026-12-23-signoff <top-2026-12-23-signoff.rst>`_
* `release-2026-12-23 <release-2026-12-23.rst>`_
* `top-2026-12-24-hold <top-2026-12-24-hold.rst>`_
* `top-2026-12-24-scan <top-2026-12-24-scan.rst>`_
* `top-2026-12-24-strip <top-2026-12-24-strip.rst>`_
* `top-2026-12-24-outline <top-2026-12-24-outline.rst>`_
* `release-2026-12-24 <release-2026-12-24.rst>`_
* `top-2026-12-24-budgets <top-2026-12-24-budgets.rst>`_
* `eco-2026-12-24 <eco-2026-12-24.rst>`_
* `spares-2026-12-24 <spares-2026-12-24.rst>`_
* `clock-2026-12-24 <clock-2026-12-24.rst>`_
* `release-1.4-2026-12-24 <release-1.4-2026-12-24.rst>`_
* `release-1.5-2026-12-25 <release-1.5-2026-12-25.rst>`_
* `signoff-2026-12-26 <signoff-2026-12-26.rst>`_
