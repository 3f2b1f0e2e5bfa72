eco-2026-12-24: functional ECO of the slice for the one-bank write rate
=======================================================================

Cause
-----

Release 1.2's onebank run took 144 entry writes per 1,000 cycles in all four slices, 36 a
slice, where the control block offered one per 16 cycles a slice (250 in all). On a bank
that a lookup reads in every cycle, an entry write waited 8 cycles for its read, held S0,
waited two more for the bubble, and then did the same for its write-back, since the wait
count was cleared between the two. A write took about 28 cycles, so ``tbl_accept`` came far
too late for the control block's 16-cycle spacing. The bench printed the rate but asserted
none for this run.

The patch's bench change (``FIGURE onebank_table_writes_per_kcycle`` and an error below 97% of
one write per 16 cycles a slice) on release 1.2's RTL:

.. code-block:: text

   FIGURE onebank_translations_per_kcycle 3716
   FIGURE onebank_table_writes_per_kcycle 144
   ERROR cycle 10025: onebank: 432 entry writes taken in 3000 cycles, below one per 16 cycles in each slice
   BENCH FAIL

The slice ECO's sign-off configuration keeps this as a ``[[fault]]``: the patch without its
RTL part must fail the bench.

Change
------

The change is ``eco/onebank_write_slots.patch``, which make applies to a copy of ``rtl/`` and
``tb/`` (``make eco-sources``). Every access other than an entry write keeps the 8-cycle
wait. An entry write keeps its wait count from the read to the write-back and holds S0 only
at the latest cycles that keep the spacing: in cycle 7 if its read is still waiting and in
cycle 11 if its write-back is (the plan, section Slots). Its write-back asks in ``MERGE`` or
``ENCODE`` only when a drain tracker is free.

Rules tried on the RTL bench first (simulator, figures per 1,000 cycles):

==========================================  ============  ==========  =================
Rule                                        onebank       onebank     dirwrite
                                            translations  writes      translations
==========================================  ============  ==========  =================
release 1.2 (8-cycle wait for each access)  3,716         144         3,752
write-back asked for ahead, 8-cycle wait    3,559         223         not run
the same with a 7-cycle wait                3,533         236         not run
the same with a 6-, 5- or 4-cycle wait      3,503         250         3,751 (4 cycles)
deadlines at cycles 7 and 11 (release 1.3)  3,503         250         3,752
==========================================  ============  ==========  =================

The review took the 4-cycle form (the first form) apart, as CR-12 to CR-17 of the design
review record: in streams that give the bank a free cycle every few lookups it held S0 where
release 1.2 had found a free cycle in time, and lost up to 8% of the lookups (CR-12). The
deadline rule keeps them (3,997 per 1,000 cycles with a free cycle every fifth lookup, on a
copy of the bench that is not part of it). All 12 bench runs pass on the patched RTL, with
the workload at 4,000 translations, 250 writes and 11-cycle latency.

Netlist patch
-------------

``scripts/eco_patch.py`` compares release 1.2's routed netlist (``6_final.v``) with the
synthesis of the patched RTL on 4,096 random states. Of 6,485 compared points (register next
states, clock gate enables, macro inputs, outputs) 15 differ: the four wait count bits, and
through S0's admission the credits, ``s1_valid``, the S0 station's state and the clock gate
enables of the S0 station and of S1. Two routed nets mend them all:

- ``_08480_``, the old S0 hold, is replaced by the patched netlist's hold (15 new cells);
- ``_13930_``, the wait count's clear, by its new form (2 new cells).

The patch adds 17 cells, moves 4 pins and removes 3 gates left without loads (``_16820_``
AND4, ``_16825_`` OR3, ``_22164_`` INV). The sign-off's equivalence check proves the ECO
netlist against the patched RTL's synthesis, and its RTL check against the patched RTL.

ECO stage
---------

``flow/atu_slice/eco.tcl`` (``make eco-slice``) reads release 1.2's final database, applies
the patch, places the new cells at the middle of their pins, removes the fillers, repairs,
legalises the new cells with every start cell locked, fills, and routes the touched nets
again (global route incremental, their wires destroyed, detailed route). The flow's last
stage then extracts, reports and streams the GDS, and the views are written as for
release 1.2.

