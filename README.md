# Manduria-ATU

Manduria-ATU is the fabric-to-device address translator of a CXL 3 G-FAM memory device, in
ASAP7 at 1.125 GHz. Four fabric ports send requests through a crossbar to four hardened
translation slices (`atu_slice`), each with a 64-entry translation cache, its quarter of the
segment directory and of the SEC-DED block table. Translated 96-bit commands leave through
an egress crossbar to four media channels. The top (`atu_top`) also holds a migration copy
engine with its staging buffer and an AXI4-Lite control slave on a half-rate clock. The
design is about 94,000 cells and 38 SRAMs at first synthesis.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

**The slice is signed off; the top is signed off on every check but its area goal.** The
release is tagged `v1.1`. One `make signoff THREADS=12` of its code (commit 3624e79) in a
fresh clone (run 9 of `runs/release-2026-12-23.rst`, 1 h 40 min) gives SIGNOFF PASS for the
slice and SIGNOFF OPEN for the top: every check of the top passes, setup, hold, slew, port
skew, the deck, LVS, equivalence, the port audit and IR drop among them, except the
specification's area goal of 100,000 um2, which the routed top misses at 127,487 um2. Three
attempts at a lower strip are recorded (`runs/top-2026-12-23-outline.rst`); none routed below
the 135 um strip. All of the project's own checks pass, the slice budget check in all four
placements among them. The open items are in `tb/pending` and below. The RTL is
frozen at commit 782788f; the shared copy read bus tried as an outline attempt lives on the
branch `copybus` and is not part of this design.

![Routed top, release run 9](doc/images/atu_top_route.png)

## Targets and results

Figures name the run that made them. All runs are at commit 782788f's RTL. Unless a row says
otherwise, every figure comes from run 9 of the release run (`runs/release-2026-12-23.rst`):
one `make signoff THREADS=12` of commit 3624e79 in a fresh clone, which laid out both levels,
signed each off and ran the project's own checks on what sign-off extracted. The tag `v1.1`
adds only documents to that commit. Release 1.1 closes the channels between the slices to
the top's wires and gives the top's last repair a 20 ps setup margin; release 1.0 (tag
`v1.0`, runs 7 and 8) had about 700 um of strip wire in those channels. Bench figures are
the RTL bench's, which sign-off runs.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +1.4 ps, hold +8.4 ps (FF); top setup +12.1 ps, hold +7.7 ps (FF) | sign-off of both levels | met at both levels |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | 14/16 at the highest write rate | 3716 per kcycle | bench `onebank` | listed, writes arrive slower |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 6.2%, top 7.5%, design 6.8% (routed) | `make check-slvt` | met |
| Flops behind clock gates | at least 90% | slice 99.8%, top 99.0%, design 99.5% | `make check-gating` | met |
| Scan shift through every chain | every bit | slice 2 chains, top 9 chains, 13 of 13 | `make check-scan` | met |
| Idle power against full load | at most 15% | 10.8% (4.05 of 37.39 mW, routed, extracted) | `make check-idle-power` | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.39%, top 1.18%, sum 1.57% | sign-off, `make check-ir-sum` | met |
| Slice outline | 1.4:1 tall, 54% start, at most 16,000 um2 | 106.92 x 149.04 um, 15,935 um2 | slice sign-off goals | met |
| Channels between slices | at most 12 um | 4 um | top floorplan | met |
| Top area | at most 100,000 um2 | 127,487 um2 (443.8 x 287.3 um, 135 um strip) | top sign-off goals, `runs/top-2026-12-23-outline.rst` | open: no strip below 135 um routed |
| Outline | about 2.5:1 | 1.54:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Clock trees | insertion and skew recorded | clk registers 463.3 ps mean, 49.0 ps spread (SS); slice pins 205.1 to 209.6 ps; axi_clk 472.6 ps; port skew at sign-off slice 17.6 ps, top 26.1 ps (at most 44.4) | `make tree-report-top` | recorded |
| Flat timing across both levels | met | setup +8.6 ps (SS), hold +5.8 ps (FF), both modes, SS FF TT | `make check-flat-timing` | met |
| One set of slice budgets in all four placements | met | 48 of 48, both modes at SS FF TT; worst setup margin +39.1 ps (SS), worst hold +15.0 ps (TT) | `make check-budgets` | met |
| Sign-off at slice and top | SIGNOFF PASS | slice PASS; top OPEN (area goal only) | `signoff run` | top open |

