Top, second sign-off run
========================

The second whole sign-off run of the top (``signoff run signoff/atu_top.toml -j 8
--record``), on the layout of the flow of commit 8a53c86 and the pending list of commit
d9ff06a. The layout is the first one routed on the slice views with their pin windows and
on the slice with a tie for each constant output. The run was started beside the slice's
own sign-off and the CI run, so its deck and port audit ran slowly; it had not ended when
it was stopped at the landing, and the checks below are those it had judged by then.

=============  ==========  =========================================================
Check          Verdict     Figure or finding
=============  ==========  =========================================================
slack          PASS        worst setup +3.9 ps (func, SS), hold +8.7 ps (func, FF)
power, ir      PASS        static drop 1.18% on VDD and 1.07% on VSS
lvs            PASS        the four shorts of the first run are gone
structure      PASS        unread AXI4-Lite bits listed; scan_out[8] has one driver
crossings      PASS        the slices' constant outputs as a static crossing
gatesim,       PASS
bench,
coverage,
routing
electrical     FAIL        76 pins over the 320 ps slew limit at SS, worst 342.5 ps;
                           med0_rd_valid and med0_wr_ready meet logic unbuffered
equiv, rtl     OPEN        the slices' rewired scan_in pins (8 macro inputs); rtl also
                           left 3 registers of the control block undecided
drc, sdc,      not ended   the deck had checked 124 of its 261 windows, none with
clocks,                    M6.W.2 or V7.M7.EN.1
constrained,
exceptions,
mutants
=============  ==========  =========================================================

Setup at SS now meets in sign-off (+3.9 ps against -10.6 ps in the first run), after
repairs that kept 20 ps in hand. Slew got worse (76 pins against 31) although repair kept
15% in hand: the misses sit on repeater chains of the copy buses, which the detailed
route lengthened after the last repair. They need a repair on the extracted top, as a
scripted ECO stage on the routed database, which does not exist yet.

The project's own checks on this layout, reading what this run extracted:

===========================  =======  ==============================================
Check                        Result   Figure
===========================  =======  ==============================================
check-flat-timing            PASS     18 of 18; func SS setup +4.4 ps, func FF hold
                                      +8.7 ps, both modes at SS, FF and TT
check-idle-power             PASS     idle 4.04 mW is 10.6% of 38.19 mW
check-scan                   PASS     13 of 13 chains shift every bit
check-gating, check-slvt     PASS     99.5% of flops gated, 3.2% SLVT in the design
check-budgets                FAIL     6 of 48; each slice is clocked 71 to 166 ps
                                      later than its budgets assume
===========================  =======  ==============================================

The budget check fails although flat timing meets: the top feeds each slice's clock pin
ahead of its registers by the slice's mean insertion delay, while the slice's port budgets
count from the mean arrival at its own registers as the slice alone sees it, so the
budgets miss by up to 147.5 ps (setup, SS) and 67.8 ps (hold, SS). Either the budgets are
re-derived for the clock offset that the top gives, or the top's tree is balanced to the
budgets' reference instead of the mean insertion.
