# Briarwood-ADCCAL

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It watches the lane's
64-slice time-interleaved ADC through the receive DSP, accumulates per-slice statistics over windows of up to 2^24 beats,
and trims each slice's offset, gain and sampling skew through a 16-bit trim write port while traffic runs. It is hardened
in ASAP7 at 1.125 GHz as eight copies of the statistics tile `adccal_tile` and a top `adccal` that holds the feeder, the
drain, the LMS sequencer, the AXI4-Lite registers, the pass-through bus and all seven SRAM macros.

![Routed top: two rows of four tiles around the spine, capture macros in the north half of the east region and result banks in the south half](doc/images/adccal_routed.png)

The picture is the routed top, drawn by `flow/lib/picture.tcl` (`make adccal-routed-picture`) from the layout of run 024,
and equal byte for byte to the one drawn in run 019; the routed tile is in `doc/images/adccal_tile_routed.png`.

## Release 1.0

Release 1.0 is the tag `v1.0`, on commit `b296521`. Its figures come from one `make signoff` from a fresh clone of commit `5c7f542`
(run 024). The commits after it up to the tag change only run records, documents and a script that maps the sampled
DRC windows, none of which `make signoff` reads.

The design is **signed off at both levels**. In run 024 the tile `adccal_tile` and the top `adccal` each give SIGNOFF
PASS in a whole run of the sign-off command, and every script of the project passes on the routed levels. The release
bars (`signoff run --release`) pass on both levels (run 023). `signoff/pending` is empty.

The RTL is frozen at commit `fca8a36` and unchanged since. The outline, 448.52 x 179.82 um (80,654 um2, 2.49:1) with
tiles of 72.306 x 72.360 um, is held by the specification's die-area goals (80,700 and 5,240 um2).

