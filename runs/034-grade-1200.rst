Run 034: the 1.2 GHz grade built and signed off
===============================================

The grade's two levels were built by the level rules of the Makefile from their own setup files (``make tile_1200
top_1200``, eight threads) and signed off one at a time. Everything that the census of run 033 found failing closed in
the first placed trial, with the flow aimed at 833.3 ps, so this run is that trial, the faults its sign-off found, and
their fixes. No RTL change, useful skew or register move was made.

First trial
-----------

Synthesis aimed at 833.3 ps put more of each adder into SLVT and larger cells, and placement, the tree and repair on
global routes then met the period at both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage, flow's own timing at SS
     - ``adccal_tile_1200``, worst setup / hold
     - ``adccal_1200``, worst setup / hold
   * - Placed, ideal clocks
     - +0.9 / +2.1 ps
     - -281.7 / -6.0 ps (port budgets count from the tree, which is not built yet)
   * - Tree built, repaired
     - +18.7 / -34.0 ps
     - +7.6 / -69.1 ps
   * - Global route, repaired
     - +13.2 / -38.9 ps
     - +42.9 / -73.0 ps
   * - Final, after hold repair and detailed routing
     - +16.5 / +3.8 ps
     - +17.2 / +6.3 ps

The figures are those of the build that was signed off, after the fixes below. The build before the scan enable fix
gave the same tile figures up to global route, and the top, synthesized against that tile's views, ended at +11.8 and
-5.0 ps in the flow's own timing, whose hold aims 10 ps past sign-off's on the crossings into ``axi_clk``.

Three faults were found on the way:

- The tile's core, sized from its cells as the 1.125 GHz tile's is, came out at 72.630 by 72.900 um and would miss the
  die-size goals. The grade's floorplan takes the 1.125 GHz tile's core (71.226 by 71.280 um); the cells fill 60.1% of it
  at the floorplan, against 59.9% in the 1.125 GHz tile.
- The GDS stream named the level (``adccal_tile_1200``) as the top cell where the DEF names the design, and stopped. The
  stream now takes the design's name; the 1.125 GHz commands are unchanged.
- The tile's sign-off (``--only slack,electrical,clocks``) passed setup at +25.1 ps and hold at +3.6 ps but failed the
  slew limit on 12 clock-gate ``SE`` pins of slice 3: 349 ps against 320 ps, behind an ``INVx1`` of the scan enable tree
  that setup repair had left with eleven loads. The hold stage sized only the tree's buffers. The grade's setup files
  now let it size the inverters too (``scan_enable_inverters``, off for the 1.125 GHz grade, whose layouts it leaves as
  they were). The ``INVx1`` became an ``INVx2`` and the worst ``SE`` slew fell to 230 ps.

The top's IR drop was estimated on its first placed layout, before anything else, as the plan asks
(``make ir-estimate ir_level=adccal_1200``): VSS 1.91% and VDD 0.94% at 138.9 mW, scaled by the 1.125 GHz top's sign-off
figure on its own placed layout. VSS would reach 2% at about 145.8 mW. Sign-off later gave 1.92% and 0.94% at 137.4 mW.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict
     - Run
   * - ``adccal_tile_1200``
     - SIGNOFF FAIL on ``record`` alone
     - ``make adccal_tile_1200-signoff``: 27 passed; ``runs/signoff.csv`` had no row for the level
   * - ``adccal_1200``
     - SIGNOFF FAIL on ``levels`` alone, 31 min 7 s
     - ``make adccal_1200-signoff SIGNOFF_OPTIONS=--record``: 29 passed, its 16 figures recorded; ``levels`` failed because
       the tile's last run said FAIL
   * - ``adccal_tile_1200``
     - SIGNOFF PASS
     - after ``--only bench,size,placement,routing,power,slack,exceptions --record`` and ``--only constrained --record``
       had written its 15 figures: 28 passed, ``record`` 17 of 17

``frozen`` passed on the top: ports, pin shapes, pin order and outline equal those of the 1.125 GHz ECO revision's
routed top. In CI the same check runs on the placed tops, and a copy of the placed grade with ``obs_valid`` moved 2 um
along its edge fails it on ``pins`` and ``pin_order``. The die-size goals pass at both levels (72.306 by 72.360 um and
448.524 by 179.820 um). The bench passes its sixteen items at the top with the ECO's patched bench and fourteen at the
tile with the base bench, and gate-level simulation 24 of 24 at both. The top's mutants give the same two survivors as
the 1.125 GHz ECO revision (``u_capture3.read_pending`` and ``u_regs.capture_wait`` stuck at 1).

