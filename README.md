# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the drain, the
LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros. Both levels hold spare cells.
The block comes in two speed grades in the same outline with the same pins, 1.125 GHz and 1.2 GHz. Release 1.5 is a
power recovery of both grades with the same function, interface, outline and pins: both grades' tops are built from the
ECO revision's sources, the tile gates its term registers and the upper bits of its accumulators, the result banks stand
on a VSS bump row, and leakage is recovered on global routes (section Release 1.5: power recovery).

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks across the VSS bump row at y = 50 um](doc/images/adccal_routed.png)

The picture is the routed 1.125 GHz top of release 1.5, drawn by `flow/lib/picture.tcl` (`make top`) from the
layout of runs 037 and 038; the routed tile is in `doc/images/adccal_tile_routed.png` and the 1.2 GHz top, drawn the same way by
`make top_1200`, in `doc/images/adccal_1200_routed.png`: the same floorplan, macros and pins.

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
| 1.5 | `e2ef14c` | run 038, `make signoff` from a fresh clone of `c827c3a` (with `ce39909` pulled in), release bars and hand-off at `389b7d1` and `4abdbda`; runs 036, 037 | Power recovery of both grades in the same outline, pins and interface: the tile's term registers gated on valid beats and its accumulators split into gated upper bits (proved equal to release 1.4's tile), both tops from the ECO revision's sources, the result banks on the VSS bump row, leakage recovery. Logic power 12.7% and 13.9% lower at peak and 13.7% and 15.2% lower on the typical window (1.125 and 1.2 GHz); the 1.2 GHz top's VSS drop 1.72% on the peak window, where release 1.4 misses its 2% with 2.004%. All four configurations signed off and their release bars passed; either grade is handed off. |

The commits after `66a325a` up to `ba95f5a` change only documents and run records, which `make signoff` does not read.
The commits after `311c9d7` up to `e383a12` likewise change only documents and run records. After `0a4b63b` up to
`0384e35`, release 1.3 changes the hand-off's scan chain check and manifest line (`b1532b1`, `f20ad5d`, neither read by
`make signoff`), the documents, the run records and the layout pictures. After `b15ccdd` up to `a710dc9`, release 1.4
changes the hand-off and view check so that they serve either grade (`cfa430a`, not run by `make signoff`), the log
filter of the invariant steps (`1d78ed1`, below), the 1.125 GHz flat timing and loop reports that now name the period
(`3e6033c`), the documents, the run records, the tool table and the layout pictures. After `c827c3a` up to `e2ef14c`, release 1.5
adds the 1.2 GHz top's sign-off records (`ce39909`, which run 038 pulled in before that top's record check), the reports
that `make signoff` writes under `runs/` and the routed pictures, equal to run 038's (`389b7d1`), a mended hand-off fault
(`4abdbda`, not run by `make signoff`), the documents and run records, and CI in two lanes with stamps written through
a file of their own process (`c09bf49`): the stamps hold the same text as before, so no stage reruns, but `make signoff`
was not run again after that change. The commits after `e383a12` and `0384e35` only name them here; those after `a710dc9` name it and add the CI time of
`ef4b216`; those after `e2ef14c` name it. `cec20a3` and `1f9f731` change only the Interface, Integration and Specification chapters
and the review table: they now state that the pass-through stages are on the scan chains, so `pass_out` carries scan data
in shift, and they give the read latency of a bank or capture read with nothing to wait for, how `CAL_EN` abandons a
window, reset entry counted by edges, which transactions a core reset answers with SLVERR, when a register write acts and
how the `STATUS` busy bits, counters and sticky flags follow their events. `36e8c05` changes one sentence of the
Interface chapter: the SLVERR example of a core reset now names a `SUM` low-word read, and a high-word read, which makes
no bank access, completes like a register read. The RTL, the netlists and every figure are unchanged.

## Release 1.5: power recovery

