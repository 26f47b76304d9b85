Run 038: make signoff of release 1.5 from a fresh clone
=======================================================

``make signoff`` was run once in a fresh clone of commit ``c827c3a`` beside the project, with ``build`` a new link to an
empty folder, an empty HOME and the thread counts pinned as committed. It built both grades' tiles and tops from the RTL
to GDS, checked both tops' digest against release 1.4's, ran the whole sign-off of the four configurations one at a time,
each into its own folder, and then the project's scripts on both grades, the tile's proof and test, both power windows,
the four typical-window power runs, the census of all eight window runs and the power targets, in 225 min 4 s, beside the release runs, a ``--record`` run of the 1.2 GHz top in the project's tree and the hand-off below.

Three commits were pulled into the clone while it ran, none of them read by a step before it was pulled:

- ``ce39909`` renews the rows of ``adccal_1200`` in ``runs/signoff.csv``. The committed rows were still release 1.4's,
  so the 1.2 GHz top's ``record`` check would have failed. They come from a ``--record`` run of ``adccal_1200`` in the
  project's own tree on the same layouts (GDS and final DEF equal to the clone's, byte for byte), and were pulled while
  the clone's ``top_1200_signoff`` step ran, before its ``record`` check, which reads the file at the end of the run.
  That step then passed ``record``.
- ``389b7d1`` commits the reports that the run writes under ``runs/`` (flat timing, loop report, clock trees), equal to
  the clone's own, so that the hand-off below began from a clean tree.
- ``4abdbda`` mends the hand-off fault of another netlist's scan chains (below); ``make signoff`` does not run it.

A first attempt, in a clone of ``59ad40b``, stopped in the tile's layout check: the spare cluster centres of the
Specification were still release 1.4's, and the layout check reads them there. They were committed (``3c65796``) with
the tile core paragraph. A second attempt, of ``3c65796``, failed the tile's ``record`` check against release 1.4's rows,
which the revision's had not yet replaced in a commit (``c827c3a``). Both attempts were stopped and their builds
discarded.

Steps
-----

The summary (``build/signoff_all/summary.txt``)::

   tile                145 s  PASS: build/adccal_tile/6_final.gds, 28062116 bytes
   top                 343 s  PASS: build/adccal/6_final.gds, 130800250 bytes
   tile_1200           153 s  PASS: build/adccal_tile_1200/6_final.gds, 28451182 bytes
   top_1200            362 s  PASS: build/adccal_1200/6_final.gds, 131024756 bytes
   layout_digest         9 s  PASS: both tops' die area, rows and pins equal release 1.4's, and a moved pin is found
   tile_signoff       1176 s  PASS: SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_signoff        1969 s  PASS: SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile_1200_signoff   1212 s  PASS: SIGNOFF PASS adccal_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_1200_signoff   2537 s  PASS: SIGNOFF PASS adccal_1200: 31 passed; not applicable: antenna, rebuilt, faults
   flat_timing          24 s  PASS: SS setup 11.1 ps; SS hold 14.2 ps; FF hold 2.8 ps
   loop_report          11 s  PASS: 384 of 384 accumulators, worst slack 23.9 ps
   vt_final              4 s  PASS: SLVT adccal_tile 7.0%, adccal 0.3%
   clock_report         13 s  PASS: two levels at SS and FF within their skew limits
   scan_shift           66 s  PASS: every chain of both final netlists
   reset_sim             6 s  PASS: no unknown control output
   bench_checks        651 s  PASS: six random starts, and the late trim clear found at edge 6 and the late irq clear
   invariants           64 s  PASS: both invariants proved from reset, and both failed on their faults
   routed_check         21 s  PASS: both routed levels
   tile_power          340 s  PASS: the tile proved equal to release 1.4's, its sums test passes, and each fault is found
   power_windows       156 s  PASS: both benches give the committed windows, and a moved bound is found
   power_typical      2882 s  PASS: the four typical-window runs and their census
   power_targets      1220 s  PASS: peak PASS, typical PASS, peak PASS, typical PASS
   flat_timing_1200     32 s  PASS: SS setup 1.4 ps; SS hold 21.0 ps; FF hold 4.4 ps
   loop_report_1200     14 s  PASS: 384 of 384 accumulators, worst slack 23.3 ps
   vt_final_1200         3 s  PASS: SLVT adccal_tile_1200 6.9%, adccal_1200 0.4%
   clock_report_1200     11 s  PASS: two levels at SS and FF within their skew limits
   scan_shift_1200      67 s  PASS: every chain of both final netlists
   routed_check_1200     12 s  PASS: both routed levels of the 1.2 GHz grade

   make signoff: every step passed