Cell counts: at first synthesis the slice has 13,735 cells and the top 40,627 with the
slices as black boxes; routed, the slice has 22,119 and the top 75,317, or 163,793 in the
whole design, against the requirements' estimate of about 104,000. Most of the top's growth
is hold repair at the media read data inputs, whose budgets count from the reference
register's early clock while their hold counts from the capturing register's late one, and
the crossbars' two-entry queues and the 512-bit copy data registers; the specification
explains it.

### Open items

- `atu_top:goals:die_area_um2`: 127,487 um2 against 100,000. The strip is limited by pin
  access at its south centre and below slices 1 and 2 at about 110 um; the best attempt,
  the shared copy read bus, left 804 tracks of overflow at 110 um.
- `outline-ratio`: 1.54:1 against 2.5:1.
- `onebank-rate`: the bench's one-bank write rate against the specification's write slots.
- The SRAM and staging buffer figures rest on abstract, typical-only views and are
  estimates.
- Surviving mutants: the slice's draw leaves four (two of 30, two of 20 in control logic)
  and the top's two (one of each), within the bars. The slice's four and the top's control
  survivor only open a slice's branch clock gate more, and the top's other breaks the
  saturation of a 32-bit error counter that software cannot preset; no test at the ports can
  see these.
- The slice's setup slack at SS is +1.4 ps, at a north feedthrough input at its 520 ps
  budget; the sign-off passes it, with little in hand.
- The copy read gates' enables from `med<c>_rd_valid` met setup on this layout with no delay
  buffer ahead of the gates. The tree stage's rule that adds them compares the latest
  register's late arrival with the registers' midway mean, which is stricter than the
  sign-off's port skew, and allowed none here. Run 3 missed that enable by 13.4 ps with none,
  and the first layout with closed channels by 1.3 ps, where the router's last repair had
  seen about +12 ps; that repair now keeps 20 ps of setup margin.
- The top's layout holds only the slice inputs' setup to their budgets, through the budget
  view; the outputs and hold are laid out on the slice's timing view and were met on this
  layout with +39.1 ps (setup, an output) and +15.0 ps (hold) in the budget check.
- Run 9 built commit 3624e79, and the tag `v1.1` adds only documents to it. A clean
  `make signoff` of the tag itself has not been run; for release 1.0, run 8 rebuilt the
  tagged commit to the same layouts and figures as the run its README cited.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each, the hand-off set and the project's own checks |
| `make final-slice views-slice handoff-slice` | the slice to GDS and its hand-off views |
| `make final-top views-top handoff-top tree-report-top` | the top to GDS, its hand-off views and its clock tree report |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`), outside CI |
| `signoff run signoff/atu_slice.toml` | the slice's whole sign-off (the top's after it) |

The top chooses between the slice's own views and interim ones when make starts, so the
slice's views must be built by a make call of their own before the top's. `make signoff`
does so; `make views-slice final-top` in one call lays the top out on the interim views and
then stops at the clock tree stage, which needs the slice's latency view.

`build/` is made by the flow; it is not part of the repository. `make handoff` collects
both levels' views, the budget table, the flat timing and idle power summaries and the bus
plan into `build/handoff/`. The last run of `.ci/run` in a fresh clone, with an empty HOME,
passed all eight steps on commit 3624e79, whose code is release 1.1's (1,047 s).

Run records are in [runs/](runs/README.rst).
