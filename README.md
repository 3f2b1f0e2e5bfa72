# Manduria-ATU

Manduria-ATU is the fabric-to-device address translator of a CXL 3 G-FAM memory device, in
ASAP7 at 1.125 GHz. Four fabric ports send requests through a crossbar to four hardened
translation slices (`atu_slice`), each with a 64-entry translation cache, its quarter of the
segment directory and of the SEC-DED block table. Translated 96-bit commands leave through
an egress crossbar to four media channels. The top (`atu_top`) also holds a migration copy
engine with its staging buffer and an AXI4-Lite control slave on a half-rate clock. The
design is about 98,000 cells and 38 SRAMs at first synthesis, and 158,000 cells routed.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

**Release 1.4: both levels give SIGNOFF PASS and every own check passes.** The release is
tagged `v1.4`, on a commit that adds only documents, run records and pictures to the
release run's commit 056db9d. It is a new layout of both levels from the RTL, which now
holds release 1.3's table port (the patch that release 1.3 applied as an ECO). Both clock
trees were designed again: SLVT buffers and clock gates, an H-tree to the slices from a
buffer at the port, and each media channel's read data registers clocked ahead of the mean
through their gate (the plan, section Clock trees). Both levels carry spare cells for
metal-only changes. One `make signoff THREADS=12` of commit 056db9d in a fresh clone (run 2 of
`runs/release-1.4-2026-12-24.rst`, 66 min, exit 0) builds both levels from the RTL and
gives SIGNOFF PASS for the slice and the top with their figures compared to
`runs/signoff.csv`, and every own check passes. `tb/pending` keeps the outline ratio. Releases 1.3, 1.2 and 1.1
stay buildable from their tags (`v1.3` builds release 1.3's ECO with `make signoff` there).

![Routed top, release 1.4](doc/images/atu_top_route.png)

![Clock wiring of the routed top over its cells, release 1.4](doc/images/atu_top_clock.png)

![Routed slice, release 1.4](doc/images/atu_slice_route.png)

![Clock wiring of the routed slice](doc/images/atu_slice_clock.png)

## Targets and results

Figures name the run that made them. Release 1.4's figures come from the release record
`runs/release-1.4-2026-12-24.rst`: one `make signoff THREADS=12` of commit
056db9d in a fresh clone (run 2), whose layouts equal those of the recording run (run 1),
where the hold cells and tree reports were read. Release 1.3's are from run 5 of
`runs/release-2026-12-24.rst`. Insertion delays are late arrivals at SS, as the slice's
views and the flow's tree report give them.

| Target | Required | Release 1.3 | Release 1.4 | Status |
|---|---|---|---|---|
| Slice `clk` flops, mean insertion at SS | at most 200 ps | 258.4 ps (views; 261.0 in the flow's report) | 197.2 ps (views), 126.8 ps at FF | met |
| Top's own `clk` registers, mean at SS (tree report) | at most 340 ps | 451.6 ps | 381.0 ps, 243.8 ps at FF | missed after three trees (see below) |
| Hold cells on the media read data (`make hold-cells-top`) | at most 4,000 | about 8,000 | 3,690 (573, 603, 1,267, 1,247 for channels 0 to 3) | met |
| Top's routed cells | below 78,457 | 78,457 | 77,149, spare cells included | met |
| Standard-cell power at full load (workload window) | at most 40.5 mW | 42.61 mW | 41.29 mW | missed by 0.8 mW |
| Idle power | at most 4.15 mW, within 15% of full load | 4.15 mW, 9.7% | 4.32 mW, 10.5% | missed by 0.17 mW; share met |
| Setup at SS, top | at least +10 ps | +10.2 ps | +27.1 ps | met |
| Setup at SS, flat run | at least +10 ps | +3.9 ps | +23.6 ps | met |
| Setup at SS, slice | at least +2.5 ps | +2.5 ps | +24.5 ps | met |
| Hold at FF, top, slice and flat | met | +9.8, +8.6, +9.7 ps | +8.2, +7.9, +10.2 ps | met |
| Port skew (at most 44.4 ps) | met | top 41.1 ps, slice 17.6 ps | top 40.7 ps, slice 15.4 ps | met |
| Slice budgets in all four placements | met | 48 of 48, least +4.5 ps | 48 of 48, least +1.8 ps (slice 3 `req_data[48]`, setup SS) | met |
| Static IR drop | 3% in total, 1.0% slice, 2.0% top | 0.40% + 1.33% = 1.72% | 0.39% + 1.66% = 2.05% | met |
| SLVT share | at most 25% | slice 6.3%, top 12.3%, design 9.1% | slice 4.8%, top 17.3%, design 10.9% | met |
| Flops behind clock gates | at least 90% | 99.4% | 99.4% (158 spare flops, clock tied, not counted) | met |
| Scan shift through every chain | every bit | 13 of 13 | 13 of 13 | met |
| Spare cells | about 1% of each level | none | slice 20 groups, 220 cells; top 78 groups, 858 cells | met |
| Translations, latency, table writes | 4,000, 12 and 16 cycles, 250 | 4,000, 11, 11, 250 | 4,000, 11, 11, 250 | met (RTL) |
| All-miss stream on one bank, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,503 with 250 entry writes | 3,503 with 250 entry writes | missed: each entry write takes two lookup slots of its single-port bank |
| All-miss stream with directory writes, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,752 with 250 directory writes | 3,752 with 250 directory writes | missed: each directory write takes a lookup slot |
| One-bank stream with every sixth lookup on another bank, per 1,000 cycles | 4,000 translations with 250 table writes, hit or miss | 3,900 (copy of the bench) | 3,900 (copy of the bench) | missed: a hold taken at its deadline is spent even where the bank would have been free in time (CR-13) |
| Top area, slice outline, channels | at most 100,000 um2, 16,000 um2, 12 um | 99,929, 15,935, 4 | 99,929, 15,935, 4 | met |
| Outline | about 2.5:1 | 1.97:1 | 1.97:1 | open: not reachable with these slices (DR-9) |
| Sign-off at slice and top | SIGNOFF PASS | both PASS | both PASS, figures compared | met |

The slice's tree is seven stages after its pin in SLVT (two of them ICGx2 gates), where
release 1.3 had eight with the RTL's RVT ICGx1 gates and LVT buffers. The top's register
tree is the tree builder's own from the port, in SLVT. It is balanced to its farthest
registers, the fabric ports' input stations at the north edge, 150 um above their gates,
and that sets its depth. A trunk of our own to four taps reached them at 150 ps, but the
builder then balanced no gated branch below the taps (registers from 211 to 513 ps), and a
single buffer at the strip's middle as its root came out 34 ps later than its own tree
(`runs/clock-2026-12-24.rst`). The slices' pins are clocked at 177 to 188 ps, so the
strip's registers would trail them by the slices' 197 ps at about 380 ps in any case.

Power: the shorter trees took about 1 mW off the hold and repair logic, but SLVT clock
cells draw more internal and leakage power. With BUFx16f as the tree's largest buffer the
full-load figure was 42.10 mW and idle 4.86 mW (a layout of the same commit before the
spare cells, checked by the same own check); BUFx12f gave 41.29 and 4.32 mW. No third
attempt was made.

### Open items

- `outline-ratio`: 1.97:1 against 2.5:1.
- The strip registers' 340 ps and the two power targets are missed, as above.
- The slices' H-tree's non-default rule shows as taper in the routed DEF: the router keeps
  wires of a wide rule at the least width, since the vias under them would have to be as
  wide as the metal. The tree stage's estimate of that trunk came out 26 to 35 ps early
  against the routed wires (CK-2, CK-3). The slices' pins differ by 11 ps (slices 0
  and 1 later), where one set of budgets serves all four; the budget check still passes,
  with +1.8 ps least margin.
- The balance between the slices and the strip is judged once, at SS, at the tree stage, and
  the slices' latency files are late-derated while the hook's arrivals are midpoints
  (CK-3). A rebalance on extracted wires was not built.
- A planned branch from the port for a media read gate, the fallback where no tree branch
  leads the mean, lost 10 to 22 ps of lead once routed in the trials. The release run
  needed none (CK-1, CK-7).
- Every clock gate is an SLVT ICGx2 from the tree stage on, so the ECO stage's swap of late
  gates to SLVT has nothing left to swap (CK-6).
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
- No bench run meets the new holds together with a refused double-error word, both drain
  trackers busy or a reset of `clk` alone between the read and the write-back (CR-15). An
  entry write that meets both drain trackers busy, with the first one freeing during its
  `ENCODE` or just after, gives `tbl_accept` nine cycles after that tracker frees, at the
  earliest in cycle 22 (counted from the cycle after `tbl_valid`) instead of 14, because the
  write-back holds S0 only when its count reaches 15 (CR-16).
- Thin margins: slice hold +7.9 ps at its fabric inputs, top port skew 40.7 of 44.4 ps,
  budget margin +1.8 ps.
- The 73 um layout rests on the router's reserve: its global route overflows nearly
  everywhere in the strip, and only detailed routing shows that it fits.
- The SRAM and staging buffer figures rest on abstract, typical-only views and are
  estimates.
- Surviving mutants: the slice's draw leaves four (two of 30, two of 20 in control logic),
  of the same kind as release 1.3's: they only open a slice's branch clock gate more, or
  change a busy flag that no port shows. The top's draw leaves three (two of 30, one of 20):
  a write station's second entry gate held closed in reset, the saturation of a 32-bit error
  counter that software cannot preset, and a slice's branch clock gate. No test at the ports
  can see these, and the bench is locked.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command `signoff`, which is
the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools and
how each step uses them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the slice flow through placement with its checks and equivalence, early sign-off of both levels and the project's own checks |
| `make signoff` | release 1.4 from a clean checkout: both levels from the RTL to GDS, the sign-off command on the slice and then on the top, the hand-off set and the own checks; it compares its figures with `runs/signoff.csv` |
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
passed all 8 steps on commit 056db9d, the release run's commit (1,276 s at four threads,
beside the release run).

Run records are in [runs/](runs/README.rst).
