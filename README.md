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

**The design is not signed off.** The slice's whole sign-off run passed every check but
mutants (19 of 30 caught against 26). The top is placed at a 135 um strip without overflow
at placement and with +84 ps of placed setup, but its global route still reports 287
congested gcell edges (`runs/top-2026-12-22-trial.rst`), and after its first clock tree
the hold buffers at the slices' inputs overflow the global route, so the top has not
reached GDS or a sign-off run. The cause and the next step are in the same record. Open
items are in `signoff/pending`.

## Targets and results

Figures name the run that made them; all runs are at commit 782788f's RTL unless stated. The top's placement figures come from the flow of commit 7faf156.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +22.6 ps, hold +5.1 ps (FF) | `runs/slice-2026-12-22-signoff2.rst` | slice met; top not routed |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | 14/16 at the highest write rate | 3716 per kcycle | bench `onebank` | listed, writes arrive slower |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 3.8%, top 6.1% (placed) | `make check-slvt` | met at slice, top placed only |
| Flops behind clock gates | at least 90% | slice 99.8%, top 98.7% | `make check-gating` | met |
| Idle power against full load | at most 15% | 6.8% (synthesized netlists, no tree) | `make check-idle-power` trial | estimate only |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.76% | `runs/slice-2026-12-22-signoff2.rst` | top open |
| Slice outline | 1.4:1 tall, 54% start | 106.92 x 149.04 um, 1.394:1, 53.2% | slice flow | width set by the 20 um pair channel |
| Channels between slices | at most 12 um | 4 um | top trial floorplan | planned |
| Top outline | strip set by its congestion | 443.8 x 287.3 um, 1.54:1, 135 um strip | `runs/top-2026-12-22-trial.rst`, run `none` | open: 287 congestion reports |
| Outline | about 2.5:1 | about 2.0:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Flat timing across both levels | met | not run | `make check-flat-timing` | open |
| Sign-off at slice and top | SIGNOFF PASS | slice FAIL on mutants only; top not run | `signoff run` | open |

Cell counts at first synthesis: slice 13,726 at 64 cache entries, top 38,557 with the slices
as black boxes. The top is more than twice the requirements' estimate, mostly in the
crossbars' two-entry queues and the 512-bit copy data registers; the specification explains
it.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make final-slice views-slice handoff-slice` | the slice to GDS and its hand-off views |
| `make synth-top` and the top's targets in `flow/atu_top/rules.mk` | the top |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`), outside CI |
| `signoff run signoff/atu_slice.toml` | the slice's whole sign-off |

`build/` is made by the flow; it is not part of the repository.

Run records are in [runs/](runs/README.rst).
