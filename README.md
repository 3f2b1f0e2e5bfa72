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
PASS (`runs/slice-2026-12-23-signoff.rst`). The top's whole run gives SIGNOFF OPEN
(`runs/top-2026-12-23-signoff.rst`): every check passes, setup, hold, slew, the deck, LVS,
equivalence, the port audit and IR drop among them, except the specification's area goal of
100,000 um2, which the routed top misses at 127,487 um2. Three attempts at a lower strip are
recorded (`runs/top-2026-12-23-outline.rst`); none routed below the 135 um strip. Of the
project's own checks all pass except the slice budget check, which misses one port group of
one placement by 0.6 ps. The open items are in `signoff/pending` and below. The RTL is frozen
at commit 782788f; the shared copy read bus tried as an outline attempt lives on the branch
`copybus` and is not part of this design.

![Routed top](doc/images/atu_top_route.png)

## Targets and results

Figures name the run that made them. All runs are at commit 782788f's RTL. The slice's
figures come from its sign-off run at commit e4b978d (`runs/slice-2026-12-23-signoff.rst`),
the top's layout figures from run 8 of `runs/top-2026-12-23-route.rst`, and its sign-off
figures from the whole run at commit ac13d09 (`runs/top-2026-12-23-signoff.rst`). The
project's own checks ran on those two runs' outputs at commit 8e31403 (`make own-checks`).

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +7.2 ps, hold +6.4 ps (FF); top setup +30.6 ps, hold +8.4 ps (FF) | slice and top sign-off runs of 2026-12-23 | met at both levels |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | 14/16 at the highest write rate | 3716 per kcycle | bench `onebank` | listed, writes arrive slower |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 7.2%, top 6.8%, design 7.0% (routed) | `make check-slvt` | met |
| Flops behind clock gates | at least 90% | slice 99.8%, top 99.0%, design 99.5% | `make check-gating` | met |
| Scan shift through every chain | every bit | slice 2 chains, top 9 chains, 13 of 13 | `make check-scan` on the routed levels | met |
| Idle power against full load | at most 15% | 11.2% (4.11 of 36.86 mW, routed, extracted) | `make check-idle-power` | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.52%, top 1.18%, sum 1.70% | sign-off runs, `make check-ir-sum` | met |
| Slice outline | 1.4:1 tall, 54% start, at most 16,000 um2 | 106.92 x 149.04 um, 15,935 um2 | slice sign-off goals | met |
| Channels between slices | at most 12 um | 4 um | top floorplan | met |
| Top area | at most 100,000 um2 | 127,487 um2 (443.8 x 287.3 um, 135 um strip) | top sign-off goals, `runs/top-2026-12-23-outline.rst` | open: no strip below 135 um routed |
| Outline | about 2.5:1 | 1.54:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Clock trees | insertion and skew recorded | clk registers 453.6 ps mean, 42.1 ps spread (SS); slice pins 197.1 to 202.3 ps; axi_clk 482.0 ps | `make tree-report-top` | recorded |
| Flat timing across both levels | met | setup +24.1 ps (SS), hold +1.1 ps (FF), both modes, SS FF TT | `make check-flat-timing` | met |
| One set of slice budgets in all four placements | met | 46 of 48; u_slice3 `cmd_data[42]` 0.6 ps over at SS | `make check-budgets` | open |
| Sign-off at slice and top | SIGNOFF PASS | slice PASS; top OPEN (area goal only) | `signoff run` | top open |

Cell counts: at first synthesis the slice has 13,735 cells and the top 40,627 with the
slices as black boxes; routed, the slice has 22,076 and the top 76,540, or 164,844 in the
whole design, against the requirements' estimate of about 104,000. The top's hold repair
added about 17,700 cells, most at the media read data inputs, whose budgets count from the
reference register's early clock while their hold counts from the capturing register's late
one. The top is more than twice the requirements' estimate, mostly in the crossbars'
two-entry queues and the 512-bit copy data registers; the specification explains it.

### Open items

- `atu_top:goals:die_area_um2`: 127,487 um2 against 100,000. The strip is limited by pin
  access at its south centre and below slices 1 and 2 at about 110 um; the best attempt,
  the shared copy read bus, left 804 tracks of overflow at 110 um.
- `check-budgets`: slice 3's `cmd_data[42]` takes 520.6 ps outside the slice against its
  group's 520 ps at SS.
- `outline-ratio`: 1.54:1 against 2.5:1.
- `onebank-rate`: the bench's one-bank write rate against the specification's write slots.
- Weaknesses found and not fixed: some of the strip's wires enter the 4 um channels between
  the slices, which the specification keeps free of signals; flat-timing hold at FF has
  only 1.1 ps in hand; the SRAM and staging buffer figures rest on abstract, typical-only
  views and are estimates; the bus plan's writer counts wire in the channels between slices
  twice in its layer totals and never in its channel column (under 1% of any share).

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

`build/` is made by the flow; it is not part of the repository. `make handoff` collects
both levels' views, the budget table, the flat timing and idle power summaries and the bus
plan into `build/handoff/`. The last run of `.ci/run` in a fresh clone, with an empty HOME,
passed all eight steps on commit 8e31403.

Run records are in [runs/](runs/README.rst).