After release 1.4 the block was made to draw less power in both grades, with the same function, interface, outline and
pins, for the next chip. `make signoff` from a fresh clone of `c827c3a` (run 038, with the 1.2 GHz top's sign-off records
of `ce39909` pulled in before that top's record check) rebuilt both grades from the RTL and
gave **SIGNOFF PASS** for `adccal_tile`, `adccal`, `adccal_tile_1200` and `adccal_1200`, with `signoff/pending` empty,
and every one of its steps passed: the project's scripts on both grades, both power windows, the power targets, the
tile's proof and test, and the layout digest. `signoff run --release` passes on all four, and either grade is handed
off with its views checked (run 038). Every figure that sign-off records equals run 037's, where the revision was first
signed off.

Power is now taken on two windows of the testbench's runs, each from the first beat to the last (Specification,
section Power): the peak window of the `workload` run (1000 beats per 1000 cycles) and the typical window of the `gaps`
run (359 per 1000). The targets judge the logic power, the top's own cells and eight tiles without the macros, whose
power is the kit's stand-in model and an allowance. Release 1.4 was measured the same way first (run 036).

| Figure | 1.125 GHz, release 1.4 | 1.125 GHz, release 1.5 | 1.2 GHz, release 1.4 | 1.2 GHz, release 1.5 | Target |
|---|---|---|---|---|---|
| Logic power, peak window | 119.09 mW | 104.02 mW (−12.7%) | 128.38 mW | 110.57 mW (−13.9%) | at least 6% below |
| Logic power, typical window | 57.60 mW | 49.68 mW (−13.7%) | 61.88 mW | 52.50 mW (−15.2%) | at least 10% below |
| One tile, peak / typical | 11.82 / 5.39 mW | 9.92 / 4.39 mW | 12.72 / 5.75 mW | 10.59 / 4.68 mW | |
| Top's own cells, peak / typical | 24.52 / 14.46 mW | 24.65 / 14.59 mW | 26.65 / 15.86 mW | 25.86 / 15.03 mW | |
| Block power with the macros, peak | 164.70 mW | 149.63 mW | 176.96 mW | 159.15 mW | |
| Top's static drop, peak window, VDD / VSS | 1.182 / 1.874% | 1.003 / 1.617% | 1.272 / **2.004%** | 1.070 / 1.719% | at most 1.9% |
| Leakage, tile / top's own cells | 25.5 / 52.6 uW | 20.2 / 14.5 uW | 28.7 / 45.2 uW | 18.9 / 14.6 uW | no higher |
| Setup at SS: tile, top, flat | +26.4, +31.1, +22.5 ps | +16.1, +27.1, +11.1 ps | +25.1, +13.9, +16.5 ps | +13.7, +1.8, +1.4 ps | no negative slack |
| Hold at FF: tile, top, flat | +3.9, +6.5, +4.4 ps | +2.3, +6.9, +2.8 ps | +3.6, +9.3, +3.8 ps | +3.5, +4.2, +4.4 ps | no negative slack |
| SLVT share, tile / top | 10.3 / 6.1% | 7.0 / 0.3% | 10.5 / 5.5% | 6.9 / 0.4% | at most 35% |

Release 1.5 draws 95.29 mW at 1.125 GHz and 101.07 mW at 1.2 GHz on the typical window with the macros' assumed power,
which the stand-in model gives alike on both windows (run 038). Run 037 sets both releases side by side by unit, group,
cells, area, hold cells, clock tree and loop report, and gives what each change bought. Release 1.4's figures on the
windows are run 036's; its slack and SLVT figures are those of its sign-off (runs 032, 034).

**Release 1.4 misses its 2% drop limit at full-rate traffic in the 1.2 GHz grade: its top drops 2.004% on VSS on the
peak window (run 036).** Its sign-off figure of 1.92%, and every earlier release's power and drop figure in this file,
were taken at the average of the whole `workload` run, which includes its set-up, sum checks and idle tail; release
1.4's block drew 137.42 mW that way at 1.2 GHz against 176.96 mW on the peak window.

