# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 at 1.125 GHz as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the
drain, the LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros.

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_routed.png)

The picture is the routed top of releases 1.1 and 1.2, drawn by `flow/lib/picture.tcl` (`make adccal-routed-picture`) from the
layout of run 027; the routed tile is in `doc/images/adccal_tile_routed.png`.

## Releases

A release is a commit. Tags stay in the repository where they were made, so a fresh clone names each release by its
commit, and `make signoff` rebuilds it from that commit alone.

| Release | Commit | Figures from | What changed |
|---|---|---|---|
| 1.0 | `b296521` | run 024, `make signoff` from a fresh clone of `5c7f542` | First release: both levels signed off, hand-off views and their checks |
| 1.1 | `ba95f5a` | run 027, `make signoff` from a fresh clone of `66a325a` | Hold repair recovered at its cause (runs 025, 026): 3,219 hold-repair cells in all against 16,494, the tile's port budgets taken from the routed top, the top's chains regrouped by clock leaf, 1.51 mW less power. The block's interface is unchanged. The top is not signed off: its gate-level simulation failed from one random start, on a testbench that counted the power-up reset one edge early (run 027). |
| 1.2 | `e383a12` | run 029, `make signoff` from a fresh clone of `311c9d7` | The testbench counts the power-up reset from the first edge that samples it (run 028), and both levels are signed off. The invariants behind the top's two surviving mutants were proved from reset, but their equivalence proofs ended undecided, so both stay survivors. RTL, layouts and interface unchanged. |

The commits after `66a325a` up to `ba95f5a` change only documents and run records, which `make signoff` does not read.
The commits after `311c9d7` up to `e383a12` likewise change only documents and run records, and the commits after
`e383a12` only name it here.

## Release 1.2

Both levels give **SIGNOFF PASS**, and `signoff/pending` is empty (run 029). The release bars (`signoff run --release`)
pass on both levels, with DRC on 36 of the tile's 64 windows and 162 of the top's 810 that those runs drew (run 029). Release 1.1's top
failed its gate-level simulation from the third random start, because the testbench counted the power-up reset from
edge 0 while `rst_n` is first sampled at edge 1, and so judged `trim_strobe` one edge early. The testbench now counts
it from the edge that samples it, as it counts a later reset, and the gate-level simulation passes 24 of 24 runs at
each level. A copy of the design that clears `trim_strobe` one edge late fails at edge 6, the first edge at which the
Interface chapter (Clocks and resets) has it low (run 028). Release 1.0 passed the old check by its start state: traced
from the third random start, its reset synchronizer began as though the reset had already passed it, and `trim_strobe`
fell three edges before the check (run 028).

The layouts are those of release 1.1, rebuilt from the same inputs, so every layout figure is unchanged.

The RTL is frozen at commit `fca8a36` and unchanged since. The outline, 448.52 x 179.82 um (80,654 um2, 2.49:1) with
tiles of 72.306 x 72.360 um, is held by the specification's die-area goals (80,700 and 5,240 um2).

Every figure of release 1.2's sign-off runs equals release 1.1's but the gate-level simulation and the verdict (run 029).

| Target | Specification | 1.0 (run 024) | 1.1 (run 027), the same in 1.2 (run 029) | Where |
|---|---|---|---|---|
| Hold-repair cells, eight tiles and top | at most 4,100 in 1.1 | 16,494 (8 x 981 + 8,646), 1,361.6 um2 | 3,219 (8 x 114 + 2,307), 328.0 um2 | `make hold-census` |
| Power, sustained workload | below 129.66 mW in 1.1 | 129.66 mW (tile 8.03) | 128.16 mW (tile 7.99) | sign-off `power`, `make power-split` |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | tile +28.3, top +68.9, flat +20.1 ps | tile +25.4, top +65.3, flat +18.8 ps | sign-off `slack`, `runs/flat_timing_ss.txt` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +8.1, top +2.9, flat +3.2 ps | tile +3.5, top +1.6, flat +1.4 ps | sign-off `slack`, `runs/flat_timing_ff.txt` |
| Hold across the tile boundary, flat at FF | slack >= 0 | +42.1 in, +26.8 out | +32.5 in, +24.1 out | `runs/flat_timing_ff.txt` |
| Accumulator loops | no negative slack | 384 of 384, worst +43.1 ps | 384 of 384, worst +37.8 ps | `runs/loop_report.txt` |
| SLVT share after routing | at most 35% per level | tile 9.1%, top 5.2% | tile 9.7%, top 9.4% | `make vt-final` |
| Static IR drop (VDD / VSS) | 1% tile, 2% top | tile 0.14 / 0.13%, top 0.88 / 1.80% | tile 0.16 / 0.12%, top 0.88 / 1.80% | sign-off `ir` |
| Scan chains | 6 per tile, 8 in the top, balanced | tile 714/715, top 1,092/1,093 | the same; shift simulation passes | `make scan-shift` |
| Gate-level simulation | all runs from random, ones and zeros | 24 of 24 at each level | 1.1: tile 24 of 24, top 12 of 24 (the open row); 1.2: 24 of 24 at each level | sign-off `gatesim` |
| Cells, eight tiles and top | about 209,000 | 164,255 | 164,232 (eight tiles of 17,967 and the top's 20,496) | sign-off figure `all_levels_cells` |
| Outline, pins, layers, channels | as specified | held | held, unchanged | sign-off `goals`, `make LEVEL-check-routed` |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | 1000 | bench, `+test=workload` |
| Testbench, coverage, mutants | all pass, 90% lines and branches | pass; top 29 of 30 and 19 of 20 mutants | pass, the same figures; top coverage 99.71% of lines and 99.28% of branches | sign-off `bench`, `coverage`, `mutants` |
| DRC, LVS, routing | clean | both levels pass | both levels pass | sign-off `drc`, `lvs`, `routing` |
| Clock skew at the registers | no target | tile 11.1 / 12.0 ps, top 24.9 / 18.7 ps (SS / FF) | tile 11.6 / 11.1 ps, top 19.0 / 16.4 ps (SS / FF) | `runs/clock_tree.txt` |

The cell row gives the sign-off's own figure, which counts the cells of the synthesized netlists without their tie cells;
release 1.0's README gave 164,323 from the synthesis counts instead.

Hold repair now pads with the kit's hold buffer `HB4xp67` alone, after every input has its port buffer, with margins
that the measurement of run 025 supports (Specification chapter, Hold repair). The port buffers are no hold cells and are
counted apart: 130 in each tile and 811 at the top, against 6 and 155 in 1.0, where hold cells stood in for most of them.
Of the 1.51 mW saved, the hold cells give 1.53 mW (0.80 at the top, 0.72 in the tiles), the new port buffers cost 0.40
mW, and the rest of the logic draws 0.38 mW less. Leakage rose from 1.151 to 1.181 mW in all, in the logic outside the hold
cells, while the hold cells' own leakage fell from 2.1 to 0.1 uW (run 027).

## Closed and open

Closed in 1.2: the sign-off of both levels with an empty pending list, the release bars on both levels, the release
run from a fresh clone (run 029), and the hand-off views built from it without the unsigned note and checked against
the routed levels. The testbench's power-up reset count, with its fault and the traces of releases 1.0 and 1.1 (run
028).