| Target | Specification | Measured (run 024 unless named) | Where |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | tile +28.3 ps, top +68.9 ps, flat +20.1 ps | sign-off `slack`, `runs/flat_timing_ss.txt` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +8.1 ps, top +2.9 ps, flat +3.2 ps | sign-off `slack`, `runs/flat_timing_ff.txt` |
| Clock pin skew between `clk` and `axi_clk` | 40 ps either way, on every crossing path | crossings keep +10.2 ps of hold at FF and +54.2 ps of setup at SS with it | run 019, sign-off `slack` |
| Accumulator loops | no negative slack | 384 of 384 close, worst +43.1 ps, 31.5% SLVT on the worst paths | `runs/loop_report.txt` |
| Sustained workload | 1000 beats per 1000 cycles | 1000 | bench, `+test=workload` |
| Testbench, coverage, mutants | all pass, 90% lines and branches | 12 of 12 runs; coverage 100% tile, 99.7% / 99.3% top; mutants pass, top 29 of 30 and 19 of 20 caught | sign-off `bench`, `coverage`, `mutants`; run 022 |
| Gate-level simulation | all runs from random, ones and zeros | 24 of 24 items at each level | sign-off `gatesim` |
| Cells, eight tiles and top | about 209,000 | 164,323 at synthesis (eight tiles of 17,974 and the top's 20,531) | sign-off `design` |
| Outline | at most 80,700 um2, about 2.5:1 | 80,654 um2, 2.49:1; tile 5,232 um2 | sign-off `goals`, layout check |
| Channels, pins, layers, macro orientation | as specified | held by the layout check on the placed and the routed levels | `make adccal-check`, `make LEVEL-check-routed` |
| Scan chains | 6 per tile, 8 in the top, balanced | tile 714/715, top 1,092/1,093; shift simulation passes from the chain definitions | `make scan-shift` |
| Four-state reset simulation | no unknown control output | none | `make reset-sim` |
| SLVT share after routing | at most 35% per level | tile 9.1%, top 5.2% of its own cells | `make vt-final` |
| Clock skew at the registers | no target | tile 11.1 / 12.0 ps, top `clk` 24.9 / 18.7 ps (SS / FF) | `runs/clock_tree.txt` |
| Static IR drop | 1% tile, 2% top | tile 0.14% / 0.13%, top 0.88% / 1.80% (VDD / VSS), each tile loaded with its own run's 8.03 mW | sign-off `ir` |
| Power, sustained workload | no target | tile 8.03 mW, top 129.66 mW | sign-off `power` |
| DRC, LVS, routing | clean | both levels pass (ASAP7: no class beyond a stock block's); DRC on sampled windows | sign-off `drc`, `lvs`, `routing`; run 023 |

## Closed and open

Closed: both levels signed off in one `make signoff` from a fresh clone (run 024), the release bars on both levels (run
023), the hand-off views with their checks (`make handoff`, `make view-check`), and the Specification, Interface and
Integration chapters read against the frozen RTL and the routed layout.

Open:

- Two mutants of the top survive (`u_capture3.read_pending` and `u_regs.capture_wait` stuck at 1). The `meet` run aims
  at both and each fails when paired with the fault that removes the other guard, but neither changes an output alone.
  Run 022 argues why; that is an argument, not a proof.
- DRC runs on a sample of 10 um windows. The release run and two more draws checked 60 of the tile's 64 windows and
  268 of the top's 810 (run 023); the rest were checked by no run.
- The Liberty view of the top reads up to 48.6 ps less output slack at SS than the block has, because no Liberty view
  carries the clock reconvergence credit. The view is pessimistic by that much, and the view check compares it once the
  credit is taken off. The view leaves out the mode `shift` and the crossings inside the block (Integration chapter).
- The delivered SDC files, written as the timer applied them, were compared with their source at SS only.
- Cells in the edge rows reach 0.023 um past the die on the north and south edges; the Integration chapter asks for a
  0.1 um gap there.
- Figures that rest on the SRAM views, which have typical timing and assumed power only, are estimates (Integration
  chapter). The bumps are modelled as single points on the M9 straps.
- The top's global route left 7 gcell edges one track over the router's reserve in the spine (run 019); detailed routing
  ended with no router marker.
- The hold stage's loop that buffers an input's branch stopped after its third round with 16 branches under its 10 ps
  margin (run 019); the sign-off's hold slack is positive.
- The AXI registers are clocked 22.4 ps (SS) and 13.7 ps (FF) after the register block on the routed top, against the
  half buffer that the tree's balancing aims at on placement estimates. The crossings' timing includes it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the tile's flow through
placement with its placement gate (unconstrained endpoints, names that match nothing, illegal macros, unconnected
supplies), the equivalence proof of the placed tile, the early sign-off of both levels, the layout check of the placed
tile, and the top's floorplan and placement with its layout check and a damaged copy that must fail it. From a fresh
clone with an empty HOME its eleven steps took 10 min 34 s, of which the top's four steps took about one minute.

The release flow is

    make signoff     # every level to GDS, both whole sign-off runs and the project's scripts (about 50 minutes)
    make handoff     # the hand-off views into build/handoff, from the signed-off layouts
    make view-check  # the views against the routed levels

`make signoff` ends with a summary in `build/signoff_all/summary.txt` and fails when any step fails, times out or prints
no verdict. Other targets:

| Target | What it does |
|---|---|
| `make tile`, `make top` | a level from synthesis to GDS, its pictures and layout check (the tile also writes its views for the top) |
| `make adccal_tile-signoff`, `make adccal-signoff` | the whole sign-off run of a level |
| `make flat-timing`, `make loop-report` | flat timing across the levels at SS and FF, and the accumulator loop report |
| `make vt-final`, `make clock-report` | SLVT share and clock insertion and skew of the routed levels |
| `make scan-shift`, `make reset-sim` | scan shift through every chain from the chain definitions, and the four-state reset simulation |
| `make LEVEL-check`, `make LEVEL-check-routed` | the layout check of a placed or routed level |
| `make bench-NAME`, `make close-fault` | one bench run on the RTL, and the close run against a feeder that closes late |
| `make adccal_tile-early`, `make adccal-early` | early sign-off of a placed level |
| `make adccal_tile-equiv` | equivalence proof of the placed tile |
| `make handoff-faults`, `make view-check-faults`, `make scan-shift-faults` | each own check on its bad inputs, which must fail |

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
