# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 at 1.125 GHz as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the
drain, the LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros.

![Placed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_placed.png)

The picture is the placed top of run 013, drawn by `flow/lib/picture.tcl` (`make adccal-picture`, file `layout_small.png`).

## Status

The design is **not signed off**. Both levels have been synthesized and placed at full size (L = 3, eight tiles of eight
slices, all seven macros, the full 640-bit ingress and 257-bit pass-through) and taken through global route. The
testbench passes bit-exact against the reference model, and its mutants pass the bars. Routing, GDS, hold repair at FF,
the views for integration and the full sign-off run are open.

The layout figures below come from the runs recorded in `runs/` on commit `d9d6069`, and the bench, mutant and
equivalence figures from the sign-off command's checks on commit `eb725ed`. Each row names its run or check.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 888.8 ps, slack >= 0 at sign-off | tile +11.7 ps, top +42.3 ps at global route (no parasitics extracted yet) | runs 001, 013 |
| Placed timing with scan flops and clock gates | within 44 ps of the period | tile +20.9 ps, top +99.6 ps | runs 001, 013 |
| Hold at FF | slack >= 0 | not run (SS hold before repair: tile -53.7 ps, top -83.9 ps) | runs 001, 013 |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | bench, `+test=workload` |
| Testbench runs | all pass, under 40 s | 10 of 10 pass | sign-off `bench` check, both levels |
| Mutants | 85% of 30, 70% of 20 control | passed, 3 survivors | sign-off `mutants` check, top |
| Cells, eight tiles and top | about 209,000 | 163,952 at synthesis (L = 3) | run 000 |
| Outline | about 2.5:1 | 447.39 x 179.82 um (2.49:1) | run 013 |
| Tile size and start utilization | 60% | 72.306 x 72.360 um at 60% | run 001 |
| Channels between tiles | at most 12 um, no cells | held by the layout check | run 013, `make adccal-check` |
| Pins per edge, layers, macro orientation | as specified | held by the layout check | run 013 |
| Scan chains | 6 per tile, 8 in the top, balanced | stitched, lengths differ by at most one | runs 001, 013 |
| Placed tile equal to its RTL | proved | proved, 4,302 registers paired | CI, `make adccal_tile-equiv` |
| SLVT share | at most 35% per level | tile 18.6% at placement; top not yet counted | run 001 |
| Static IR drop | 1% tile, 2% top | not run | |
| DRC, LVS, antennas | clean | not run | |

Open items:

- Detailed routing, GDS, the tile's routed LEF and Liberty views, hold repair at FF, clock-tree reports, and the full
  sign-off run at both levels.
- The top global route leaves 5 gcell edges one track over the router's reserve in the spine (run 013).
- Three mutants survive; each is argued to be equivalent at the outputs in `runs/014-mutants.rst`, which was not proved.
- Coverage, the scan shift simulation, the four-state reset simulation, flat timing and the loop report are not written yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the tile's flow through placement
with its placement gate (unconstrained endpoints, names that match nothing, illegal macros, unconnected supplies), the
equivalence proof of the placed tile, the early sign-off of both levels and the project's layout check. Other targets:

| Target | What it does |
|---|---|
| `make tile` | tile from synthesis through global route, its pictures, layout check and views for the top |
| `make top` | top from synthesis through global route, its pictures and layout check |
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
