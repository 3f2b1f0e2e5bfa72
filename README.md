# Manduria-ATU

Manduria-ATU is the fabric-to-device address translator of a CXL 3 G-FAM memory device, in
ASAP7 at 1.125 GHz. Four fabric ports send requests through a crossbar to four hardened
translation slices (`atu_slice`), each with a 64-entry translation cache, its quarter of the
segment directory and of the SEC-DED block table. Translated 96-bit commands leave through
an egress crossbar to four media channels. The top (`atu_top`) also holds a migration copy
engine with its staging buffer and an AXI4-Lite control slave on a half-rate clock. The
design is about 94,000 cells and 38 SRAMs at first synthesis.

![Routed slice](doc/images/atu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

**The slice is signed off; the top is not.** The slice's whole sign-off run gives SIGNOFF
PASS (`runs/slice-2026-12-22-signoff3.rst`). The top is routed with no router violation and
reaches GDS and its hand-off views (`runs/top-2026-12-22-route.rst`). Its first whole
sign-off run failed on items that the flow of commit 8a53c86 fixes (`runs/top-2026-12-22-signoff.rst`).
The second whole run (`runs/top-2026-12-22-signoff2.rst`) was stopped unfinished at this
landing: slack, power, IR, LVS, structure, crossings and routing pass there, 76 pins over
the slew limit fail, and the deck, the port audit and mutants had not ended. Flat timing
across both levels meets. The items still open are in `signoff/pending`; the next step is a
scripted ECO stage on the routed top for the slew misses. The RTL is frozen at commit 782788f
(see the specification's section on the freeze).

![Routed top](doc/images/atu_top_route.png)

## Targets and results

Figures name the run that made them. All runs are at commit 782788f's RTL. The slice's
figures come from its sign-off run on commit 8a53c86, the top's layout figures from the
flow of commit 8a53c86 (stage reports in `build/atu_top/base/final`), and its sign-off
figures from the second run, on that layout and commit d9ff06a's pending list.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +24.0 ps, hold +6.3 ps (FF); top setup +3.9 ps, hold +8.7 ps (FF) | `runs/slice-2026-12-22-signoff3.rst`, `runs/top-2026-12-22-signoff2.rst` | met at both levels |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | 14/16 at the highest write rate | 3716 per kcycle | bench `onebank` | listed, writes arrive slower |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 0.7%, top 5.6%, design 3.2% (routed) | `make check-slvt` | met |
| Flops behind clock gates | at least 90% | slice 99.8%, top 99.0%, design 99.5% | `make check-gating` | met |
| Scan shift through every chain | every bit | slice 2 chains, top 9 chains, 13 of 13 | `make check-scan` on the routed levels | met |
| Idle power against full load | at most 15% | 10.6% (4.04 of 38.19 mW, routed, extracted) | `make check-idle-power` on the second top run | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.77%, top 1.18% (VDD) | `runs/slice-2026-12-22-signoff3.rst`, `runs/top-2026-12-22-signoff2.rst` | met at each level; `check-ir-sum` not run on the top |
| Slice outline | 1.4:1 tall, 54% start | 106.92 x 149.04 um, 1.394:1, 53.2% | slice flow | width set by the 20 um pair channel |
| Channels between slices | at most 12 um | 4 um | top floorplan | met |
| Top outline | strip set by its congestion | 443.8 x 287.3 um, 1.54:1, 135 um strip | `runs/top-2026-12-22-route.rst` | routed, 0 router violations |
| Outline | about 2.5:1 | 1.54:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Clock trees | insertion and skew recorded | clk registers 439 ps mean, 45 ps skew (SS); axi_clk 447 ps, 12 ps | `make tree-report-top` | recorded |
| Flat timing across both levels | met | func SS setup +4.4 ps, FF hold +8.7 ps, both modes, SS FF TT | `make check-flat-timing` on the second top run | met |
| One set of slice budgets in all four placements | met | misses by up to 147.5 ps (setup) and 67.8 ps (hold) | `make check-budgets` | open |
| Sign-off at slice and top | SIGNOFF PASS | slice PASS; top FAIL at its first run, second run not ended (electrical fails) | `signoff run` | top open |

Cell counts: at first synthesis the slice has 13,760 cells and the top 40,561 with the
slices as black boxes; routed, the slice has 20,833 and the top 82,452, or 165,784 in the
whole design, against the requirements' estimate of about 104,000. The top's hold repair
alone added about 14,000 cells, mostly at the media read data inputs. The top is more than
twice the requirements' estimate, mostly in the crossbars' two-entry queues and the 512-bit
copy data registers; the specification explains it.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks |
| `make final-slice views-slice handoff-slice` | the slice to GDS and its hand-off views |
| `make final-top views-top handoff-top tree-report-top` | the top to GDS, its hand-off views and its clock tree report |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`), outside CI |
| `signoff run signoff/atu_slice.toml` | the slice's whole sign-off (the top's after it) |

`build/` is made by the flow; it is not part of the repository. The last run of `.ci/run`
in a fresh clone, with an empty HOME, passed all eight steps on commit 330736d.

Run records are in [runs/](runs/README.rst).
