Manduria-ATU design review
==========================

Each row is a fault shown by a concrete case, with its severity, the fix now in the
specification and the run that covers it. DR rows come from the review of the plan, SR
rows from the second review, SP rows from faults found while the specification was
written and by the protocol models, and CR rows from the reviews of the changes after the
RTL freeze (the slices' H-tree, the slice budgets, media read hold, the shared copy read
bus tried on the branch ``copybus``, from CR-8 the media pin stations of release 1.2, and
from CR-12 the table port ECO of release 1.3, CR-18 and CR-19 release 1.5, and CK rows from the review of the clock
trees of release 1.4). Bench runs are named as in the testbench, and model runs
as in the models' Makefile.

.. list-table::
   :header-rows: 1
   :widths: 7 43 9 26 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With ``W`` at 2,048 a write to line 100 goes to the new block. A reset of ``clk``
       alone then clears ``active`` while the table still names the old block, so line 100
       reads stale data and later writes go to the old block.
     - serious
     - The steering state is cleared only by the joint reset. A ``clk`` reset pauses the
       copy, drops reads in flight and resumes from ``W`` (see SP-3 for ``R``).
     - resets, model run migration
   * - DR-2
     - A clock gate whose enable is low during reset keeps its flops at their power-on
       values. A random cache valid bit gives a hit to a random media block, and a credit
       count of 0 holds ``req_ready`` low for ever.
     - serious
     - Every clock gate enable is ORed with its domain's reset.
     - resets on the netlist from random starts, four-state reset simulation
   * - DR-3
     - ``req_ready`` is registered, so in the cycle S0 decides to hold a write the crossbar
       still hands over the next request, which has nowhere to go.
     - serious
     - S0 and every other long hop is a two-entry station with a registered ready.
     - migration, model runs pipeline and pipeline_long
   * - DR-4
     - Entry 300 has two flipped bits and shares word 150 with migrating entry 301. The
       rewrite recomputes the check bits over the corrupt data, and entry 300 then
       translates silently to a wrong block.
     - serious
     - A double-bit error leaves the word unwritten, keeps ``active`` set and raises
       ``ecc_stop`` (or ``TABLE_ERROR`` for a software write).
     - faults
   * - DR-5
     - Four slices at one write per 16 cycles need one write per two ``axi_clk`` cycles. With
       64-bit words in two beats and a 16-bit address the port would need 150% of its write
       channel.
     - serious
     - An 18-bit address maps every entry, one beat carries one entry, and up to 16 writes
       are outstanding (SP-2).
     - workload
   * - DR-6
     - Blocks X and Y share a word. The copy of X ends and rewrites the word, then software
       maps Y by writing the whole word with its stale value of X, which points X back at
       its old block.
     - serious
     - Software writes single entries, the slice merges them into the word, and a write to
       the migrating entry is refused while ``active`` is set.
     - migration
   * - DR-7
     - In a stream that misses on every lookup the directory is read in every cycle, so a
       directory write waited 32 cycles and stalled the shared table port. One bank under a
       stride of 16 blocks behaves the same.
     - serious
     - Each slice parks its write, takes a free cycle within 8 or holds S0 for one. The
       streams without a free cycle run below full rate and stay listed (see SP-1). Release
       1.3 holds for an entry write's two accesses at fixed cycles instead (CR-12).
     - onebank, dirwrite
   * - DR-8
     - Staging macros at the strip centre leave only M6 over them, about 1,220 tracks in a
       72 um strip against about 2,160 wires.
     - serious
     - One staging macro at each end of the strip, pins facing inward, each holding half of
       every line, halfway up the strip.
     - the top's trial global route; the routed top (runs/top-2026-12-22-route.rst), no
       detailed-route violation
   * - DR-9
     - A 464 to 488 um row at 2.5:1 leaves a strip of 27 to 36 um under 157 um slices, less
       than a staging macro and half of what the wiring needs.
     - serious
     - None within the slice rules. The outline is derived at about 2.0:1 and stays an open
       item.
     - the top's trial global route, the floorplan check
   * - DR-10
     - Two pairs with 22 um channels take 110.88 um, and the slice is only about 110.3 um
       wide at 16 cache entries.
     - serious
     - The pair channel is (W - 66.88) / 2 um, at least 20 um.
     - the floorplan check
   * - DR-11
     - A shallow ``axi_clk`` tree against a ``clk`` tree padded to the slices' latency needs
       about 200 ps of hold buffering on every crossing bit.
     - minor
     - The ``axi_clk`` tree is built to the ``clk`` insertion delay at the crossing
       registers.
     - ``make tree-report-top``: axi_clk registers 447 ps mean at SS against clk 439 ps
       (runs/top-2026-12-22-route.rst)
   * - DR-12
     - Without a station at the media port, media ready (440 ps into the cycle) would have
       to reach the slice's queue 360 um away in the same cycle.
     - minor
     - Two-entry stations with registered readies at every long hop.
     - backpressure
   * - DR-13
     - "After the pipeline has drained" never holds at full rate, so a write response could
       wait for ever.
     - minor
     - At each write a drain tracker waits the pipeline depth, then counts down a snapshot
       of the slice's commands in flight, and the answer waits for it.
     - tablewrites, model run response
   * - DR-14
     - With the feedthrough stations on the slice's gated branch, port p's traffic to other
       slices stops while slice p is idle.
     - minor
     - The feedthrough stations have their own clock gates.
     - backpressure
   * - DR-15
     - Overlapping directory ranges let two fabric blocks reach one entry, and a migration
       steers only one of them.
     - minor
     - Overlapping ranges in one slice are forbidden.
     - the reference model rejects them, and no test relies on them
   * - DR-16
     - A one-cycle ``rst_n`` pulse between ``axi_clk`` edges is never seen on the AXI side.
     - minor
     - Each reset is held for at least 16 cycles of its clock.
     - resets
   * - DR-17
     - ``W`` rising on the write command alone lets a request steered to the new block
       overtake the copy's data.
     - minor
     - ``W`` rises when the media port has accepted both the command and its data.
     - migration
   * - DR-18
     - An output queue of 8 against a credit loop of 9 cycles gives 8/9 of full rate.
     - minor
     - The depth is the exact loop plus one. The slice's loop is 7 cycles and its queue 8
       entries.
     - workload
   * - DR-19
     - A table write accepted before a ``clk`` reset could wait for its response for ever.
     - minor
     - A write lost to the reset is answered ``SLVERR``, and a read ``SLVERR`` with data 0.
     - resets
   * - DR-20
     - At ten pins per micron the south edge has no room for the AXI, clock and scan pins.
     - minor
     - Media pins at two tracks' spacing on M5 and M7 use about 58% of the slots under the
       measured slice, and the shared pins sit at the centre.
     - the floorplan check
   * - DR-21
     - The strip's cut left out the engine's command bus.
     - minor
     - The cut is about 2,260 wires and the strip about 73 um.
     - the top's trial global route
   * - SR-1
     - After power-on the banks hold random words, and every entry write reads its word
       first, so most writes find an uncorrectable word. The table can be neither
       initialised nor repaired.
     - serious
     - ``WORD_WRITE`` writes a whole word with fresh check bits and no read.
     - faults
   * - SR-2
     - A write that passed S0 before the migration started waits behind a stalled old
       channel. The first batch's copy read of its line overtakes it, and the write is lost
       from the new block.
     - serious
     - At each fence the owner slice snapshots every write to the old channel that left S0
       before it saw the fence rise, writes from before the start included, and reports
       clear only when they have been accepted.
     - migration, model runs migration and fence
   * - SR-3
     - Software unmaps a media block and reuses it while commands with the old translation
       still wait in a queue, so they land in the reused block.
     - serious
     - A write's response, and the clearing of ``active``, wait until every command
       translated before them has been accepted at its media port.
     - faults, model runs migration, retire, pipeline and response
   * - SR-4
     - A second table write arrives while the slice's one-entry write register still holds
       the first, which is overwritten.
     - serious
     - The control block sends a slice its next operation only after the ``tbl_accept`` of
       the previous one, which frees the register. Writes stay 16 cycles apart.
     - tablewrites, model runs pipeline and spacing
   * - SR-5
     - A ``clk`` reset falls between a copy write's command and its data. The media
       controller pairs the next command with the old data beat, and the copy shifts by a
       line.
     - serious
     - The engine keeps its command, data and read counts through the reset. It first sends
       the missing halves, then drops the owed read beats, and only then issues new copy
       reads.
     - resets, model runs migration and reset
   * - SR-6
     - The cache held only the entry's writable bit, so a hit let a write into a segment
       whose directory word is not writable.
     - serious
     - The cached writable bit is the AND of the segment's and the entry's.
     - faults
   * - SP-1
     - In the one-bank stream an entry write is a read and a write-back on the busy bank,
       so it takes two lookup slots, and the slice runs at 14/16 at the highest write
       rate, not 15/16.
     - minor
     - None in the design. The specification gives 14/16 for entry writes to the stream's
       bank and 15/16 for directory and whole-word writes.
     - onebank
   * - SP-2
     - Each of the AXI slave's four write entries is held from address to response for
       about 24 ``clk`` cycles under full traffic (18 when idle), because the response waits
       for the slice's drain and crosses the clock boundary twice. The port then carries one
       write per 6 ``clk`` cycles, against the one per 4 that four slices at one per 16 need.
     - serious
     - The slice frees its write register with ``tbl_accept`` once the accesses are made,
       and two drain trackers with a response queue of four hold the answers in order, so
       the next operation need not wait for the drain. The AXI slave keeps 16 writes
       outstanding. A write is held for about 45 cycles, so one write per 4 cycles needs
       about 12.
     - workload (``table_writes_per_kcycle`` at least 250), tablewrites
   * - SP-3
     - After a ``clk`` reset with ``R`` returned to ``W``, the engine finishes a copy write whose
       command or data beat alone was accepted, and ``W`` passes the line. A fabric write to
       that line went to the old block after the reset, and the new block keeps the data read
       before it. The migration model found the case with the data beat first.
     - serious
     - ``R`` returns to the first line of which neither half was accepted, and writes to the
       lines before it stay held until the engine has finished them.
     - resets, model runs migration and reset_to_watermark
   * - SP-4
     - A read of the last line waits at S0 while the copy ends. The engine rewrites the entry
       before the owner slice sees ``W`` at 32,768, so the read is steered to the old block
       by the older ``W`` after the rewrite. The drain counts only commands translated before
       the rewrite, ``done`` is set with the read still queued, and it reaches the old block
       after software has reused it.
     - serious
     - The rewrite is made no earlier than the broadcast delay after ``W`` reaches 32,768.
       The path to the SRAM write is six edges longer than the broadcast, so the engine needs
       no wait of its own, and the specification records the margin.
     - model runs migration and early_rewrite, not yet a bench run
   * - CR-1
     - The plan hung the copy channels' read gates higher up the tree to take the media read
       hold, but those 2,048 registers are 40% of the port registers and move the mean with
       them, so they lead it by about 21 ps and still need 10 to 24 ps of delay each.
     - moderate
     - The early gates are not adopted: on the routed top they saved no hold cells and the
       gates' enables from ``med<c>_rd_valid`` missed setup by 20.6 ps. Hold repair gives the
       delay with the kit's delay cells, and the specification states the cost.
     - top-2026-12-23-outline (attempt 2), top sign-off slack
   * - CR-2
     - The slice budgets were measured on a top whose slice pins were clocked 141 to 192 ps
       apart and recomputed as if all sat at the outer slices' arrival, which bounds only one
       direction if the H-tree's arrival differs.
     - moderate
     - The budget check is run again on the routed H-tree top, each slice at its own arrival
       (four pins within 1 ps of each other at the slow corner on the trial tree).
     - check-budgets on the routed top
   * - CR-3
     - The new budgets leave 254 to 384 ps inside the slice and every input and output pair
       sums to more than the period, so any combinational path from a slice input to an
       output would fail, and ``ecc_*`` or ``tbl_done`` driven from logic would not fit.
     - moderate
     - Every slice output comes from a register and no input reaches an output without one;
       the slice's own timing on the new constraints shows it.
     - slice sign-off slack (second run of 2026-12-23)
   * - CR-4
     - On the read bus the READ exit waits 3 or 4 cycles a batch for the bus to empty, up to
       2,048 cycles a block, not 2 or 3, and the block time rests on an unstated media read
       latency.
     - minor
     - For the branch: correct the figures and wait only on short batches. The migration runs
       took 85,307 to 90,759 cycles for a block, under the 150,000 bound.
     - migration, scenarios and faults on the branch
   * - CR-5
     - If a read bus station's valid bit sat behind its data gate, a half would stay valid and
       be written into slot after slot, and READ would never end.
     - minor
     - On the branch the valid bits are ungated registers beside the gated data; the bench
       checks every line's data after each copy.
     - migration runs on the branch
   * - CR-6
     - The joint reset clears the owed read count while a media controller still owes beats,
       which the next copy from that channel takes as its first lines.
     - minor
     - The specification requires the media controllers to be reset with the joint reset.
     - none: the bench's media model is reset with the design
   * - CR-7
     - The staging macros' height above the south edge was given as 43.2 um for any strip,
       which at 73 um would put the macro 17 um into the slice row.
     - minor
     - The specification gives the rule (nearest multiple of 4.32 um to half the strip less
       half the macro), which the macro placement script applies.
     - floorplan check of the top, macros in sign-off
   * - CR-8
     - The rule lets media inputs reach only single-bit registers, but the owed read count,
       the kept command and data counts and ``W`` are wider and move on media handshakes. A
       read beat handed over at the edge where a reset of ``clk`` alone takes hold would be
       lost from the owed count if its registered pulse were cleared by ``rst_n``, and
       ``DROP`` would then wait forever for a beat the controller no longer owes.
     - serious
     - The specification states that these counts move only on the channel's registered
       accept pulses, which a reset of ``clk`` alone never clears, and never on the pins
       themselves.
     - resets (its three bounded waits), model run migration
   * - CR-9
     - The stations' cost was given as about 2,500 cells, but a second 512-bit entry and its
       output selects for each channel come to about twice that, and the stations take no
       hold delay off the read data, which comes from the derates on the tree.
     - moderate
     - The specification gives the cost from synthesis (2,072 registers and 2,572 cells,
       since the E station already had two entries) and claims no hold saving for the
       stations. The read data's hold is taken by the capture registers' clock arrivals and
       counted on the routed top.
     - synthesis counts, top-2026-12-24-hold
   * - CR-10
     - An entry that loads whenever the write pointer selects it and it is empty would be
       clocked in every idle cycle, 2,432 flops in all, in the idle window as well.
     - moderate
     - An entry loads only on a transfer from the strip side, its registered valid with the
       station's ready.
     - check-idle-power, check-gating
   * - CR-11
     - With two entries and a registered free flag the engine might never meet a full
       station, so the rewind of a lost line could not fire and its mutants would survive.
     - minor
     - None needed: with the media ready low for two cycles both entries fill, the free flag
       falls, and a line that the staging read pipeline delivers meanwhile is lost and read
       again, as before.
     - migration runs with back-pressure, branch coverage
   * - CR-12
     - The first form of the release 1.3 change held S0 after 4 waiting cycles for every
       access and asked for an entry write's write-back slot in ``MERGE`` whenever the read
       had needed a hold. In streams that release 1.2 ran at full rate it held S0 where a
       free cycle would have come in time: with every fifth lookup on another bank the
       one-bank stream fell from 4,000 to 3,860 translations per 1,000 cycles (every sixth
       3,752, every eighth 3,668), and directory writes with a hit every sixth lookup from
       4,000 to 3,901, which gained nothing since their rate was met before.
     - serious
     - Only entry writes change. Their read holds S0 in cycle 7 if still waiting and their
       write-back in cycle 11 if not yet made, the latest cycles that keep the 16-cycle
       spacing; every other access keeps the 8-cycle wait. Every fifth lookup elsewhere:
       3,997; every eighth: 3,998; directory writes: 4,000.
     - onebank, dirwrite; the streams with free cycles only in a copy of the bench (below)
   * - CR-13
     - A hold taken at its deadline is spent even when the bank would have been free in
       time, since the bank of the lookup that reaches S2 two cycles later is not known yet.
       With every sixth lookup on another bank the lookups reach 3,900 per 1,000 cycles,
       where release 1.2 reached 4,000 at the same write rate; with every ninth or more no
       free cycle comes in time and release 1.2 missed the write rate.
     - moderate
     - None in this ECO: the plan lists streams that leave a bank only rare free cycles
       beside the two without any.
     - a copy of the bench only (below)
   * - CR-14
     - The first form's early hold required room in the response queue, which is always there
       in ``MERGE`` because the read needed it and nothing is pushed before the write-back. A
       mutant that drops the term could never be caught.
     - minor
     - The term is gone; the write-back asks only for a free drain tracker.
     - mutants
   * - CR-15
     - No bench run meets the new holds together with a refused double-error word, both
       drain trackers busy in ``MERGE``, or a reset of ``clk`` alone between the read and the
       write-back. On a directed testbench of the table port alone, with the first form of
       the change, a refused word spent its hold and answered as before, a busy tracker
       deferred the write-back's hold, and a reset in ``MERGE`` or ``ENCODE`` left the port
       idle with the word unchanged. On the final form the same scenarios ran without a
       collision, but their reset and tracker cycles were set for the first form and were
       not moved to the new hold cycles.
     - moderate
     - Listed. The directed testbench is not kept in the project, and the bench has no
       such run.
     - resets, faults and scenarios run without errors on the patched RTL
   * - CR-16
     - In an all-miss stream on one bank, two entry writes to the bank keep both drain
       trackers busy while the media ports hold back ``cmd_done``. A third entry write to
       the bank, whose first tracker frees during its ``ENCODE`` or just after, misses its
       early hold, since the write-back holds S0 only when its count reaches 15. Its
       ``tbl_accept`` comes nine cycles after the first write's ``tbl_done`` frees the
       tracker, at the earliest in cycle 22 (counted from the cycle after ``tbl_valid``)
       rather than 14.
     - minor
     - None: drains longer than two write periods hold back the writes in any case.
     - none in the bench
   * - CR-17
     - A table write interrupted by a reset of ``clk`` alone is answered ``SLVERR``, but its
       SRAM write may already have been made, as in release 1.2.
     - minor
     - The interface notes say so, and that software writes the entry again.
     - resets
   * - CR-18
     - Two resets that share no sampling edge acted as the joint reset in part. With
       ``axi_rst_n`` first high again at an ``axi_clk`` edge and ``rst_n`` first low at that
       edge, the copy engine abandoned the migration and the ``clk`` copy of the window
       became 0, so every request in the window faulted as out of window. With ``rst_n`` one
       edge later the window was lost and the entry protection moved to slice 0 entry 0.
       In the other order, one shared ``axi_clk`` edge cleared the migration but kept the
       window and the protection. The joint reset was decoded in two places from the two
       resets at different lags.
     - serious
     - One ``axi_clk`` register samples both pins at the same edge and clears every state
       that only the joint reset clears, clock gate enables included. The interface states
       that one shared ``axi_clk`` edge makes the joint reset.
     - resets
   * - CR-19
     - The tree stage estimated the slices' H-tree at 124 ps at SS in release 1.5's first
       layout, and routed it came out at 175 to 190 ps. The strip's registers, delayed only
       to the estimate, led the slices' flops by 48 ps on extracted wires. Both levels still
       gave SIGNOFF PASS, but flat timing missed hold by 1.9 ps at ``med2_wr_data[501]``,
       whose budget it counts from the mean over both levels, and the budget check missed
       the slices' hold budgets by 3.1 to 5.8 ps.
     - serious
     - The ECO stage measures both on its extraction and delays the register trees at their
       roots until they trail the slices' flops by at most 10 ps at SS. It times the new
       nets unwired, and routed they leave the registers about 19 ps later than that.
     - flat timing, budgets, ``make tree-report-top``
   * - CK-1
     - Planned branches trimmed to 20 ps more lead than the window (the first form of
       release 1.4) left 361 of channel 1's 512 read data registers 44.5 to 46.1 ps ahead
       of the mean at SS in the trial t10 (``read_data[209]`` worst), outside the 44.4 ps
       port window. The routed loss of lead ran from 10 ps (channel 1) to 22 ps (channel 0),
       so no fixed allowance holds.
     - major
     - Planned branches are trimmed to the same window as tree branches, at most 38 ps
       ahead at the tree stage. Measuring the leads at FF as well and trimming again on the
       extracted database were not done.
     - clocks (port skew at SS and FF), ``make tree-report-top``
   * - CK-2
     - The slices' H-tree's non-default rule shows as taper in the routed DEF, so its wires
       have the default width, and the tree-stage estimate, which takes every clock net on
       M5, put the slice pins 26 to 35 ps earlier than the routed wires.
     - major
     - The plan no longer claims the double width. The trunk is not delayed on that
       estimate any more (see CK-3). The router keeps wires of a wide rule at the least
       width, since the vias under them would have to be as wide as the metal.
     - ``make tree-report-top``, flat timing, budgets
   * - CK-3
     - The balance rule added the slice views' late-derated latency (196.7 ps) to
       midpoint arrivals, a bias of 9.4 ps at SS, and judged it once at SS on tree-stage
       estimates. In t10 both delay loops fired, and once routed the slices' flops sat 7 ps
       behind the strip at SS and 10 ps at FF, where the tree stage had them 18.5 ps ahead.
     - major
     - The trunk's delay loop was removed, so only the register tree is delayed, as in
       release 1.3. The ECO stage rebalances the register trees on extracted wires (CR-19).
       The frame of the latency file is open.
     - flat timing, budgets, slack
   * - CK-4
     - The plan's slice table summed to 192 and 120 ps where it said 200 and 130; the
       hold-need table used late-derated T; the lead at FF of planned branches came out
       at 0.8 to 0.9 of that at SS, or more, not 0.6 to 0.7; three comments named old
       buffer sizes or spans.
     - minor
     - Tables and comments rewritten from the release run's reports, in one frame.
     - plan, Clock trees
   * - CK-5
     - Capture registers on tree branches share about 30 ps of clock path with the
       reference register, which the timer credits, so the hold-need formula overstates
       their need; a planned branch gives that credit up.
     - minor
     - The plan says so. The planned branch stays the fallback only.
     - ``make hold-cells-top``, slack (hold at FF)
   * - CK-6
     - Every ICG of both levels becomes an SLVT ICGx2, so the ECO stage's swap of slow
       gates to SLVT (gate_vt.tcl) now finds nothing to swap, and the size change had not
       been through equivalence.
     - minor
     - Sign-off's rtl and equiv items of both levels judge the swapped netlists in the
       release run. An upsizing step for late enables was not added.
     - equiv, rtl, slack (gating checks)
   * - CK-7
     - Shift paths out of a planned group into a tree-clocked neighbour launch 29 to 46 ps
       early at SS with no shared path, which costs hold cells in scan mode.
     - minor
     - Not traced. The release run has no planned branch.
     - ``make hold-cells-top``, check-scan, slack (hold in scan mode)
   * - CK-8
     - The SLVT trees' leakage and internal power and the drop at the H-tree's branch
       buffers, where release 1.3's worst drop sat, were not judged for the new trees.
       BUFx16f leaks about ten times more in SLVT than in LVT.
     - minor
     - Judged in the release run (power, idle power, ir, IR sum). The trees use BUFx12f at
       most, and BUFx16f only on the slices' H-tree and planned branches. No
       electromigration limit exists in the kit's LEF.
     - power, ir, check-idle-power, check-ir-sum

The streams of CR-12 and CR-13 were run on a copy of the bench whose one-bank run sends
every fifth, sixth, eighth, ninth or twelfth lookup to another bank. That run is not in the
bench, which holds the 12 runs that the sign-off allows. A second stream within the onebank
run on a copy first seemed to repeat the first stream's rate. The cause was the copy: the
bench's throughput task clears its measurement window only when the scoreboard is built,
once a simulation, so a second call counted nothing in its own window and printed the
first stream's counts again. The bench calls it once, and its figures stand. On the
copy, the final rule gives 3,997, 3,900, 3,998, 3,658 and 3,603 translations per 1,000
cycles with 250 writes, and the same within 3 as second streams once the window is cleared; the first form gave 3,860, 3,752 and 3,668
for the first three, and release 1.2 gave 4,000 for those three and missed the write rate
for the last two.