The patch's cells came from synthesis at their smallest sizes and hung on routed nets whose
drivers had been sized for their old loads. The first ECO of this rule left setup at -140.3 ps
in the router's timer: an INVxp33 of the state decode now drove seven pins (215 ps slew) on
the path from ``u_table.state[1]`` through the new hold into the S0 station's clock gate
enable. The stage therefore repairs on estimated wires with every cell held except the new
ones and the gates that drive them (registers keep their sizes, so the clock tree keeps its
loads), at a setup margin of 20 ps.

========================================  ============================================
Step                                      Router's timer, SS setup / FF hold (ps)
========================================  ============================================
release 1.2's final database              -0.0 / +10.4
patch applied, estimated wires            -162.6 / +11.0
repaired, estimated wires                 +0.6 / +11.0
routed again, extracted                   +2.9 / +10.5
========================================  ============================================

The repair added 82 cells (81 of them buffers and inverters on the new cells' nets and the
nets of their drivers) and resized 6 start gates in place, so the ECO adds 99 cells in all
and removes 3. The stage routed 218 nets again, with no detailed-route violation; the
sign-off counts 465 nets whose wiring changed, since the detailed router also moves
neighbours. The worst path before and after lies outside the patch, at a north
feedthrough input.

The top is routed over the slices wherever release 1.2's abstract leaves room, on M2 to M7.
The first top sign-off on the ECO slice found three of its nets shorted to ECO wires inside
slices 1 to 3 (LVS) and 35 shorts and spacing faults in its routing check. Two changes
followed:

- ``flow/atu_top/slice_cover.tcl`` writes the top's wires and vias over the four slices in
  slice coordinates, and the ECO's routing takes those on M2 to M6 and V1 to V5 as
  obstructions, 0.15 um wide of each metal box (9,641 of them). At the layer's spacing alone
  the routing check still failed, since the abstract grows every shape of the slice and
  merges the new ones with the old.
- The ECO slice's abstract is release 1.2's with the wires of the 215 nets that the ECO
  routed again added as they are (5,962 boxes, ``flow/atu_slice/eco_abstract.tcl``). Its pins
  and outline are release 1.2's, which the frozen check keeps.

After both, the top's LVS, routing and frozen checks pass on the ECO slice.

The top's DEF for release 1.3 is its final database written again by the router
(``flow/atu_top/write_def.tcl``), since the frozen check refuses a start that is the final
file itself ("frozen.start is the final layout itself"). Against release 1.2's DEF it then
passes 25 of 25 items: ports, netlist, clock tree, placement, base layers, pins, pin order,
outline and the wiring of M1 to M9 with their vias.

Sign-off
--------

Slack before and after, and the ECO's figures, from the sign-off runs of release 1.2 (run 3
of the release record) and of release 1.3 (runs 4 and 5 of the same record):

==========================================  =======================  =======================
Figure                                      Release 1.2              Release 1.3
==========================================  =======================  =======================
slice setup SS / hold FF (ps)               +1.4 / +8.4              +2.5 / +8.6
slice port skew (ps)                        17.6                     17.6
slice IR drop                               0.39%                    0.40%
slice cells, routed                         22,119                   22,215
cells added / removed / resized / moved     none                     99 / 3 / 6 / 0
nets whose wiring changed                   none                     465
top setup SS / hold FF (ps)                 +10.2 / +9.8             +10.2 / +9.8
top port skew (ps)                          41.1                     41.1
flat timing, setup SS / hold FF (ps)        +2.3 / +9.7              +3.9 / +9.7
budget check, least margin                  48 of 48, +4.2 ps        48 of 48, +4.5 ps
onebank writes / translations per kcycle    144 / 3,716              250 / 3,503
==========================================  =======================  =======================

Both levels give SIGNOFF PASS. The slice's equivalence (ECO netlist against the patched
RTL's synthesis), RTL, frozen and goals checks pass, and its one ``[[fault]]`` (the patch
without its RTL part) fails the bench as it must. Mutants: 93.3% of 30 and 90% of 20 in
control logic in the slice, with the four survivors of release 1.2's kind.

What was not done
-----------------

- No spare cells: the slice has none, so the ECO adds cells and changes the base layers.
  The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and the clock tree;
  the three removed gates are its exceptions.
- The repair buffers more nets than the patch needs, since the setup margin also pulls on
  paths that the patch only joins. A lower margin was not tried in the release flow.
- The streams with free cycles of CR-12 and CR-13 are not bench runs (design review record).
