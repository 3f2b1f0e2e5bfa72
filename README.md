# Manduria-ATU

Manduria-ATU is the fabric-to-device address translator of a CXL 3 G-FAM memory device, in
ASAP7 at 1.125 GHz. Four fabric ports send requests through a crossbar to four hardened
translation slices (`atu_slice`), each with a 64-entry translation cache, its quarter of the
segment directory and of the SEC-DED block table. Translated 96-bit commands leave through
an egress crossbar to four media channels. The top (`atu_top`) also holds a migration copy
engine with its staging buffer and an AXI4-Lite control slave on a half-rate clock. The
design is about 97,000 cells and 38 SRAMs at first synthesis, and 153,000 cells routed.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

**Release 1.5: both levels give SIGNOFF PASS and every own check passes.** Release 1.5 mends
the joint reset: two resets now count as one only when a rising edge of `axi_clk` finds both
low, decoded once from both pins at the same edge (CR-18, the interface's section "Resets"),
where release 1.4 decoded it twice at different lags and cleared the window, the migration or
the entry protection on resets of each domain alone. The slice's RTL is unchanged and its
layout is release 1.4's. The top is laid out again, and its ECO stage now balances the
register trees against the slices on the routed wires. The release is tagged `v1.5`, on a
commit that adds only documents, run records and pictures to the release run's commit
b417eb2. One `make signoff THREADS=12` of that commit in a fresh clone (run 3 of
`runs/release-1.5-2026-12-25.rst`) builds both levels from the RTL and gives SIGNOFF PASS
for the slice and the top with their figures compared to `runs/signoff.csv`, and every own
check passes. `signoff/pending` lists the outline ratio and the three throughput streams
below. Releases 1.4, 1.3 and 1.2 stay buildable from their tags (`v1.3` builds
release 1.3's ECO with `make signoff` there). Since the tag, the resets run also meets a
table read with `rst_n` at each stage from the slave to the slice and back; one `make
signoff THREADS=12` of commit 8c9a591 gives SIGNOFF PASS at both levels with release 1.5's
figures and every own check passes (`runs/signoff-2026-12-26.rst`).

![Routed top, release 1.5](doc/images/atu_top_route.png)

![Clock wiring of the routed top over its cells, release 1.5](doc/images/atu_top_clock.png)

![Routed slice, releases 1.4 and 1.5](doc/images/atu_slice_route.png)

![Clock wiring of the routed slice](doc/images/atu_slice_clock.png)

## Targets and results

Figures name the run that made them. Release 1.5's figures come from the release record
`runs/release-1.5-2026-12-25.rst`: the recording run (run 2), where the hold cells and tree
reports were read, and the clean `make signoff` of commit b417eb2 (run 3), whose
layouts equal run 2's. Release 1.4's are from run 2 of `runs/release-1.4-2026-12-24.rst`.
Insertion delays are late arrivals at SS, as the slice's views and the flow's tree report
give them. Throughput is measured by the bench on the RTL.

| Target | Required | Release 1.4 | Release 1.5 | Status |
|---|---|---|---|---|
| Slice `clk` flops, mean insertion at SS | at most 200 ps | 197.2 ps (views), 126.8 ps at FF | 197.2 ps, 126.8 ps at FF (same layout) | met |
| Top's own `clk` registers, mean at SS (tree report) | at most 340 ps | 381.0 ps, 243.8 ps at FF | 399.3 ps, 249.5 ps at FF | missed (see below) |
| Hold cells on the media read data (`make hold-cells-top`) | at most 4,000 | 3,690 (573, 603, 1,267, 1,247 for channels 0 to 3) | 4,360 (1,051, 1,454, 836, 1,019) | missed by 360 |
| Top's routed cells | below 78,457 | 77,149, spare cells included | 71,332, spare cells included | met |
| Standard-cell power at full load (workload window) | at most 40.5 mW | 41.29 mW | 41.07 mW | missed by 0.57 mW |
| Idle power | at most 4.15 mW, within 15% of full load | 4.32 mW, 10.5% | 4.09 mW, 10.0% | met |
| Setup at SS, top | at least +10 ps | +27.1 ps | +25.0 ps | met |
| Setup at SS, flat run | at least +10 ps | +23.6 ps | +31.8 ps | met |
| Setup at SS, slice | at least +2.5 ps | +24.5 ps | +24.5 ps | met |
| Hold at FF, top, slice and flat | met | +8.2, +7.9, +10.2 ps | +11.6, +7.9, +8.9 ps | met |
| Port skew (at most 44.4 ps) | met | top 40.7 ps, slice 15.4 ps | top 33.8 ps, slice 15.4 ps | met |
| Slice budgets in all four placements | met | 48 of 48, least +1.8 ps (slice 3 `req_data[48]`, setup SS) | 48 of 48, least setup +15.9 ps (slice 2 `req_data[52]`, SS), least hold +3.0 ps (slice 1 `ft_rsp_out_data[17]`, TT) | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | 0.39% + 1.66% = 2.05% | 0.39% + 1.47% = 1.86% | met |
| SLVT share | at most 25% | slice 4.8%, top 17.3%, design 10.9% | slice 4.8%, top 16.3%, design 10.2% | met |
| Flops behind clock gates | at least 90% | 99.4% (158 spare flops, clock tied, not counted) | 99.4% (top 99.0%, slice 99.8%) | met |
| Scan shift through every chain | every bit | 13 of 13 | 13 of 13 | met |
| Spare cells | about 1% of each level | slice 20 groups, 220 cells; top 78 groups, 858 cells | the same | met |
| Translations, latency, table writes (workload) | 4,000, 12 and 16 cycles, 250 | 4,000, 11, 11, 250 | 4,000, 11, 11, 250 | met (RTL) |
| All-miss stream on one bank, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,503 with 250 entry writes | 3,503 with 250 entry writes | missed: each entry write takes two lookup slots of its single-port bank |
| All-miss stream with directory writes, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,752 with 250 directory writes | 3,752 with 250 directory writes | missed: each directory write takes a lookup slot |
| One-bank stream with every sixth lookup on another bank, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,900 (copy of the bench) | 3,900 (copy of the bench) | missed: a hold taken at its deadline is spent even where the bank would have been free in time (CR-13) |
| Resets of each domain alone, back to back | each acts alone | window, migration or protection lost (CR-18) | resets run passes, with the cases of CR-18 | met (RTL) |
| Top area, slice outline, channels | at most 100,000 um2, 16,000 um2, 12 um | 99,929, 15,935, 4 | 99,929, 15,935, 4 | met |
| Outline | about 2.5:1 | 1.97:1 | 1.97:1 | open: not reachable with these slices (DR-9) |
| Sign-off at slice and top | SIGNOFF PASS | both PASS, figures compared | both PASS, figures compared | met |

The top's register tree is the tree builder's own from the port, in SLVT, balanced to its
farthest registers, the fabric ports' input stations at the north edge, 150 um above their
gates. The tree stage delays it at its root until it trails the slices' clock pins by the
slices' insertion delay, judged on estimated wires, and the ECO stage delays it again on the
extracted wires until it trails the slices' flops by at most 10 ps at SS (the plan, section
Clock trees). In release 1.5 the tree stage estimated the slices' H-tree at 124 ps where it
routed at 175 to 190 ps, so the first layout's registers (345.1 ps) led the slices' flops by
48 ps on the ECO stage's wires, and flat timing and the budget check missed hold by up to
6 ps. Three delay buffers at the root took the registers to 399.3 ps in the flow's tree
report, where they trail the slices' flops by about 19 ps: the ECO stage times its new nets
unwired and found them within 1.3 ps. The 340 ps target is further off than in release 1.4,
which met the slices at 381.0 ps because its tree happened to come out there.

Power: the full-load figure is 0.57 mW over its target, and idle power is now met. The
trees are release 1.4's (SLVT, BUFx12f at most). The top's routed cells fell from 77,149 to
71,332 with the new layout. The hold cells on the media read data rose to 4,360, 360 over
their target, most of them added at the tree and global-route stages, before the ECO stage's
balance. The cause was not traced, and no second layout was tried.

### Open items

- `outline-ratio`: 1.97:1 against 2.5:1.
- Throughput with table writes misses the requirement of 4,000 translations per 1,000
  cycles with 250 table writes, hit or miss, in three streams (`throughput-*` in
  `signoff/pending`). The all-miss stream on one bank gives 3,503 with 250 entry writes, and
  the all-miss stream with directory writes 3,752 with 250 directory writes (bench runs
  onebank and dirwrite), because the banks and the directory are single-port memories and
  each table access takes a lookup slot (DR-7). With every sixth lookup on another bank the
  one-bank stream gives 3,900, since a hold taken at its deadline is spent even where the
  bank would have been free in time (CR-13). That stream was run on a copy of the bench
  only. The slice's sign-off goals (at least 243 writes and 3,480 translations in the
  onebank run) are regression bounds below the measured figures, not the requirement.
