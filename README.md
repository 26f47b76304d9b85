# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the drain, the
LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros. Both levels hold spare cells.
The block comes in two speed grades in the same outline with the same pins: the 1.125 GHz grade of release 1.3, whose
top's ECO revision adds an interrupt at the end of a capture in metal alone, and the 1.2 GHz grade of release 1.4, built
from the ECO revision's sources.

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_routed.png)

The picture is the routed top of release 1.3's ECO revision, drawn by `flow/lib/picture.tcl` (`make adccal_eco-picture`)
from the layout of run 032; the routed tile is in `doc/images/adccal_tile_routed.png`. The 1.2 GHz grade's routed top,
drawn the same way by `make top_1200` from the layout of run 035, is `doc/images/adccal_1200_routed.png`: the same
floorplan, macros and pins.

## Releases

A release is a commit. Tags stay in the repository where they were made, so a fresh clone names each release by its
commit, and `make signoff` rebuilds it from that commit alone.

| Release | Commit | Figures from | What changed |
|---|---|---|---|
| 1.0 | `b296521` | run 024, `make signoff` from a fresh clone of `5c7f542` | First release: both levels signed off, hand-off views and their checks |
| 1.1 | `ba95f5a` | run 027, `make signoff` from a fresh clone of `66a325a` | Hold repair recovered at its cause (runs 025, 026): 3,219 hold-repair cells in all against 16,494, the tile's port budgets taken from the routed top, the top's chains regrouped by clock leaf, 1.51 mW less power. The block's interface is unchanged. The top is not signed off: its gate-level simulation failed from one random start, on a testbench that counted the power-up reset one edge early (run 027). |
| 1.2 | `e383a12` | run 029, `make signoff` from a fresh clone of `311c9d7` | The testbench counts the power-up reset from the first edge that samples it (run 028), and both levels are signed off. The invariants behind the top's two surviving mutants were proved from reset, but their equivalence proofs ended undecided, so both stay survivors. RTL, layouts and interface unchanged. |
| 1.3 | `0384e35` | run 032, `make signoff` from a fresh clone of `0a4b63b`, hand-off from `f20ad5d` | Spare cells in both levels (run 030), and the top's ECO revision with a capture-done interrupt, made in metal on the base's routed top (run 031). The tile, the base top and the ECO top are signed off, and the ECO revision is handed off. |
| 1.4 | `a710dc9` | run 035, `make signoff` from a fresh clone of `b15ccdd` (its two invariant steps again at `1d78ed1`), hand-off from `3e6033c` | The 1.2 GHz grade in the same outline with the same pins (runs 033, 034): its tile and top are signed off, the top built from the ECO revision's sources and held to the 1.125 GHz routed top's pins and outline. The 1.125 GHz grade is rebuilt with layouts equal to release 1.3's and signed off again. Either grade is handed off. |

The commits after `66a325a` up to `ba95f5a` change only documents and run records, which `make signoff` does not read.
The commits after `311c9d7` up to `e383a12` likewise change only documents and run records. After `0a4b63b` up to
`0384e35`, release 1.3 changes the hand-off's scan chain check and manifest line (`b1532b1`, `f20ad5d`, neither read by
`make signoff`), the documents, the run records and the layout pictures. After `b15ccdd` up to `a710dc9`, release 1.4
changes the hand-off and view check so that they serve either grade (`cfa430a`, not run by `make signoff`), the log
filter of the invariant steps (`1d78ed1`, below), the 1.125 GHz flat timing and loop reports that now name the period
(`3e6033c`), the documents, the run records, the tool table and the layout pictures. The commits after `e383a12` and `0384e35` only name them here; those after `a710dc9` name it and add the CI time of
`ef4b216`.

## Release 1.4

Release 1.4 adds the 1.2 GHz grade: the same function at 833.3 ps, in the same outline with the same pins at the same
places, so that the chip can take either grade in the same slot. Its levels are `adccal_tile_1200` and `adccal_1200`,
with sign-off configurations of their own that include the grade's locked limits. Its tile is the base tile's RTL,
judged by the base testbench, and its top is built from the ECO revision's sources, so the capture-done interrupt is
logic there and the ECO's patched testbench judges it. Both levels give **SIGNOFF PASS** with `signoff/pending` empty,
and their release bars pass (run 035). The grade's top keeps the ports, pin shapes, pin order and outline of the 1.125 GHz routed top in
sign-off's `[frozen]` check. The 1.125 GHz grade stays exactly as released: its RTL, flow files, settings, spares and
ECO are unchanged, and its tile, base top and ECO top are rebuilt with GDS and final DEF equal to release 1.3's
(`make layouts-1.3`) and signed off again. Every step of `make signoff` passed but the two invariant steps, whose proofs
and faults came out as they should while their verdict missed the lines: the make rule's filter did not strip the proof
tool's time stamp before ten in the morning. The filter was fixed (`1d78ed1`) and those two steps passed when run again
in the same clone; no whole fresh-clone run was made after the fix.

