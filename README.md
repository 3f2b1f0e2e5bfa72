# Manduria-ATU

Manduria-ATU is the fabric-to-device address translator of a CXL 3 G-FAM memory device, in
ASAP7 at 1.125 GHz. Four fabric ports send requests through a crossbar to four hardened
translation slices (`atu_slice`), each with a 64-entry translation cache, its quarter of the
segment directory and of the SEC-DED block table. Translated 96-bit commands leave through
an egress crossbar to four media channels. The top (`atu_top`) also holds a migration copy
engine with its staging buffer and an AXI4-Lite control slave on a half-rate clock. The
design is about 98,000 cells and 38 SRAMs at first synthesis.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

**Both levels give SIGNOFF PASS and every own check passes.** The release is tagged `v1.2`.
One `make signoff THREADS=12` of commit b18718f in a fresh clone (run 3 of
`runs/release-2026-12-24.rst`, 1 h 02 min, exit 0) gives SIGNOFF PASS for the slice and for
the top (99,929 um2, 443.8 x 225.2 um, a 73 um strip), flat timing 18 of 18 and the slice
budget check 48 of 48. `tb/pending` keeps the outline ratio and the one-bank write rate.
Release 1.1 (tag `v1.1`, 135 um strip) stays buildable from its tag.

![Routed top, release run 3 of 2026-12-24](doc/images/atu_top_route.png)

## Targets and results

Figures name the run that made them. Unless a row says otherwise, every figure comes from
run 3 of the release record `runs/release-2026-12-24.rst`: one `make signoff THREADS=12` of
commit b18718f in a fresh clone, which laid out both levels, signed each off and ran the
project's own checks on what sign-off extracted. The tag `v1.2` adds to that commit only
documents and records. The clock tree row is run 1's. Bench figures are the RTL bench's, which sign-off runs.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +1.4 ps, hold +8.4 ps (FF); top setup +10.2 ps, hold +9.8 ps (FF) | sign-off of both levels | met at both levels |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | 14/16 at the highest write rate | 3716 per kcycle | bench `onebank` | listed, writes arrive slower |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 6.2%, top 12.3%, design 9.1% (routed) | `make check-slvt` | met |
| Flops behind clock gates | at least 90% | slice 99.8%, top 99.0%, design 99.4% | `make check-gating` | met |
| Scan shift through every chain | every bit | slice 2 chains, top 9 chains, 13 of 13 | `make check-scan` | met |
| Idle power against full load | at most 15% | 9.7% (4.14 of 42.56 mW, routed, extracted) | `make check-idle-power` | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.39%, top 1.33%, sum 1.72% | sign-off, `make check-ir-sum` | met |
| Slice outline | 1.4:1 tall, 54% start, at most 16,000 um2 | 106.92 x 149.04 um, 15,935 um2 | slice sign-off goals | met |
| Channels between slices | at most 12 um | 4 um | top floorplan | met |
| Top area | at most 100,000 um2 | 99,929 um2 (443.8 x 225.2 um, 73 um strip) | top sign-off goals, `runs/top-2026-12-24-outline.rst` | met |
| Outline | about 2.5:1 | 1.97:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Clock trees | insertion and skew recorded | clk registers 479.4 ps mean, 60.6 ps spread (SS); slice pins 205.3 to 212.6 ps; axi_clk 478.6 ps; port skew at sign-off slice 17.6 ps, top 41.1 ps in run 3 (at most 44.4) | `make tree-report-top` | recorded |
| Flat timing across both levels | met | setup +2.3 ps (SS, func), hold +9.7 ps (FF), both modes, SS FF TT, 18 of 18 | `make check-flat-timing` | met |
| One set of slice budgets in all four placements | met | 48 of 48, least margin +4.2 ps (setup, slice 3 `req_data[39]`, SS) | `make check-budgets` | met |
| Sign-off at slice and top | SIGNOFF PASS | slice PASS; top PASS | `signoff run` | met |

Cell counts: at first synthesis the slice has 13,735 cells and the top 43,199 with the
slices as black boxes; routed, the slice has 22,119 and the top 78,457, or 166,933 in the
whole design, against the requirements' estimate of about 104,000. Most of the top's
growth is hold repair (12,824 cells, of which 8,014 sit at the media read data inputs and 927 at the slice pins), the
crossbars' two-entry queues and the 512-bit copy data registers, two per write station
since release 1.2. The specification explains it.