What changed, each for a cause that the census named (run 036): the tile's upper accumulator bits have a clock gate of
their own that opens only on a restart or a carry that differs from the term's sign, and its term registers load only
on valid beats (proved equal to release 1.4's tile register by register, `make tile-power-proof`, and tested alone with
full-scale terms, carries on a window's last beat and a window of 2^24 beats, `make tile-sums`); both tops are built from
the ECO revision's sources; the result banks are centred on the VSS bump row at y = 50 um; and leakage is recovered on
global routes by moving cells to slower Vt where 25 ps of setup remain. The tile keeps release 1.4's die and pins, with a
core that starts at 60%. Both tops give release 1.4's digest of die, row grid and pins (`make layout-digest`), and the
1.2 GHz top keeps the 1.125 GHz top's ports, pins, pin order and outline in sign-off's `[frozen]`.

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

## Speed grades in release 1.4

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

## ECO revision of release 1.3

This is the metal change of release 1.3, which releases 1.3 and 1.4 rebuild from their commits. Since the power
recovery both grades' tops are built from its sources through the normal flow, and the metal stage has left the build.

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

Closed after 1.5, in the documents only (`cec20a3`, `1f9f731`, `36e8c05`): the pass-through in scan shift, the port behaviour
that the Interface chapter left open, and the SLVERR example of a core reset for a `SUM` high-word read, as the paragraph
under Releases lists. Closed in 1.5 (runs 036 to 038): release 1.4
measured on the peak and typical windows, by unit, group and gated clock,
with its worst drop split by unit; the tile's gated terms and split accumulators, proved equal to release 1.4's tile
and tested alone; both tops from the ECO revision's sources with one set of flow files for both grades; the bank row on
the VSS bump row; leakage recovery; all four configurations signed off from a fresh clone with the logic power, drop
and leakage targets met in both grades (`make power-targets`); the release bars of all four; the hand-off of either
grade with its scan chains shifted on the delivered netlists; P1 to P7 in the review table. Closed in 1.4: the 1.2 GHz
grade in the same outline with the same pins (runs 033 to 035). Closed in 1.3: spare cells in both levels and the ECO
revision with its hand-off (runs 030 to 032).

Open:

- Release 1.4 misses its 2% drop limit at full-rate traffic at 1.2 GHz (2.004% on VSS, run 036); a chip that keeps
  release 1.4 keeps that.
- Two mutants of the top survive the sign-off check: `u_capture3.read_pending` and `u_regs.capture_wait` stuck at 1.
  The equivalence proofs from reset ended undecided (`make mutant-proofs`, run 028), so neither is settled. The
  invariant on which each rests is proved from reset by an open tool (`make invariants`). No port of the top differs
  under either, so no test through the ports can catch them, and the sign-off's design check refuses a bench that
  reaches inside the design.
- Leakage recovery spends setup slack: the tiles sign off at +16.1 and +13.7 ps against +26.4 and +25.1 ps in release
  1.4, and flat setup at 1.125 GHz fell from +22.5 to +11.1 ps (runs 037, 038).
- The 1.2 GHz grade keeps little setup slack: +1.8 ps at the top's sign-off and +1.4 ps flat at SS, on the
  pass-through inputs, against +13.9 and +16.5 ps in release 1.4. The top's leakage recovery took those paths down to
  its 25 ps margin on global routes, which the routed wires then used up (run 037). A larger margin at the top, where
  little leakage is left to win, was not tried.
- The 1.125 GHz tile takes 736 hold cells against 139 in release 1.4 and 166 in the 1.2 GHz tile, 545 of them from
  the hold stage's second pass; the cause was not traced (run 037). They are in the power figures.
- The drop estimate of the placed tops (`make ir-estimate`) was run after sign-off, on the placed databases, and not
  before the clock tree was built, as the plan asked. The 1.125 GHz top is its own calibration, so its estimate equals
  sign-off by construction; the 1.2 GHz top's gives 1.72% on VSS, as sign-off does, but puts the worst node on
  `u_bank1` where sign-off puts it on `u_tile0` (run 038).
- A top's sign-off run made without its tile's sign-off run counts each tile at 0 mW in `power`, which then passes;
  only `levels` fails (74.44 mW against 159.15 mW at 1.2 GHz, run 038). The logic power takes each tile from the tile's
  own run of the same window, so it does not rest on what the top's run gives its tiles.
- The bench does not check as bounds what the Interface chapter gives since `cec20a3`: the response latency of the
  AXI4-Lite slave (four AXI cycles for a register, six for a bank or capture read with nothing to wait for), the edges
  of reset entry, `CAL_EN` cleared and set again with no beat between, and the eight-cycle lag of the counters, sticky
  flags and busy bits. Around a core reset it requires SLVERR of a transaction accepted before the core logic enters
  reset and answered after, but accepts SLVERR or OKAY for one answered in the cycles between the pin's fall and that
  entry, so the boundary the chapter now gives is not checked, for a `SUM` low-word read or a high-word read. Its AXI
  checker does check that a presented response stays stable until its handshake. No simulation was run for that change.
- The block cannot tell firmware its grade: `ID` and every register read the same in both grades (Interface chapter).
- Every observation input of the top takes two hold cells where one leaves it 0.5 ps short of the 10 ps margin; a
  smaller margin there would take about 640 cells off in each grade. Not run (run 026).
- The base testbench, which judges the tile and is locked, still judges `irq` one AXI edge late after a later core reset
  first sampled at an even edge; the ECO's bench, which judges both tops, judges it exactly. The bench's `CAL_EN`
  predictor is up to three cycles stricter than the interface allows, and the RTL meets it (run 028). The bench's
  `capture` run reports no sum checked ("sums checked 0"); it was left as it is.
- Sign-off's `rtl` check rests 288 of the tile's 12,898 compare points, the lag-sum terms behind the multipliers, on
  20,000 random cycles rather than a proof, as in release 1.4. The tile's own proof covers the gated registers.
- DRC runs on a sample of 10 um windows: each sign-off and release run of release 1.5 covered 36 of a tile's 64
  windows and 162 of a top's 810 (run 038); release 1.0's runs covered 60 and 268 (run 023).
- The Liberty view of the top is pessimistic by the clock reconvergence credit on the AXI outputs (up to 43.6 ps at SS
  and 27.9 ps at FF in release 1.3, run 032), and leaves out the mode `shift` and the crossings inside the block
  (Integration chapter). The delivered SDC is compared with its source at SS only. The reset ports are compared for
  presence only.
- Cells in the edge rows reach 0.023 um past the die on the north and south edges; the Integration chapter asks for a
  0.1 um gap there.
- Figures that rest on the SRAM views, which have typical timing and assumed power only, are estimates; the 1.2 GHz
  grade's macro power is the 1.125 GHz allowance scaled by the clock. The bumps are modelled as single points on the M9
  straps.
- The top's global route leaves a few gcell edges one track over the router's reserve, 6 at 1.125 GHz and 8 at
  1.2 GHz (run 038); detailed routing ends with no marker.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the tile and on the top (the ECO
revision's patched copy, which both grades share), the power-up runs from random starts and the bench's own checks on
their faults, the proofs of the two mutant invariants with their faults, the tile's flow through placement with its
placement gate (unconstrained endpoints, names that match nothing, illegal macros, unconnected supplies), the
equivalence proof of the placed tile, the early sign-off of both levels of both grades, the layout checks of the placed
tile and top with their faults, the drop-in check (sign-off's `frozen` check of the placed 1.2 GHz top against the placed
1.125 GHz top, and a copy with one pin moved that must fail it), the layout digest of both placed tops against release
1.4's with its fault, and the tile's proof against release 1.4's tile and its own test of the sums. The twenty-one steps
run in two lanes side by side, the function checks (their sign-off runs on 6 cores) and the layout checks (the flow on
its 8 threads), after the ECO revision's sources are made; each lane stops at its first failed step, and CI fails when
either lane fails or gives no count. From a fresh clone of `c09bf49` on an otherwise idle machine CI took 17 min 25 s,
the function lane being the longer; the same steps one after another took 26 min 19 s at `4abdbda` (run 038). A step
named in the lists without a rule of its own would pass as an empty target; every listed step has one.

The release flow is

    make signoff     # both grades' levels to GDS, the four whole sign-off runs, the typical-window runs and the project's scripts
    make handoff     # the hand-off views of the 1.125 GHz grade into build/handoff, from the signed-off layouts
    make view-check  # the views against the routed levels

`make signoff` ends with a summary in `build/signoff_all/summary.txt` and fails when any step fails, times out or prints
no verdict; from a fresh clone it took 225 min, beside the release runs and the hand-off (run 038). `HANDOFF_GRADE=1200` hands off the 1.2 GHz
grade into `build/handoff_1200`; `make view-check HANDOFF_GRADE=1200` checks its views. Other targets:

| Target | What it does |
|---|---|
| `make tile`, `make top`, `make tile_1200`, `make top_1200` | a level from synthesis to GDS, its pictures and layout check (the tiles also write their views for the tops) |
| `make adccal_tile-signoff`, `make adccal-signoff`, `make adccal_tile_1200-signoff`, `make adccal_1200-signoff` | the whole sign-off run of a level, on the peak power window |
| `GRADE=1200` | the project's scripts below on the 1.2 GHz grade, with their reports under `runs/grade_1200` |
| `make power-windows`, `make power-windows-fault` | the power windows written again from both benches, against `signoff/windows/`, and a moved bound that must be found |
| `make power-typical`, `make power-census-all` | the four typical-window power runs, and the census by unit and group of every window run |
| `make power-targets`, `make power-targets-fault` | logic power, drop and leakage of both grades against release 1.4's records in `runs/power/`, and a copy of those records that must fail |
| `make power-census CENSUS_OUT=DIR`, `make drop-split DROP_OUT=DIR` | one run's census, and the split of a top's worst drop by unit, with their faults |
| `make tile-power-proof`, `make tile-power-proof-faults`, `make tile-power-reference` | the tile against release 1.4's tile, register by register, the registered-carry and late-term copies that must fail it, and the committed copy of release 1.4's tile against its commit |
| `make tile-sums`, `make tile-sums-fault` | the tile's own test of its sums, and the registered-carry copy that must fail it |
| `make layout-digest`, `make layout-digest-fault`, `make drop-in`, `make drop-in-fault` | both tops' die, row grid and pins against release 1.4's digest, and the placed 1.2 GHz top's pins and outline against the placed 1.125 GHz top, each with a moved pin that must fail |
| `make ir-estimate ir_level=adccal_1200` | the static drop of a placed top, scaled by a sign-off run |
| `make late-irq-fault` | a late `irq` clear that the ECO's bench must catch |
| `make LEVEL-check-spare-fault` | the layout check of a placed level without spare cluster c4, which must fail |
| `make flat-timing`, `make loop-report` | flat timing across the levels at SS and FF, and the accumulator loop report with the upper bits' gate enables |
| `make vt-final`, `make clock-report` | SLVT share and clock insertion and skew of the routed levels |
| `make scan-shift`, `make reset-sim` | scan shift through every chain from the chain definitions, and the four-state reset simulation |
| `make LEVEL-check`, `make LEVEL-check-routed` | the layout check of a placed or routed level |
| `make bench-NAME`, `make close-fault` | one bench run on the RTL, and the close run against a feeder that closes late |
| `make power-up-starts`, `make late-trim-fault` | the bench from six random starts, and a late clear of `trim_strobe` that must fail at edge 6 |
| `make invariants`, `make invariants-fault` | the invariants behind the top's two surviving mutants, proved from reset, and their faults |
| `make mutant-proofs`, `make mutant-proofs-fault` | equivalence proofs of the two surviving mutants from reset (both undecided), and wrong candidates that must differ |
| `make adccal_tile-early`, `make adccal-early` | early sign-off of a placed level |
| `make adccal_tile-equiv` | equivalence proof of the placed tile |
| `make handoff-faults`, `make view-check-faults`, `make scan-shift-faults` | each own check on its bad inputs, which must fail |
| `make hold-census`, `make power-split`, `make tile-budgets`, `make hold-correlation`, `make hold-cells`, `make grade-census` | the analyses of earlier runs (025, 026, 033): hold cells by the paths they pad, power by group on the whole run, the tile's port delays from the routed top, the hold stage against sign-off, the kit's buffers, and a routed top by path class at 833.3 ps |

Every stage saves a database under `build/LEVEL/` and reruns only when the content of its inputs changes. The hand-off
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
| `tb/`, `tests/cases/`, `tests/release_1.4/` | top-level testbench, the bad inputs of the project's own checks, and release 1.4's tile RTL for the tile's proof |
| `eco/` | the ECO revision's RTL and testbench changes, as patches that `make` applies to a copy |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout flow, hand-off views and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and records; `runs/power/` holds release 1.4's power on the windows |