The grade was closed by implementation alone. A census of release 1.3's layouts at 833.3 ps (run 033) found 988 failing
endpoints, almost all accumulator carry chains and the lag-sum terms feeding them; the flow aimed at 833.3 ps closed them
in the first placed trial (run 034), with no RTL change, useful skew or register move. Three faults of that trial were
fixed in the grade's own files: the tile takes the 1.125 GHz tile's core rather than one sized from its cells, the hold
stage sizes the scan enable tree's inverters too, and the top keeps 565 ps outside each tile pin (the tile keeps the
same 268 ps behind its pins). One set of constraints serves both grades and takes the period from the grade.

## Speed grades

Setup at SS and hold at FF with 5% OCV and 27 / 8 ps of uncertainty; power at TT on the sustained workload. The 1.125 GHz
figures are release 1.3's (run 032), whose layouts release 1.4 rebuilds unchanged; the 1.2 GHz figures are run 034's,
which the release run repeats (run 035).

| Figure | 1.125 GHz grade (888.8 ps) | 1.2 GHz grade (833.3 ps) | Where |
|---|---|---|---|
| Configurations | `adccal_tile`, `adccal`, `adccal_eco` | `adccal_tile_1200`, `adccal_1200` | `signoff/` |
| Top's sources | base RTL; ECO revision in metal | the ECO revision's sources | |
| Tile: cell area, utilization | 3,249.5 um2, 64.0% | 3,280.9 um2, 64.6% | sign-off `placement` |
| Tile: SLVT share, hold-repair cells | 10.3%, 139 | 10.5%, 124 | `make vt-final`, hold stage |
| Tile: setup, hold | +26.4, +3.9 ps | +25.1, +3.6 ps | sign-off `slack` |
| Tile: power, leakage | 8.035 mW, 26.8 uW | 8.614 mW, 29.9 uW | sign-off `power` |
| Tile: IR drop VDD / VSS | 0.13 / 0.14% | 0.14 / 0.12% | sign-off `ir` |
| Tile: clock insertion, skew SS / FF | 180.1 ps, 12.2 / 11.7 ps | 178.4 ps, 10.8 / 9.9 ps | `make clock-report` |
| Top: cell area, SLVT share, hold-repair cells | 6,068.2 um2, 6.1%, 2,286 | 6,062.1 um2, 5.5%, 2,403 | sign-off, `make vt-final` |
| Top: setup, hold | base +52.2, ECO +31.1; +6.5 ps | +13.9, +9.3 ps | sign-off `slack` |
| Block power; top's leakage | 128.14 mW (ECO 128.15); 0.956 mW | 137.42 mW; 0.948 mW | sign-off `power` |
| Top: IR drop VDD / VSS (limit 2%) | 0.88 / 1.79% | 0.94 / 1.92% | sign-off `ir` |
| Top: `clk` insertion, skew SS / FF | 366.3 ps, 25.7 / 15.6 ps | 359.3 ps, 21.4 / 24.5 ps | `make clock-report` |
| Flat: setup at SS, hold at FF | +22.5, +4.4 ps | +16.5, +3.8 ps | `make flat-timing` |
| Accumulator loops | 384 of 384, worst +38.7 ps | 384 of 384, worst +37.8 ps | `make loop-report` |
| Outline, pins | 448.52 x 179.82 um, tiles 72.306 x 72.360 um | the same; `frozen` against the 1.125 GHz routed top passes | sign-off `goals`, `frozen` |
| Gate-level simulation; mutants, all and control | 24 of 24 at each level; tile 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | the same | sign-off `gatesim`, `mutants` |

The 1.2 GHz grade's VSS drop leaves 0.08 points of the top's 2%. It was estimated on the grade's first placed top before
any closure work (`make ir-estimate ir_level=adccal_1200`): 1.91% at 138.9 mW, with 2% reached at about 145.8 mW, so
about 7 mW was left for closure, and none of it was needed.

## Release 1.3

