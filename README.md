# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 at 1.125 GHz as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the
drain, the LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros.

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_routed.png)

The picture is the routed top of run 017, drawn by `flow/lib/picture.tcl` (`make adccal-routed-picture`); the routed
tile is in `doc/images/adccal_tile_routed.png`.

## Status

The design is **not signed off**: the tile `adccal_tile` gives SIGNOFF PASS (run 018), the top does not. Both levels are built at full size (L = 3, eight tiles of eight slices, all seven
macros, the full 640-bit ingress and 257-bit pass-through) from synthesis to GDS, and the sign-off command has run in full
on each. The top misses the static IR drop limit on VSS (3.19% against 2%), its VDD drop has not been computed on the
current grid, and its `levels` check needs a passing whole run of the tile on the same GDS; these stand in
`signoff/pending` or are listed below.

The RTL is frozen at commit `fca8a36` (unchanged since). The outline that the placed tile's 60% starting utilization and
the plan's regions give is 448.52 x 179.82 um (80,654 um2, 2.49:1), with tiles of 72.306 x 72.360 um. From here on an RTL
change needs a reason from a report, a review or a failing test.

Layout figures come from runs 016 and 017 on commit `14c3f34`, the flat timing and loop report from commit `7e66d80`, and
the function checks from the sign-off command on commit `00bdcc6`. Each row names its run or check.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | tile +28.3 ps, top +57.2 ps, flat +20.1 ps | sign-off `slack`, runs 016, 017, `runs/flat_timing_ss.txt` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +8.1 ps, top +2.3 ps, flat +3.0 ps | sign-off `slack`, `runs/flat_timing_ff.txt` |
| Accumulator loops | no negative slack | 384 of 384 close, worst +43.1 ps, 31.5% SLVT on the worst paths | `runs/loop_report.txt` |
| Placed timing with scan flops and clock gates | within 44 ps of the period | tile +20.9 ps, top +99.6 ps | runs 001, 013 |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | bench, `+test=workload` |
| Testbench, coverage, mutants | all pass, 90% lines and branches | 10 of 10 runs; coverage 100% tile, 99.7% / 99.3% top; mutants passed, 3 top survivors | sign-off checks in CI, run 014 |
| Gate-level simulation | all runs from random, ones and zeros | 20 of 20 at each level | sign-off `gatesim` |
| Cells, eight tiles and top | about 209,000 | 163,952 at synthesis | run 000 |
| Outline | about 2.5:1 | 448.52 x 179.82 um (2.49:1) | run 017 |
| Channels, pins, layers, macro orientation | as specified | held by the layout check | `make adccal-check`, run 013 |
| Scan chains | 6 per tile, 8 in the top, balanced | tile 714/715, top 1,092/1,093; shift simulation passes | `make scan-shift` |
| Four-state reset simulation | no unknown control output | none | `make reset-sim` |
| SLVT share | at most 35% per level | tile 18.6% at placement; top not yet counted after routing | run 001 |
| Static IR drop | 1% tile, 2% top | tile passes; top VSS 3.19%, VDD not computed on the current grid | sign-off `ir` |
| DRC, LVS, routing | clean | both levels pass (ASAP7: no class beyond a stock block's) | sign-off `drc`, `lvs`, `routing` |

Open items:

- The top's static drop on VSS (3.19% against 2%, at `u_bank1`) and the VDD drop on the grid whose M8 and M9 straps now
  reach the die edge (`signoff/pending`).
- A whole sign-off run of the top on the current layout: DRC, LVS and routing passed on the layout just before the straps
  were extended to the die edge.
- The top's `levels` check, which needs the tile's whole run to pass on the same GDS and RTL.
- The top global route left 5 gcell edges one track over the router's reserve in the spine (run 013); detailed routing
  ended with no router marker.
- The top was not run again on the signed-off tile.
- Three mutants of the top survive; each is argued to change no output in `runs/014-mutants.rst`, which was not proved.
- The top's SLVT share after routing is not yet counted by a script of the project's own.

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