- Missed: the strip registers' 340 ps (399.3 ps), full-load power (41.07 mW against 40.5)
  and the media read data's hold cells (4,360 against 4,000), as above.
- The ECO stage's tree balance times its new nets unwired. It found the registers within
  1.3 ps of the slices' flops, and routed and repaired they trail them by about 19 ps in the
  flow's tree report, which costs the strip's latency. The balance is judged at SS only.
- The slices' H-tree's non-default rule shows as taper in the routed DEF: the router keeps
  wires of a wide rule at the least width, since the vias under them would have to be as
  wide as the metal. The tree stage's estimate of that trunk came out 30 to 60 ps early
  against the routed wires (CK-2, CK-3). The slices' pins differ by 15.6 ps at SS (slices 2
  and 3 later), where one set of budgets serves all four; the budget check passes.
- The slices' latency files are late-derated while the tree stage's arrivals are midpoints
  (CK-3).
- A planned branch from the port for a media read gate, the fallback where no tree branch
  leads the mean, lost 10 to 22 ps of lead once routed in the trials. The release run
  needed none (CK-1, CK-7).
- Every clock gate is an SLVT ICGx2 from the tree stage on, so the ECO stage's swap of late
  gates to SLVT has nothing left to swap (CK-6).
- No bench run meets the new holds together with a refused double-error word, both drain
  trackers busy or a reset of `clk` alone between the read and the write-back (CR-15). An
  entry write that meets both drain trackers busy, with the first one freeing during its
  `ENCODE` or just after, gives `tbl_accept` nine cycles after that tracker frees, at the
  earliest in cycle 22 (counted from the cycle after `tbl_valid`) instead of 14, because the
  write-back holds S0 only when its count reaches 15 (CR-16).