Release 1.3 gives both levels spare cells and hands off the top's ECO revision, which adds an interrupt at the end of a
capture and was made from the base's routed top in metal alone. The tile, the base top and the ECO top each give
**SIGNOFF PASS** with `signoff/pending` empty, and the release bars pass on all three (run 032). The RTL and the flow
scripts of the base are frozen, so `make` rebuilds the base, and the ECO's RTL and testbench changes are patches in
`eco/` that `make` applies to a copy.

Spare cells stand in nine clusters of 27 in the tile and ten at the top, 1.35% and 1.32% of each level's cells, placed
and fixed in the floorplan stage by `flow/lib/spares.tcl` from the data flow: a grid over the tile's accumulators, and at
the top over the control logic of the east region, beside the capture control and the feeder. Every cluster holds the
mix that the Specification chapter (Spare cells) derives: two scan flops, gates of both polarities, buffers, hold
buffers and the tie cells of their inputs, all RVT. The layout check counts them by kind and cluster against that
chapter, and a copy without one cluster fails it in CI.

The RTL is frozen at commit `fca8a36` and unchanged since. The outline, 448.52 x 179.82 um (80,654 um2, 2.49:1) with
tiles of 72.306 x 72.360 um, is held by the specification's die-area goals (80,700 and 5,240 um2).

| Target | Specification | 1.2 (run 029) | 1.3 base (run 032) | 1.3 ECO (run 032) | Where |
|---|---|---|---|---|---|
| Hold-repair cells, eight tiles and top | at most 4,100 in 1.1 | 3,219 (8 x 114 + 2,307) | 3,399 (8 x 139 + 2,287) | the same, as no cell is added | `make hold-census` |
| Power, sustained workload | below 129.66 mW in 1.1 | 128.16 mW (tile 7.99) | 128.14 mW (tile 8.04) | 128.15 mW | sign-off `power` |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | tile +25.4, top +65.3, flat +18.8 ps | tile +26.4, top +52.2, flat +22.5 ps | top +31.1, flat +22.5 ps | sign-off `slack`, `runs/flat_timing_ss.txt` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +3.5, top +1.6, flat +1.4 ps | tile +3.9, top +6.5, flat +4.4 ps | top +6.5, flat +4.4 ps | sign-off `slack`, `runs/flat_timing_ff.txt` |
| Hold across the tile boundary, flat at FF | slack >= 0 | +32.5 in, +24.1 out | +30.1 in, +20.9 out | the same | `runs/flat_timing_ff.txt` |
| Accumulator loops | no negative slack | 384 of 384, worst +37.8 ps | 384 of 384, worst +38.7 ps | the same | `runs/loop_report.txt` |
| SLVT share after routing | at most 35% per level | tile 9.7%, top 9.4% | tile 10.3%, top 6.1% | the same | `make vt-final` |
| Static IR drop (VDD / VSS) | 1% tile, 2% top | tile 0.16 / 0.12%, top 0.88 / 1.80% | tile 0.13 / 0.14%, top 0.88 / 1.79% | the same | sign-off `ir` |
| Scan chains | 6 per tile, 8 in the top, balanced | tile 714/715, top 1,092/1,093 | the same | top 1,092/1,093, chain 4 gains the new flop | `make scan-shift` |
| Gate-level simulation | all runs from random, ones and zeros | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 | sign-off `gatesim` |
| Cells, eight tiles and top | about 209,000 | 164,232 | 164,238 (tile 17,967, top 20,502) | 164,271 (top 20,535) | sign-off figure `all_levels_cells` |
| Spare cells | 1 to 2% of each level | none | tile 243, top 270 | 8 of the top's in use | `make LEVEL-check` |
| Outline, pins, layers, channels | as specified | held | held | held, and no cell moved | sign-off `goals`, `frozen` |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | bench, `+test=workload` |
| Testbench, coverage, mutants | all pass, 90% lines and branches | pass; top 29 of 30 and 19 of 20 mutants; top coverage 99.71% / 99.28% | the same | the same | sign-off `bench`, `coverage`, `mutants` |
| DRC, LVS, routing | clean | pass | pass | pass | sign-off `drc`, `lvs`, `routing` |
| Clock skew at the registers | no target | tile 11.6 / 11.1 ps, top 19.0 / 16.4 ps (SS / FF) | tile 12.2 / 11.7 ps, top 25.7 / 15.6 ps | the same | `runs/clock_tree.txt` |