Every figure that sign-off records (``runs/signoff.csv``, 16 a top and 13 a tile) equals run 037's to the last digit
for all four configurations, so every figure of run 037 holds for this run's layouts. The reports that the scripts
write under ``runs/`` and ``runs/grade_1200/`` equal run 037's, and the routed pictures in ``doc/images`` equal this
run's.

Mutants and coverage in the four sign-off runs: each tile 30 of 30 and 20 of 20 (control), lines and branches 100%;
each top 29 of 30 and 19 of 20, lines 99.71% and branches 99.28%. The two survivors are release 1.4's,
``u_capture3.read_pending`` and ``u_regs.capture_wait`` stuck at 1; no other survives.

Release bars
------------

``signoff run ... --release`` on each configuration, in the same clone, each into its own folder
(``build/signoff/NAME.release``), the tiles beside the tops' sign-offs and the tops beside the scripts:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Configuration
     - Verdict
     - DRC windows drawn
   * - ``adccal_tile``
     - SIGNOFF PASS, 28 passed
     - 36 of the die's 64
   * - ``adccal``
     - SIGNOFF PASS, 30 passed
     - 162 of the die's 810
   * - ``adccal_tile_1200``
     - SIGNOFF PASS, 28 passed
     - 36 of the die's 64
   * - ``adccal_1200``
     - SIGNOFF PASS, 31 passed, ``frozen`` against the clone's routed 1.125 GHz top
     - 162 of the die's 810

Hand-off and view checks
------------------------

In the same clone at ``4abdbda`` (the hand-off of 1.125 GHz at ``389b7d1``), with a clean tree and without
``HANDOFF_ALLOW_UNSIGNED``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make handoff HANDOFF_SCAN_SHIFT=1``
     - 15 files into ``build/handoff``; "Speed grade: 1.125 GHz, clk period 888.8 ps"; "Revision: ECO revision with the
       capture-done interrupt, built from its sources (build/adccal, sign-off configuration adccal, tile
       build/adccal_tile, sign-off configuration adccal_tile)"; views from the release runs of both levels. The chains
       were shifted again on ``build/adccal/6_final.v`` and ``build/adccal_tile/6_final.v``, the netlists it delivers, and
       the chain check found every definition traced from them.
   * - ``make view-check``
     - PASS: pins agree; top -2.2 / -2.5 ps at SS / FF (raw up to -40.0 / -22.6 ps), tile -5.8 / -2.4 ps, tolerance
       17.8 ps
   * - ``make handoff HANDOFF_GRADE=1200 HANDOFF_SCAN_SHIFT=1``
     - 15 files into ``build/handoff_1200``; "Speed grade: 1.2 GHz, clk period 833.3 ps"; the revision line names
       ``build/adccal_1200`` and ``build/adccal_tile_1200`` with their configurations; views from the grade's release
       runs. The chains were shifted again on ``build/adccal_1200/6_final.v`` and ``build/adccal_tile_1200/6_final.v``.
   * - ``make view-check HANDOFF_GRADE=1200``
     - PASS: pins agree; top -3.0 / -3.0 ps (raw up to -46.5 / -26.0 ps), tile +7.0 / -2.8 ps (raw up to -16.9 /
       -8.6 ps), tolerance 16.7 ps
   * - ``make handoff-faults``, ``make view-check-faults``, each grade
     - every bad input fails with its own message: hand-off 10 of 10 at each grade (the tenth, a manifest of the other
       grade), view check 6 of 6 at each grade

The hand-off fault of another netlist's scan chains failed for another reason at first: since both tops are built from
the ECO revision's sources, the option that names the tile's own netlist was glued to the name of the chain file, which
the check then could not read. It was mended (``4abdbda``) and all faults were run again.

Power on both windows
---------------------