- The resets run checks the joint reset by one shared `axi_clk` edge only with the copy held
  before its first read, and after it reads no table: SRAM contents are undefined after a
  joint reset. A joint reset with copy reads in flight needs the media controllers reset
  with it (CR-6), which the bench's media models are not.
- Thin margins: slice hold +7.9 ps at its fabric inputs, slice budget hold +3.0 ps at TT.
- The 73 um layout rests on the router's reserve: its global route overflows nearly
  everywhere in the strip, and only detailed routing shows that it fits.
- The SRAM and staging buffer figures rest on abstract, typical-only views and are
  estimates.
- Surviving mutants: the slice's draw leaves four (two of 30, two of 20 in control logic):
  they only open a slice's branch clock gate more, or change a busy flag that no port shows.
  The top's draw leaves three (two of 30, one of 20): a write station's second entry gate
  held closed in reset, the saturation of a 32-bit error counter that software cannot
  preset, and a slice's branch clock gate. No test at the ports can see these.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make signoff` | release 1.5 from a clean checkout: both levels from the RTL to GDS, the sign-off command on the slice and then on the top, the hand-off set and the own checks; it compares its figures with `runs/signoff.csv` |
| `make signoff-record` | the same, writing the figures into `runs/signoff.csv` |
| `make final-slice views-slice handoff-slice` | the slice to GDS and its hand-off views |
| `make final-top views-top handoff-top tree-report-top hold-cells-top` | the top to GDS, its hand-off views, its clock tree report and its hold cells by group |
| `make image-slice image-top` | the pictures in `doc/images`, placed, routed and the clock wiring |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`), outside CI |

The top chooses between the slice's own views and interim ones when make starts, so the
slice's views must be built by a make call of their own before the top's. `make signoff`
does so.

`build/` is made by the flow; it is not part of the repository. `make handoff` collects
both levels' views, the budget table, the flat timing and idle power summaries and the bus
plan into `build/handoff/`. The last run of `.ci/run` in a fresh clone, with an empty HOME,
passed all 8 steps on commit 8c9a591 (1,885 s at three threads, beside a whole `make
signoff`).

`scripts/eco_patch.py`, `flow/atu_slice/eco.tcl` and `flow/atu_slice/eco_abstract.tcl` made
release 1.3's functional ECO of the routed slice. The present layouts need none of them, no
build or CI step calls them, and they run with `make signoff` at tag `v1.3` (commit
473a61e), whose `eco/eco.mk` drives them.

Run records are in [runs/](runs/README.rst).