The cell row gives the sign-off's own figure, which counts the cells of the synthesized netlists without their tie cells.
The top's synthesized netlist grew by 6 cells because the tile's timing views changed with its spares. What the spares
cost is in run 030: 27.7 um2 in each tile and 30.8 um2 at the top, and about 25 nW of leakage a level. The rest of each
difference comes from the placement that builds around them: the tile gained 25 hold cells, the top lost 20, and the
top's worst setup fell by 13.1 ps to a bank write path.

## ECO revision

The ECO revision adds `CTRL[2]` (`CAPTURE_IRQ_EN`), and `irq` becomes (`STATUS.WINDOW_DONE` and `CTRL.IRQ_EN`) or
(`STATUS.CAPTURE_DONE` and `CTRL.CAPTURE_IRQ_EN`), registered in the `axi_clk` domain as before. In the base `CTRL[2]`
reads 0, which is how firmware tells the revisions apart (Interface chapter). The ECO stage
(`flow/adccal/eco_capture_irq.tcl`, `make adccal_eco`) reads the base's routed top, finds the signals it needs by their
logic function over named registers, reconnects eight spares of cluster c1, the nearest to `CTRL[1]`, and routes the 26
nets whose pins changed again (run 031):

| Spare | Function |
|---|---|
| `spare_c1_SDFHx1_0` | `capture_irq_enable`, on the nearest ungated `clk` leaf, in scan chain 4 between two flops it adds no wire to |
| `spare_c1_AO22x1_0`, `spare_c1_NOR2x1_0` | its next state: load `command_data[2]` on a `CTRL` write, hold, clear at a core reset |
| `spare_c1_NOR3x1_0`, `spare_c1_OR2x2_0` | the capture term of `irq_level`, added to the window term |
| `spare_c1_NAND3x1_0`, `spare_c1_NOR3x1_1`, `spare_c1_AO21x1_0` | the read of `CTRL[2]`, added to the next state of `axi_response_data[2]` |

The ECO's own sign-off configuration (`signoff/adccal_eco.toml`) includes the top's limits unchanged, compares the final
netlist with the patched RTL synthesized again, and holds the layout to the base's in `[frozen]`: ports, placement, base
layers, pins, pin order and outline show no change, and its goals hold with 0 cells added, removed, moved or resized and
26 nets rerouted. The new flop's clock arrives within 1.2 ps of `CTRL[1:0]`'s, its worst hold is +31.6 ps at FF, and
the read of `CTRL[2]` becomes the top's worst setup path at SS (+31.1 ps). The ECO's bench fails on the base's final
netlist, where `CTRL[2]` reads 0, and passes on the ECO's (`make revision-check`). Its `irq` check now also judges from
the edge that the Interface chapter gives after a later core reset first sampled at an even edge, and a copy whose `irq`
falls one AXI edge late fails it (`make late-irq-fault REVISION=eco`).

| Figure | Base | ECO revision |
|---|---|---|
| Cells placed, cell area | 39,639, 6,068.2 um2 | the same |
| Registers | 8,737 | 8,738 |
| Setup at SS, worst path | +52.2 ps, into bank 0 | +31.1 ps, `command_address[13]` to `axi_response_data[2]` |
| Hold at FF | +6.5 ps | +6.5 ps |
| Power | 128.144 mW | 128.146 mW |
| Wire length, vias | 553,515 um, 385,549 | 553,872 um, 385,728 |
| Flat timing, setup at SS and hold at FF | +22.5 and +4.4 ps | the same |
| Mutants, all and control; coverage | 29 of 30, 19 of 20; 99.71% and 99.28% | the same |

## Closed and open

Closed in 1.4: the census of release 1.3 at 833.3 ps by path class (run 033); the 1.2 GHz grade's two levels with
their own setup, floorplan, clock and repair files, one set of constraints whose period follows the grade, spare cells
counted by the layout check, and the drop estimate on its first placed top (run 034); the grade's sign-off with an
empty pending list, `[frozen]` against the 1.125 GHz routed top, and the project's scripts on it (runs 034 and
run 035); the 1.125 GHz layouts rebuilt equal to release 1.3's; the hand-off of either grade; CI's early sign-off of
the grade's levels and its drop-in check; S1 to S5 in the review table. Closed in 1.3: spare cells in both levels, the
ECO revision with its own configuration, `[frozen]` table and goals, and its hand-off (runs 030 to 032).

Open:

- Two mutants of the top survive the sign-off check in both revisions and in the 1.2 GHz grade: `u_capture3.read_pending`
  and `u_regs.capture_wait` stuck at 1. The equivalence proofs from reset ended undecided (`make mutant-proofs`, run
  028), so neither is settled. The invariant on which each rests is proved from reset by an open tool (`make
  invariants`, on both revisions). No port of the top differs under either, so no test through the ports can catch
  them, and the sign-off's design check refuses a bench that reaches inside the design.
- The 1.2 GHz grade's top drops 1.92% on VSS against its 2%. The drop follows the block's power, and reaches 2% at
  about 143 mW by the placed estimate, so a later change that adds about 6 mW uses up the headroom.
- The block cannot tell firmware its grade: `ID` and every register read the same in both grades (Interface chapter).
- Every observation input of the top takes two hold cells where one leaves it 0.5 ps short of the 10 ps margin. Ends fed
  from input ports lost at most 5 ps to sign-off in release 1.0, so a smaller margin there, or a lead of a few ps at
  those registers, would take about 640 cells off in each grade. Neither was run (run 026).
- The base revision's bench, which is locked, still judges `irq` one AXI edge late after a later core reset first
  sampled at an even edge. The ECO's bench, which also judges the 1.2 GHz grade, judges it exactly. The bench's
  `CAL_EN` predictor is up to three cycles stricter than the interface allows, and the RTL meets it (run 028). The
  bench's `capture` run reports no sum checked ("sums checked 0") in both revisions; it was left as it is.
- DRC runs on a sample of 10 um windows; release 1.0's runs covered 60 of the tile's 64 windows and 268 of the top's 810
  (run 023). Release 1.4 was checked on the draws of its own sign-off and release runs (run 035).
- The Liberty view of the top is pessimistic by the clock reconvergence credit on the AXI outputs (up to 43.6 ps at SS
  and 27.9 ps at FF in release 1.3, run 032), and leaves out the mode `shift` and the crossings inside the block
  (Integration chapter). The delivered SDC is compared with its source at SS only. The reset ports are compared for
  presence only.
- Cells in the edge rows reach 0.023 um past the die on the north and south edges; the Integration chapter asks for a
  0.1 um gap there.
- Figures that rest on the SRAM views, which have typical timing and assumed power only, are estimates; the 1.2 GHz
  grade's macro power is the 1.125 GHz allowance scaled by the clock. The bumps are modelled as single points on the M9
  straps.
- The top's global route leaves a few gcell edges of the spine one track over the router's reserve; detailed routing
  ends with no marker.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the lock, design and
bench checks on the ECO revision's patched copy, the power-up runs from random starts and the bench's own checks on their
faults, the proofs of the two mutant invariants with their faults, the tile's flow through placement with its placement
gate (unconstrained endpoints, names that match nothing, illegal macros, unconnected supplies), the equivalence proof of
the placed tile, the early sign-off of both levels, the layout check of the placed tile, and the top's floorplan and
placement with its layout check, a damaged copy that must fail it, and at each level a copy without one spare cluster
that must fail it. For the 1.2 GHz grade it adds the early sign-off of the placed tile and of the top's netlist, the
top's placement, and the drop-in check: sign-off's `frozen` check of the placed grade against the placed 1.125 GHz top
(ports, pin shapes, pin order, outline), and a copy with one pin moved that must fail it. From a fresh clone of
`f1cbb90` with an empty HOME its twenty steps passed in 24 min 8 s, while a sign-off of the 1.2 GHz tile and then a
`make signoff` shared the machine; the grade's four steps took 7 min 34 s of that. The sixteen steps of release 1.3 took 18 min 53 s then. Nothing was moved to `make signoff` for the grade. From a fresh clone of
`ef4b216` on an otherwise idle machine, with an empty HOME and no other environment, the twenty steps passed in 21 min 1 s,
the grade's four in 7 min 27 s.

The release flow is

    make signoff     # every level, the ECO and the 1.2 GHz grade to GDS, the five whole sign-off runs and the project's scripts on each
    make handoff     # the hand-off views of the 1.125 GHz ECO revision into build/handoff, from the signed-off layouts
    make view-check  # the views against the routed levels

`make signoff` ends with a summary in `build/signoff_all/summary.txt` and fails when any step fails, times out or prints
no verdict. It also compares the 1.125 GHz GDS and final DEF with release 1.3's (`make layouts-1.3`). At release 1.4
every step passes (run 035). `HANDOFF_REVISION=base` hands off the 1.125 GHz base revision instead, and
`HANDOFF_GRADE=1200` the 1.2 GHz grade into `build/handoff_1200`; `make view-check HANDOFF_GRADE=1200` checks its views.
Other targets:

| Target | What it does |
|---|---|
| `make tile`, `make top` | a level from synthesis to GDS, its pictures and layout check (the tile also writes its views for the top) |
| `make adccal_tile-signoff`, `make adccal-signoff` | the whole sign-off run of a level |
| `make adccal_eco`, `make adccal_eco-signoff` | the ECO revision from the base's routed top (with its patched copy under `build/eco` and its RTL synthesized again), and its whole sign-off run |
| `REVISION=eco` | the project's scripts below on the ECO revision, with their reports under `runs/eco` |
| `make tile_1200`, `make top_1200`, `make adccal_tile_1200-signoff`, `make adccal_1200-signoff` | the 1.2 GHz grade's levels to GDS, and their whole sign-off runs |
| `GRADE=1200` | the project's scripts below on the 1.2 GHz grade, with their reports under `runs/grade_1200` |
| `make grade-census REVISION=eco`, `make ir-estimate ir_level=adccal_1200` | release 1.3's layouts by path class at 833.3 ps, and the static drop of a placed top scaled by the 1.125 GHz sign-off |
| `make layouts-1.3`, `make drop-in`, `make drop-in-fault` | the 1.125 GHz layouts against release 1.3's hashes, and the placed grade's pins and outline against the placed 1.125 GHz top, with a moved pin that must fail |
| `make eco-timing`, `make revision-check`, `make late-irq-fault REVISION=eco` | the new flop's skew and slack, the ECO's bench on both revisions' final netlists, and a late `irq` clear that must fail |
| `make LEVEL-check-spare-fault` | the layout check of a placed level without spare cluster c4, which must fail |
| `make flat-timing`, `make loop-report` | flat timing across the levels at SS and FF, and the accumulator loop report |
| `make vt-final`, `make clock-report` | SLVT share and clock insertion and skew of the routed levels |
| `make scan-shift`, `make reset-sim` | scan shift through every chain from the chain definitions, and the four-state reset simulation |
| `make LEVEL-check`, `make LEVEL-check-routed` | the layout check of a placed or routed level |
| `make bench-NAME`, `make close-fault` | one bench run on the RTL, and the close run against a feeder that closes late |
| `make power-up-starts`, `make late-trim-fault` | the bench from six random starts, and a late clear of `trim_strobe` that must fail at edge 6 |
| `make reset-probe` | the core reset path through the first edges of a sign-off run's gate-level simulation (`probe_gatesim`, `probe_start`, `probe_root`, `probe_tb`) |
| `make invariants`, `make invariants-fault` | the invariants behind the top's two surviving mutants, proved from reset, and their faults |
| `make mutant-proofs`, `make mutant-proofs-fault` | equivalence proofs of the two surviving mutants from reset (both undecided), and wrong candidates that must differ |
| `make adccal_tile-early`, `make adccal-early` | early sign-off of a placed level |
| `make adccal_tile-equiv` | equivalence proof of the placed tile |
| `make hold-census`, `make power-split` | hold-repair cells by the paths they pad, and each level's power by group, from the sign-off runs |
| `make tile-budgets`, `make hold-correlation`, `make hold-cells` | the tile's least port delays from the routed top, the hold stage's estimate against sign-off of a release build, and the kit's buffers from its Liberty |
| `make handoff-faults`, `make view-check-faults`, `make scan-shift-faults`, `make hold-census-fault`, `make power-split-fault`, `make hold-cells-fault` | each own check on its bad inputs, which must fail |

Every stage saves a database under `build/LEVEL/` (the ECO revision under `build/adccal_eco/`, the 1.2 GHz grade under
`build/adccal_tile_1200/` and `build/adccal_1200/`) and reruns only when the content of its inputs changes. The hand-off
views, what they hold and what they leave out are described in the Integration chapter (Hand-off views).

## Tools

The project needs the installed sign-off command `signoff`, which judges every level; only its `SIGNOFF PASS` counts as
signed off. Synthesis, placement and routing, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. Verilator builds the
testbench, OpenROAD draws the pictures, KLayout streams and reads the GDS, and the ASAP7 platform of
OpenROAD-flow-scripts supplies the kit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the simulation models of the SRAM macros |
| `tb/`, `tests/cases/` | top-level testbench and the bad inputs of the project's own checks |
| `eco/` | the ECO revision's RTL and testbench changes, as patches that `make` applies to a copy |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout flow, hand-off views and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and records |