Open:

- Two mutants of the top survive the sign-off check: `u_capture3.read_pending` and `u_regs.capture_wait` stuck at 1.
  The equivalence proofs from reset ended undecided (`make mutant-proofs`, run 028), so neither is settled. The
  invariant on which each rests is proved from reset by an open tool (`make invariants`). No port of the top differs
  under either, so no test through the ports can catch them, and the sign-off's design check refuses a bench that
  reaches inside the design.
- Every observation input of the top takes two hold cells where one leaves it 0.5 ps short of the 10 ps margin. Ends fed
  from input ports lost at most 5 ps to sign-off in release 1.0, so a smaller margin there, or a lead of a few ps at
  those registers, would take about 640 cells off. Neither was run (run 026).
- The top's hold slack is +1.6 ps at sign-off and +1.4 ps in flat timing at FF, thinner than release 1.0's +2.9 and
  +3.2 ps, because repair no longer pads ends that already meet its margins.
- For a core reset applied later whose first sampled edge is even, the testbench's `irq` check first judges one AXI
  edge later than the Interface chapter's "within two AXI cycles" allows. The bench's `CAL_EN` predictor is up to three
  cycles stricter than the interface allows, and the RTL meets it. Both were left as they are (run 028).
- DRC runs on a sample of 10 um windows; release 1.0's runs covered 60 of the tile's 64 windows and 268 of the top's 810
  (run 023). Releases 1.1 and 1.2 were checked on the draws of their own sign-off runs only.
- The Liberty view of the top is pessimistic by the clock reconvergence credit on the AXI outputs (up to 48.7 ps at SS and 27.4 ps at FF, run 027), and
  leaves out the mode `shift` and the crossings inside the block (Integration chapter). The delivered SDC is compared
  with its source at SS only. The reset ports are compared for presence only.
- Cells in the edge rows reach 0.023 um past the die on the north and south edges; the Integration chapter asks for a
  0.1 um gap there.
- Figures that rest on the SRAM views, which have typical timing and assumed power only, are estimates. The bumps are
  modelled as single points on the M9 straps.
- The top's global route leaves a few gcell edges of the spine one track over the router's reserve; detailed routing
  ends with no marker.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the power-up runs from
random starts and the bench's own checks on their faults, the proofs of the two mutant invariants with their faults,
the tile's flow through placement with its placement gate (unconstrained endpoints, names that match nothing, illegal
macros, unconnected supplies), the equivalence proof of the placed tile, the early sign-off of both levels, the layout
check of the placed tile, and the top's floorplan and placement with its layout check and a damaged copy that must fail
it. From a fresh clone of `311c9d7` with an empty HOME its thirteen steps passed in 17 min 9 s, while a `make signoff`
shared the machine.

The release flow is

    make signoff     # every level to GDS, both whole sign-off runs and the project's scripts (about 50 minutes)
    make handoff     # the hand-off views into build/handoff, from the signed-off layouts
    make view-check  # the views against the routed levels

`make signoff` ends with a summary in `build/signoff_all/summary.txt` and fails when any step fails, times out or prints
no verdict. At release 1.2 every step passes (run 029). Other targets:

| Target | What it does |
|---|---|
| `make tile`, `make top` | a level from synthesis to GDS, its pictures and layout check (the tile also writes its views for the top) |
| `make adccal_tile-signoff`, `make adccal-signoff` | the whole sign-off run of a level |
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
| `tb/`, `tests/cases/` | top-level testbench and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout flow, hand-off views and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and records |
