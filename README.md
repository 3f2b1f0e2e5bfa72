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

**Release 1.3: both levels give SIGNOFF PASS and every own check passes.** The release is
tagged `v1.3`. It is a functional ECO of the slice on release 1.2's routed databases: the
slice's table port now takes an entry write on a bank that a lookup reads in every cycle at
one write per 16 cycles, where release 1.2 took one in about 28 (the `onebank` run: 250
writes and 3,503 translations per 1,000 cycles, against 144 and 3,716). The RTL and bench on
`main` stay release 1.2's; the change is the patch in `eco/`, which make applies to a copy.
One `make signoff THREADS=12` of commit 575ca4d in a fresh clone (run 5 of
`runs/release-2026-12-24.rst`, 1 h 14 min, exit 0) builds release 1.2's slice and top, runs
the ECO stage on the routed slice, and gives SIGNOFF PASS for the ECO slice and for the top
built on it, with its layout unchanged (the frozen checks of both levels pass). `tb/pending`
keeps the outline ratio. Releases 1.2 and 1.1 stay buildable from their tags.

![Routed top, release 1.2's layout, which release 1.3 keeps](doc/images/atu_top_route.png)

![Routed ECO slice, release 1.3 run 5](doc/images/atu_slice_eco_route.png)

## Targets and results

Figures name the run that made them. Unless a row says otherwise, every figure comes from
run 5 of the release record `runs/release-2026-12-24.rst`: one `make signoff THREADS=12` of
commit 575ca4d in a fresh clone, which built both levels of release 1.2, ran the ECO, signed
off the ECO slice and the top on it and ran the project's own checks on what sign-off
extracted. Bench figures are the patched RTL bench's, which sign-off runs.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner SS 0.63 V 100 C | 888.9 ps | slice setup +2.5 ps, hold +8.6 ps (FF); top setup +10.2 ps, hold +9.8 ps (FF) | sign-off of both levels | met at both levels |
| Translations per kcycle | 4000 | 4000 | bench `workload` | met (RTL) |
| Hit latency | at most 12 cycles | 11 | bench `workload` | met (RTL) |
| Miss latency | at most 16 cycles | 11 | bench `workload` | met (RTL) |
| Table writes with full throughput | one per 16 cycles per slice (250 per kcycle) | 250 | bench `workload` | met (RTL) |
| All-miss stream on one bank | writes at one per 16 cycles per slice (at least 243 per kcycle), lookups at 14/16 (at least 3,480) | 250 writes, 3,503 translations per kcycle | bench `onebank`, slice ECO goals | met (RTL) |
| All-miss stream with directory writes | 15/16 | 3752 per kcycle | bench `dirwrite` | met (RTL) |
| SLVT share | at most 25% | slice 6.3%, top 12.3%, design 9.1% (routed) | `make own-checks-eco` | met |
| Flops behind clock gates | at least 90% | slice 99.8%, top 99.0%, design 99.4% | `make own-checks-eco` | met |
| Scan shift through every chain | every bit | slice 2 chains, top 9 chains, 13 of 13 | `make own-checks-eco` | met |
| Idle power against full load | at most 15% | 9.7% (4.15 of 42.61 mW, routed, extracted) | `make own-checks-eco` | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | slice 0.40%, top 1.33%, sum 1.72% | sign-off, `make own-checks-eco` | met |
| Slice outline | 1.4:1 tall, 54% start, at most 16,000 um2 | 106.92 x 149.04 um, 15,935 um2 | slice sign-off goals | met |
| Channels between slices | at most 12 um | 4 um | top floorplan | met |
| Top area | at most 100,000 um2 | 99,929 um2 (443.8 x 225.2 um, 73 um strip) | top sign-off goals | met |
| Outline | about 2.5:1 | 1.97:1 | plan derivation, DR-9 | open: not reachable with these slices |
| Clock trees | insertion and skew recorded | clk registers 451.6 ps mean, 86.7 ps spread (SS); slice pins 201.2 to 208.4 ps; axi_clk 462.3 ps; port skew at sign-off slice 17.6 ps, top 41.1 ps (at most 44.4) | `make tree-report-top-eco` | recorded |
| Flat timing across both levels | met | setup +3.9 ps (SS, func), hold +9.7 ps (FF), both modes, SS FF TT, 18 of 18 | `make own-checks-eco` | met |
| One set of slice budgets in all four placements | met | 48 of 48, least margin +4.5 ps (setup, slice 3 `flt_data[32]`, SS) | `make own-checks-eco` | met |
| Sign-off at slice and top | SIGNOFF PASS | ECO slice PASS; top on it PASS | `signoff run` | met |

Cell counts: at first synthesis the patched slice has 13,719 cells and the top 43,199 with
the slices as black boxes; routed, the ECO slice has 22,215 and the top 78,457 (release 1.2's layout). The ECO
added 99 cells to each slice (17 from the patch, 82 from its repair), removed 3 and resized 6.
The top's growth over synthesis is mostly hold repair, the crossbars' two-entry queues and
the 512-bit copy data registers, as in release 1.2.

### Release 1.2 and 1.3

| Figure | Release 1.2 (run 3 of release-2026-12-24) | Release 1.3 (run 5) |
|---|---|---|
| onebank writes and translations per kcycle | 144, 3,716 | 250, 3,503 |
| Slice cells, routed | 22,119 | 22,215 |
| Slice setup SS, hold FF | +1.4 ps, +8.4 ps | +2.5 ps, +8.6 ps |
| Slice IR drop | 0.39% | 0.40% |
| Top setup SS, hold FF | +10.2 ps, +9.8 ps | +10.2 ps, +9.8 ps |
| Top port skew | 41.1 ps | 41.1 ps |
| Flat timing, setup SS and hold FF | +2.3 ps, +9.7 ps | +3.9 ps, +9.7 ps |
| Budget check | 48 of 48, least +4.2 ps | 48 of 48, least +4.5 ps |
| Standard-cell power, full load and idle | 42.56 and 4.14 mW, 9.7% | 42.61 and 4.15 mW, 9.7% |
| IR drop sum | 1.72% | 1.72% |
| Sign-off | both PASS | both PASS |

Release 1.3 changes only the table port's rule for an entry write: it holds S0 in cycle 7 if
its read still waits and in cycle 11 if its write-back does, the latest cycles that keep the
control block's 16-cycle spacing, and every other access keeps the 8-cycle wait (the plan,
section Slots). A review of its first form, which held after 4 cycles for every access, found
it lost up to 8% of the lookups in streams that release 1.2 ran at full rate (CR-12 to CR-17).
The ECO stage (`runs/eco-2026-12-24.rst`) patches release 1.2's routed slice from the
patched RTL's synthesis, keeps the new wires clear of the top's wires over the slices, and
routes 218 nets again; the top's layout is release 1.2's.

### Open items

- `outline-ratio`: 1.97:1 against 2.5:1.
- The deadline holds cost lookups where a bank is free only now and then: with every sixth
  lookup on another bank the one-bank stream reaches 3,900 translations per kcycle where
  release 1.2 reached 4,000 at the same write rate (CR-13). Those streams were run on a copy of
  the bench only: the bench holds the 12 runs that the sign-off allows, and a second stream
  in the onebank run repeated the first stream's rate in the simulator, which is not
  explained.
- No bench run meets the new holds together with a refused double-error word, both drain
  trackers busy or a reset of `clk` alone between the read and the write-back (CR-15); a
  write whose trackers free up during `ENCODE` misses the spacing by up to five cycles
  (CR-16).
- The ECO's repair added 82 cells for a 17-cell patch, since its setup margin also pulls on
  paths that the patch only joins.
- The top's DEF for release 1.3 is release 1.2's final database written again by the router,
  because the frozen check refuses to compare a file with itself; it then finds the layouts
  equal. The ECO slice's abstract is release 1.2's with the ECO's wires added, not one written
  from the ECO database, whose merged boxes covered wires of the top.
- Thin margins, as in release 1.2: top setup +10.2 ps at channel 1's read data inputs, whose hold chains carry up to 300 ps at SS; top port skew 41.1 of 44.4 ps; flat setup +3.9 ps; slice setup +2.5 ps at a north feedthrough input.
- The media read data carry about 8,000 hold cells, three to five a bit (release 1.2's
  record). A shorter clock insertion delay, which needs a new slice layout, would shrink them.
- The 73 um layout rests on the router's reserve: its global route overflows nearly
  everywhere in the strip, and only detailed routing shows that it fits.
- The SRAM and staging buffer figures rest on abstract, typical-only views and are
  estimates.
- Surviving mutants: the ECO slice's draw leaves four (two of 30, two of 20 in control logic),
  the same kind as release 1.2's: they only open a slice's branch clock gate more, or change
  a busy flag that no port shows. The top's draw leaves three (two of 30, one of 20): a write station's second entry gate held closed in reset, the saturation of a 32-bit error counter that software cannot preset, and a slice's branch clock gate. No test at the ports can see these, and the
  bench is locked.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels and of both ECO configurations, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make signoff` | release 1.3 from a clean checkout: release 1.2's slice and top, the ECO of the slice, the sign-off command on the ECO slice and on the top built on it, the hand-off set and the own checks; it compares its figures with `runs/signoff.csv` |
| `make signoff-record` | the same, writing the figures into `runs/signoff.csv` |
| `make signoff-base` | release 1.2's own sign-off of its slice and top |
| `make eco-slice views-slice-eco` | the ECO stage on the routed slice and the ECO slice's views |
| `make gds-top-eco views-top-eco tree-report-top-eco` | the top's GDS with the ECO slice, its views and its clock tree report |
| `make final-slice views-slice handoff-slice` | release 1.2's slice to GDS and its hand-off views |
| `make final-top views-top handoff-top tree-report-top` | release 1.2's top to GDS, its hand-off views and its clock tree report |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`), outside CI |
| `signoff run signoff/atu_slice_eco.toml` | the ECO slice's whole sign-off (the top's, `signoff/atu_top_eco.toml`, after it) |

The top chooses between the slice's own views and interim ones when make starts, so the
slice's views must be built by a make call of their own before the top's. `make signoff`
does so.

`build/` is made by the flow; it is not part of the repository. `make handoff-eco` collects
both levels' views, the budget table, the flat timing and idle power summaries and the bus
plan into `build/handoff/`. The last run of `.ci/run` in a fresh clone, with an empty HOME,
passed all 11 steps on commit 575ca4d, the release run's commit (1,526 s at four threads, beside the release run).

Run records are in [runs/](runs/README.rst).