The project's scripts on the grade (``GRADE=1200``): flat timing, the loop report, the Vt share, the clock report, scan
shift through every chain, the four-state reset simulation, the bench from six random starts with the late trim and
late irq faults, and the routed checks of both levels all pass.

The two grades
--------------

The 1.125 GHz figures are those of release 1.3 (run 032, base revision, and the ECO revision where it differs); the
1.2 GHz figures are this run's. Power is at TT on the sustained workload, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.125 GHz (888.8 ps)
     - 1.2 GHz (833.3 ps)
     - Change
   * - Tile: synthesized cells, cell area
     - 17,974, 3,249.5 um2
     - 18,190, 3,280.9 um2
     - +216, +31.4 um2
   * - Tile: utilization of the core
     - 64.0%
     - 64.6%
     - +0.6 points
   * - Tile: SLVT share after routing
     - 10.3% (2,036 of 19,780)
     - 10.5% (2,120 of 20,246)
     - +0.2 points
   * - Tile: hold-repair cells
     - 139
     - 124
     - -15
   * - Tile: power, leakage
     - 8.035 mW, 26.8 uW
     - 8.614 mW, 29.9 uW
     - +7.2%, +11.7%
   * - Tile: IR drop, VDD / VSS
     - 0.13 / 0.14%
     - 0.14 / 0.12%
     -
   * - Tile: setup at SS, hold at FF
     - +26.4, +3.9 ps
     - +25.1, +3.6 ps
     - -1.3, -0.3 ps
   * - Tile: clock insertion (mean) and skew at SS / FF
     - 180.1 ps, 12.2 / 11.7 ps
     - 178.4 ps, 10.8 / 9.9 ps
     -
   * - Top: synthesized cells, cell area
     - 20,514, 6,068.2 um2 (ECO 20,547)
     - 20,364, 6,062.1 um2
     - -150, -6.1 um2
   * - Top: SLVT share after routing
     - 6.1% (2,427 of 39,587)
     - 5.5% (2,185 of 39,587)
     - -0.6 points
   * - Top: hold-repair cells
     - 2,286
     - 2,403
     - +117
   * - Block: power; top's leakage
     - 128.14 mW (ECO 128.15); 0.956 mW
     - 137.42 mW; 0.948 mW
     - +9.28 mW (+7.2%)
   * - Top: IR drop, VDD / VSS
     - 0.88 / 1.79%
     - 0.94 / 1.92%
     - +0.06 / +0.13 points
   * - Top: setup at SS, hold at FF
     - +52.2 (ECO +31.1), +6.5 ps
     - +13.9, +9.3 ps
     -
   * - Top: ``clk`` insertion (mean) and skew at SS / FF
     - 366.3 ps, 25.7 / 15.6 ps
     - 359.3 ps, 21.4 / 24.5 ps
     -
   * - Flat: setup at SS, hold at FF
     - +22.5, +4.4 ps
     - +16.5, +3.8 ps
     - -6.0, -0.6 ps
   * - Accumulator loops
     - 384 of 384, worst +38.7 ps
     - 384 of 384, worst +37.8 ps
     -

Both tops place 39,587 cells without fill, by different mixes: the grade has 150 fewer synthesized cells and 117 more
hold cells, and its repair added the difference. The grade's worst top path is an input, ``pass_in[252]`` to its first
pass-through stage (+13.9 ps against the 445 ps budget outside); in release 1.3's layout timed at 833.3 ps that class
kept +88.0 ps (run 033), and the grade's placement put those stages further from their pins. The worst flat hold is a
scan hop inside a tile.

What each fix bought
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Fix
     - Effect
   * - The flow aimed at 833.3 ps (synthesis, placement, repair)
     - Accumulator loops from -33.0 ps (752 failing, run 033) to +37.8 ps worst; flat setup from -33.0 ps (988 failing)
       to +16.5 ps; the tile alone from -33.0 to +25.1 ps. The tile's SLVT share rose by 0.2 points only.
   * - The tile keeps 268 ps behind its pins (565 ps outside, not 620)
     - The tile's own input budgets from -26.5 ps (67 failing, run 033) to passing; the top's side of the boundary keeps
       +171.1 ps into the tiles and +255.2 ps out of them in flat timing.
   * - The 1.125 GHz tile's core for the grade's tile
     - Die 72.630 x 72.900 um down to 72.306 x 72.360 um, within the goals; utilization 64.6% after routing.
   * - The scan enable tree's inverters sized at the hold stage
     - Worst ``SE`` slew from 349 ps (12 pins over) to 230 ps.
   * - The IR estimate before closure
     - Showed 6.9 mW of headroom on VSS before any was spent; closure spent none of it on skew.
