Run 029: make signoff of release 1.2 from a fresh clone
=======================================================

``make signoff`` was run once in a fresh clone of commit ``311c9d7`` beside the project, with ``build`` a new link to an
empty folder, an empty HOME and the thread counts pinned as committed. It rebuilt both levels from the RTL to GDS, ran
the whole sign-off of the tile and then of the top, each into its own folder, and then the project's scripts on the
routed levels, in 53 min 33 s. CI ran in another clone for the first 17 minutes of it, so the steps of that time ran
slower than alone::

   tile                 95 s  PASS: build/adccal_tile/6_final.gds, 29106822 bytes
   top                 262 s  PASS: build/adccal/6_final.gds, 131772324 bytes
   tile_signoff        881 s  PASS: SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_signoff        1704 s  PASS: SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing          31 s  PASS: SS setup 18.8 ps; SS hold 20.5 ps; FF hold 1.4 ps
   loop_report          14 s  PASS: 384 of 384 accumulators, worst slack 37.8 ps
   vt_final              3 s  PASS: SLVT adccal_tile 9.7%, adccal 9.4%
   clock_report         12 s  PASS: two levels at SS and FF within their skew limits
   scan_shift           61 s  PASS: every chain of both final netlists
   reset_sim             2 s  PASS: no unknown control output
   bench_checks        111 s  PASS: six random starts, and the late trim clear found at edge 6
   invariants           28 s  PASS: both invariants proved from reset, and both failed on their faults
   routed_check          9 s  PASS: both routed levels
   make signoff: every step passed

Both levels give SIGNOFF PASS with ``signoff/pending`` empty. The four reports that ``make signoff`` writes into
``runs/`` came out equal to the committed ones, so the clone's tree stayed clean. Each level's GDS and final DEF equal,
file for file, those of run 027, so the layouts are release 1.1's.

A first clone of ``a7ab9aa`` was stopped after the tile's sign-off, which failed its design check: the bench then held a
checker bound into the macro wrappers, which reaches inside the design (run 028). The checker was taken out in
``311c9d7``.

Release bars
------------

``signoff run ... --release`` followed in the same clone on each level, each into its own folder:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - DRC windows drawn
   * - ``adccal_tile``
     - SIGNOFF PASS, 12 min 38 s
     - 36 of the die's 64
   * - ``adccal``
     - SIGNOFF PASS, 25 min 34 s
     - 162 of the die's 810

Figures
-------

Every figure of both sign-off runs equals run 027's but the RTL simulation time, because the RTL, the constraints and
the layouts are unchanged and the new bench changes no stimulus.

================================================  ========================  ========================
Figure                                            Release 1.1 (run 027)     Release 1.2 (this run)
================================================  ========================  ========================
Hold-repair cells, eight tiles and top            3,219, 328.0 um2          the same
Setup slack at SS, tile and top                   +25.4 and +65.3 ps        the same
Hold slack at FF, tile and top                    +3.5 and +1.6 ps          the same
Flat setup at SS and hold at FF                   +18.8 and +1.4 ps         the same
Loop report, worst feedback slack                 384 of 384, +37.8 ps      the same
SLVT share, tile and top                          9.7% and 9.4%             the same
Power, tile and block                             7.988 and 128.16 mW       the same
Cells, all levels                                 164,232                   the same
Gate-level items, tile and top                    24 and 12 of 24           24 and 24 of 24
Mutants caught, tile, all and control             30 of 30, 20 of 20        the same
Mutants caught, top, all and control              29 of 30, 19 of 20        the same (survivors 11 and 101)
Coverage, top, lines and branches                 99.71% and 99.28%         the same
Coverage, tile, lines and branches                100% and 100%             the same
Verdict, tile and top                             PASS and OPEN             PASS and PASS
================================================  ========================  ========================

Hand-off
--------

``make handoff`` followed in the same clone without ``HANDOFF_ALLOW_UNSIGNED``, and then ``make view-check``. The
manifest names commit ``311c9d7``, a clean tree and a passing sign-off run of each level's present layout, and holds 15
files: the top's GDS, LEF and Liberty at SS and FF, and for each level the netlist, the SPEF, the SDC of both modes
and the chain definitions, with the loop report. The tile's parasitics came from its release run, which had finished by then on the
same layout::

   PASS manifest: 15 files in build/handoff/MANIFEST, commit 311c9d7ed500, tree clean
   PASS view pins: adccal, 1403 signal and 2 supply pins of build/handoff/adccal.lef agree with build/adccal/6_final.def within 0.001 um
   PASS view timing: adccal at SS, 58 groups, largest difference -2.7 ps (setup trim_strobe), raw up to -48.7 ps
   PASS view timing: adccal at FF, 58 groups, largest difference -2.7 ps (setup trim_code), raw up to -27.4 ps
   PASS view pins: adccal_tile, 172 signal and 2 supply pins agree with build/adccal_tile/6_final.def within 0.001 um
   PASS view timing: adccal_tile at SS, 20 groups, largest difference -3.8 ps (setup scan_out), raw up to -18.2 ps
   PASS view timing: adccal_tile at FF, 20 groups, largest difference -1.5 ps (setup drain_sum), raw up to -9.4 ps

Not run
-------

DRC was checked on the draws of the sign-off and release runs only; no further seeds were drawn. ``make hold-census``
and ``make power-split`` were not run again, since the layouts and the power tables equal run 027's.