The ``power_targets`` step (``make power-targets``) judges each grade against release 1.4's records in ``runs/power/``;
its output, without the folder lines::

   Power targets of the 1125 grade (clk 0.8888 ns): release 1.4 against the new revision

   Target                                    Release 1.4          New   Change  Bar                    Verdict
   logic power, peak window (mW)                119.0898     104.0166   -12.7%  at least 6% below      PASS
   logic power, typical window (mW)              57.5949      49.6760   -13.7%  at least 10% below     PASS
   static drop VDD, peak window (%)               1.1824       1.0026   -15.2%  at most 1.9%           PASS
   static drop VSS, peak window (%)               1.8740       1.6174   -13.7%  at most 1.9%           PASS
   tile leakage, peak window (uW)                25.4619      20.2173   -20.6%  no higher              PASS
   top own-cell leakage, peak window (uW)        52.6312      14.4504   -72.5%  no higher              PASS
   tile leakage, typical window (uW)             25.7142      20.5326   -20.2%  no higher              PASS
   top own-cell leakage, typical window (uW)      53.1791      14.8432   -72.1%  no higher              PASS

   Part, no target (mW)                      Release 1.4          New   Change
   top own cells, peak window                    24.5180      24.6522    +0.5%
   one tile, peak window                         11.8215       9.9205   -16.1%
   top own cells, typical window                 14.4573      14.5948    +1.0%
   one tile, typical window                       5.3922       4.3852   -18.7%

   Worst VDD node: release 1.4 8.28 mV at u_tile6, new 7.02 mV at u_tile6
   Worst VSS node: release 1.4 13.1 mV at u_bank1.u_macro, new 11.3 mV at u_tile0

   Power targets of the 1200 grade (clk 0.8333 ns): release 1.4 against the new revision

   Target                                    Release 1.4          New   Change  Bar                    Verdict
   logic power, peak window (mW)                128.3799     110.5732   -13.9%  at least 6% below      PASS
   logic power, typical window (mW)              61.8776      52.4994   -15.2%  at least 10% below     PASS
   static drop VDD, peak window (%)               1.2717       1.0697   -15.9%  at most 1.9%           PASS
   static drop VSS, peak window (%)               2.0040       1.7194   -14.2%  at most 1.9%           PASS
   tile leakage, peak window (uW)                28.6750      18.9097   -34.1%  no higher              PASS
   top own-cell leakage, peak window (uW)        45.2329      14.6342   -67.6%  no higher              PASS
   tile leakage, typical window (uW)             28.9757      19.1705   -33.8%  no higher              PASS
   top own-cell leakage, typical window (uW)      46.2458      15.0154   -67.5%  no higher              PASS

   Part, no target (mW)                      Release 1.4          New   Change
   top own cells, peak window                    26.6539      25.8594    -3.0%
   one tile, peak window                         12.7158      10.5892   -16.7%
   top own cells, typical window                 15.8565      15.0254    -5.2%
   one tile, typical window                       5.7526       4.6842   -18.6%

   Worst VDD node: release 1.4 8.9 mV at u_tile6, new 7.49 mV at u_tile6
   Worst VSS node: release 1.4 14.0 mV at u_bank1.u_macro, new 12.0 mV at u_tile0

Against a copy of those records 30% lower each grade fails its logic power targets, as it must (``power targets 1125
against a copy 30% lower: found``, and the same at 1200).

The top's typical-window runs give 139.57 and 148.31 mW, but each counts its tiles at their peak run's power, as the
run's note says ("each adccal_tile counts with the 9.921 mW of its own run"), and the memories' stand-in model charges
every clock edge on both windows. The block's power on the typical window is therefore taken as the top's own cells and
eight tiles on that window with the macros' power as at peak: 95.29 mW at 1.125 GHz and 101.07 mW at 1.2 GHz, against
149.63 and 159.15 mW on the peak window. The macros' share is 45.61 and 48.57 mW (views 22.11 and 23.48, allowance
23.50 and 25.08).

Drop estimate of the placed tops
--------------------------------

``make ir-estimate`` on each grade's placed top, in the project's tree on the same layouts, calibrated on this run's
1.125 GHz sign-off (``runs/ir_estimate_adccal.txt``, ``runs/ir_estimate_adccal_1200.txt``). It was run after sign-off,
not before the clock tree was built as the plan asked. The 1.125 GHz top is its own calibration top, so its estimate
equals sign-off by construction (1.003% and 1.617%). The 1.2 GHz top's estimate is 1.07% on VDD and 1.72% on VSS at
154.7 mW; sign-off gives 1.070% and 1.719% at 159.15 mW. The estimate puts both worst nodes on ``u_bank1``, sign-off on
``u_tile6`` and ``u_tile0``: the estimate's uniform activity loads the banks more than the workload does.

Noticed
-------

- A sign-off run of ``adccal_1200`` made before its tile's run (the tile's folder was absent) counted each tile at
  0 mW: ``power`` passed at 74.44 mW and only ``levels`` failed. Its rows were not kept; the run above was made after
  the tile's.
- The hand-off manifest lists every run of a level it finds, the tile's typical-window run (``SIGNOFF PARTIAL``) among
  them; the views come from the release runs, as the manifest says.
- CI took 32 min 28 s in a fresh clone of ``59ad40b`` beside the second attempt's flows and tile sign-off; on an idle machine, in a fresh clone of ``4abdbda``, its
  twenty-one steps one after another took 26 min 19 s (``top_function`` 274 s, ``bench_faults`` 278 s, ``top_early``
  166 s). CI now runs them in two lanes side by side, the function checks and the layout checks (``c09bf49``): 17 min
  25 s in a fresh clone of ``c09bf49`` on an otherwise idle machine, 21 of 21 steps passed, the function lane the longer
  (``top_function`` 431 s on its 6 cores). A lane whose step fails stops, lists the steps it did not run and fails CI;
  that was seen on a step made to fail in the function lane, while the layout lane passed.