### Release 1.1 and 1.2

| Figure | Release 1.1 (run 9 of release-2026-12-23) | Release 1.2 (run 3 of release-2026-12-24) |
|---|---|---|
| Die area, strip height | 127,487 um2, 135 um | 99,929 um2, 73 um |
| Top cells, routed | 75,317 | 78,457 |
| Hold cells, routed (HB delay cells among them) | 15,790 (11,198) | 12,824 (5,319) |
| Standard-cell power, full load and idle | 37.39 and 4.05 mW, 10.8% | 42.56 and 4.14 mW, 9.7% |
| Top setup SS, hold FF | +12.1 ps, +7.7 ps | +10.2 ps, +9.8 ps |
| Top port skew | 26.1 ps | 41.1 ps |
| Flat timing, setup SS and hold FF | +8.6 ps, +5.8 ps | +2.3 ps, +9.7 ps |
| Budget check | 48 of 48 | 48 of 48 |
| Top sign-off | OPEN, area goal | PASS |

Release 1.1's hold cells were counted on its flow laid out again at 135 um; its other
figures are run 9's. Release 1.2 made three changes. The media pin stations keep every
media input off the clock gate enables, which had set the worst setup path of every earlier
release (an RTL change after the freeze, reviewed as CR-8 to CR-11). The media read data
registers are clocked ahead of the clk registers' mean, and the scan chains are ordered
against the clock tree before hold repair, which took the scan shift paths from 8,316 hold
cells to 2,373. The detailed route was then clean at every strip from 135 um down to 73 um
(`runs/top-2026-12-24-outline.rst`).

### Open items

- Run 1 of release 1.2 missed flat timing by 15.6 ps and the budget check at three slice
  outputs. The top's layout now holds the slices' outputs to their budgets, holds the media
  and clk scan outputs 40 ps short of theirs, gives late clock gates the SLVT cell and keeps
  clear of the slices' supply shapes beyond their outlines (`runs/top-2026-12-24-budgets.rst`);
  run 2 failed one DRC marker that the last of these fixes. Run 3 passes both checks, with
  little in hand: flat setup +2.3 ps and top setup +10.2 ps, both at channel 1's read data
  inputs, whose hold chains carry up to 300 ps at SS, and top port skew 41.1 of 44.4 ps.
- `outline-ratio`: 1.97:1 against 2.5:1.
- `onebank-rate`: the bench's one-bank write rate against the specification's write slots.
- The media read data still carry 8,014 hold cells in run 3 (6,233 in run 1), three to five a bit. Channel 1's read
  registers found no branch of the clock tree within reach to clock them earlier and need
  about five cells a bit; the others lead the mean by 12 to 19 ps at FF and need one or two
  (`runs/release-2026-12-24.rst`). A shorter clock insertion delay, which needs a new slice
  layout, would shrink the need on every bit.
- The 73 um layout rests on the router's reserve: its global route overflows the capacity
  left after the 25% layer adjustment nearly everywhere in the strip (11,354 tracks), and
  only detailed routing shows that it fits. Strips below 73 um were not tried.
- The SRAM and staging buffer figures rest on abstract, typical-only views and are
  estimates.
- Surviving mutants: the slice's draw leaves four (two of 30, two of 20 in control logic)
  and the top's three (two of 30, one of 20). The slice's four and the top's control
  survivor only open a slice's branch clock gate more, one top survivor breaks the
  saturation of a 32-bit error counter that software cannot preset, and the new one holds
  the second entry's gate of a write station closed in reset, which only changes the write
  data shown while its valid is low. No test at the ports can see these, and the testbench
  is locked.
- The slice's setup slack at SS is +1.4 ps, at a north feedthrough input at its 520 ps
  budget; the sign-off passes it, with little in hand.
- Run 3 built commit b18718f; the tag `v1.2` adds only documents and records to it.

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
plan into `build/handoff/`. `make hold-cells-top` counts the top's hold cells by stage and
port group, and `make port-arrivals-top` gives its port registers' clock arrivals against
the mean. The last run of `.ci/run` in a fresh clone, with an empty HOME, passed all eight
steps on commit e143042, whose code is release 1.2's run 3 (925 s).

Run records are in [runs/](runs/README.rst).
