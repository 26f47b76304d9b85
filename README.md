# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 at 1.125 GHz as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the
drain, the LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros.

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_routed.png)

The picture is the routed top of run 019, drawn by `flow/lib/picture.tcl` (`make adccal-routed-picture`); the routed
tile is in `doc/images/adccal_tile_routed.png`.

## Status

The design is **signed off at both levels**. The tile `adccal_tile` gives SIGNOFF PASS (run 020) and the top `adccal`
gives SIGNOFF PASS (run 021), each in a whole run of the sign-off command on its final layout. Both levels are built at full
size (L = 3, eight tiles of eight slices, all seven macros, the full 640-bit ingress and 257-bit pass-through) from
synthesis to GDS. `signoff/pending` is empty.

The RTL is frozen at commit `fca8a36` (unchanged since). The outline that the placed tile's 60% starting utilization and
the plan's regions give is 448.52 x 179.82 um (80,654 um2, 2.49:1), with tiles of 72.306 x 72.360 um. From here on an RTL
change needs a reason from a report, a review or a failing test.

The tile's layout figures come from run 016 (commit `14c3f34`, unchanged since), and its sign-off from run 020. The top's
layout, flat timing, loop report, clock report and SLVT counts come from run 019 and its sign-off from run 021, all on
commit `4eb68ae`. Each row names its run or check.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | tile +28.3 ps, top +68.9 ps, flat +20.1 ps | sign-off `slack`, runs 020, 021, `runs/flat_timing_ss.txt` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +8.1 ps, top +2.9 ps, flat +3.2 ps | sign-off `slack`, `runs/flat_timing_ff.txt` |
| Clock pin skew between `clk` and `axi_clk` | 40 ps either way, on every crossing path | crossings keep +10.2 ps of hold at FF and +54.2 ps of setup at SS with it | run 019, sign-off `slack` |
| Accumulator loops | no negative slack | 384 of 384 close, worst +43.1 ps, 31.5% SLVT on the worst paths | `runs/loop_report.txt` |
| Placed timing with scan flops and clock gates | within 44 ps of the period | tile +20.9 ps, top +99.6 ps | runs 001, 013 |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | bench, `+test=workload` |
| Testbench, coverage, mutants | all pass, 90% lines and branches | 11 of 11 runs; coverage 100% tile, 99.7% / 99.3% top; mutants pass, top 29 of 30 and 19 of 20 caught | sign-off checks in CI, run 014 |
| Gate-level simulation | all runs from random, ones and zeros | 22 of 22 items at each level | sign-off `gatesim`, runs 020, 021 |
| Cells, eight tiles and top | about 209,000 | 164,255 at synthesis | sign-off `levels`, run 021 |
| Outline | about 2.5:1 | 448.52 x 179.82 um (2.49:1) | run 017 |
| Channels, pins, layers, macro orientation | as specified | held by the layout check | `make adccal-check`, run 013 |
| Scan chains | 6 per tile, 8 in the top, balanced | tile 714/715, top 1,092/1,093; shift simulation passes | `make scan-shift` |
| Four-state reset simulation | no unknown control output | none | `make reset-sim` |
| SLVT share after routing | at most 35% per level | tile 9.1%, top 5.2% of its own cells | `make vt-final`, runs 016, 019 |
| Clock skew at the registers | no target | tile 11.1 / 12.0 ps, top `clk` 24.9 / 18.7 ps (SS / FF) | `runs/clock_tree.txt` |
| Static IR drop | 1% tile, 2% top | tile passes; top VDD 0.88%, VSS 1.80%, with each tile loaded with its own run's 8.03 mW | sign-off `ir`, run 021 |
| DRC, LVS, routing | clean | both levels pass (ASAP7: no class beyond a stock block's) | sign-off `drc`, `lvs`, `routing` |

Open items:

- Two mutants of the top survive (`u_capture3.read_pending` and `u_regs.capture_wait` stuck at 1); each is argued to
  change no output in `runs/014-mutants.rst`, which was not proved.
- The top's global route left 7 gcell edges one track over the router's reserve in the spine (run 019); detailed routing
  ended with no router marker.
- The hold stage's loop that buffers an input's branch stopped after its third round with 16 branches under its 10 ps
  margin (run 019); the sign-off's hold slack is positive.
- The AXI registers are clocked 22.4 ps (SS) and 13.7 ps (FF) after the register block on the routed top, against the
  half buffer that the tree's balancing aims at on placement estimates. The crossings' timing includes it.
- Figures on the SRAM views rest on their typical-only models and are estimates (Integration chapter).
- The sign-off's release bars (`signoff run --release`) have not been applied to either level.
- The top's hand-off views (LEF abstract, Liberty at SS and FF, the collected netlists, parasitics and constraints that
  the Integration chapter lists) have not been built; only the tile's views for the top exist.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the tile's flow through placement
with its placement gate (unconstrained endpoints, names that match nothing, illegal macros, unconnected supplies), the
equivalence proof of the placed tile, the early sign-off of both levels and the project's layout check. Other targets:

| Target | What it does |
|---|---|
| `make tile` | tile from synthesis to GDS, its pictures, layout check and views for the top |
| `make top` | top from synthesis to GDS, its pictures and layout check |
| `make adccal_tile-signoff`, `make adccal-signoff` | the whole sign-off run of a level |
| `make flat-timing`, `make loop-report` | flat timing across the levels at SS and FF, and the accumulator loop report |
| `make vt-final`, `make clock-report` | SLVT share and clock insertion and skew of the routed levels |
| `make bench-NAME`, `make close-fault` | one bench run on the RTL, and the close run against a feeder that closes late |
| `make scan-shift`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make adccal_tile-early`, `make adccal-early` | early sign-off of a placed level |
| `make adccal_tile-equiv` | equivalence proof of the placed tile |

Every stage saves a database under `build/LEVEL/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level; only its `SIGNOFF PASS` counts as
signed off. Synthesis, placement and routing, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. Verilator builds the
testbench, OpenROAD draws the pictures, and the ASAP7 platform of OpenROAD-flow-scripts supplies the kit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the simulation models of the SRAM macros |
| `tb/`, `tests/cases/` | top-level testbench and its inputs |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout flow and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and records |
