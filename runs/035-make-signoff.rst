Run 035: make signoff of release 1.4 from a fresh clone
=======================================================

``make signoff`` was run once in a fresh clone of commit ``b15ccdd`` beside the project, with ``build`` a new link to an
empty folder, an empty HOME and the thread counts pinned as committed. It rebuilt the 1.125 GHz tile and base top from
the RTL to GDS, made the ECO revision on the base's routed top, compared the three 1.125 GHz layouts with release 1.3's,
built the 1.2 GHz grade's tile and top, ran the whole sign-off of all five configurations, one at a time and each into
its own folder, and then the project's scripts on the base, the ECO revision and the 1.2 GHz grade, in 142 min 3 s. CI
ended in another clone during its first 10 minutes, the 1.2 GHz tile's release run took 18 minutes beside the 1.125 GHz
tops' sign-offs, and the 1.2 GHz top's release run began with the scripts::

   tile                 86 s  PASS: build/adccal_tile/6_final.gds, 29464414 bytes
   top                 256 s  PASS: build/adccal/6_final.gds, 131174878 bytes
   eco                  63 s  PASS: build/adccal_eco/6_final.gds, 131198442 bytes
   layouts_1125          7 s  PASS: GDS and final DEF of the tile, base top and ECO top equal release 1.3's, and a changed copy is found
   tile_1200            94 s  PASS: build/adccal_tile_1200/6_final.gds, 29658042 bytes
   top_1200            262 s  PASS: build/adccal_1200/6_final.gds, 132059296 bytes
   tile_signoff        643 s  PASS: SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_signoff        1911 s  PASS: SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff_eco        1663 s  PASS: SIGNOFF PASS adccal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   tile_1200_signoff    604 s  PASS: SIGNOFF PASS adccal_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_1200_signoff   1698 s  PASS: SIGNOFF PASS adccal_1200: 31 passed; not applicable: antenna, rebuilt, faults
   flat_timing          29 s  PASS: SS setup 22.5 ps; SS hold 17.5 ps; FF hold 4.4 ps
   loop_report          13 s  PASS: 384 of 384 accumulators, worst slack 38.7 ps
   vt_final              3 s  PASS: SLVT adccal_tile 10.3%, adccal 6.1%
   clock_report         13 s  PASS: two levels at SS and FF within their skew limits
   scan_shift           67 s  PASS: every chain of both final netlists
   reset_sim             1 s  PASS: no unknown control output
   bench_checks        102 s  PASS: six random starts, and the late trim clear found at edge 6
   invariants           30 s  FAIL: a proof missing, or a fault not found
   routed_check          8 s  PASS: both routed levels
   flat_timing_eco      30 s  PASS: SS setup 22.5 ps; SS hold 17.5 ps; FF hold 4.4 ps
   loop_report_eco      15 s  PASS: 384 of 384 accumulators, worst slack 38.7 ps
   vt_final_eco          3 s  PASS: SLVT adccal_tile 10.3%, adccal 6.1%
   clock_report_eco     13 s  PASS: two levels at SS and FF within their skew limits
   scan_shift_eco       83 s  PASS: every chain of both final netlists
   reset_sim_eco         2 s  PASS: no unknown control output
   bench_checks_eco    122 s  PASS: six random starts, and the late trim clear found at edge 6, the late irq clear found
   invariants_eco      107 s  FAIL: a proof missing, or a fault not found
   routed_check_eco     14 s  PASS: the ECO's routed top
   eco_timing           20 s  PASS: SS: spare_c1_SDFHx1_0 against 20 flops, largest skew -6.8 ps; FF: spare_c1_SDFHx1_0 against 18 flops, largest skew -2.4 ps
   revision_check      229 s  PASS: the ECO's bench fails on the base netlist (CTRL[2] reads 0) and passes on the ECO's
   flat_timing_1200     48 s  PASS: SS setup 16.5 ps; SS hold 19.5 ps; FF hold 3.8 ps
   loop_report_1200     18 s  PASS: 384 of 384 accumulators, worst slack 37.8 ps
   vt_final_1200         3 s  PASS: SLVT adccal_tile_1200 10.5%, adccal_1200 5.5%
   clock_report_1200     15 s  PASS: two levels at SS and FF within their skew limits
   scan_shift_1200      91 s  PASS: every chain of both final netlists
   reset_sim_1200        2 s  PASS: no unknown control output
   bench_checks_1200    140 s  PASS: six random starts, and the late trim clear found at edge 6, the late irq clear found
   routed_check_1200     13 s  PASS: both routed levels of the 1.2 GHz grade
   
   make signoff: FAILED

All five configurations give SIGNOFF PASS with ``signoff/pending`` empty, and every script passes on each revision and
grade, but for the two invariant steps, which failed on their verdict alone. Their logs hold both proofs passing and both
faults failing, as they should: the proof tool pads a one-digit hour of its time stamp with a second space, and the
make rule's filter, which took one space, left the prefix on every line before ten in the morning, so the verdict of
``make signoff`` did not find its lines. Release 1.3's run had been made in the evening. The filter was fixed
(``1d78ed1``), and the two steps were run again in the same clone on that commit, with nothing rebuilt::

   invariants           40 s  PASS: both invariants proved from reset, and both failed on their faults
   invariants_eco       44 s  PASS: both invariants proved from reset, and both failed on their faults

No other step was run again, and no fresh-clone ``make signoff`` of ``1d78ed1`` was made.

The GDS and final DEF of the 1.125 GHz tile, base top and ECO top equal release 1.3's (``layouts_1125``, against the
hashes of run 032 in ``runs/layouts_1.3.sha256``), so every figure of release 1.3 holds. Those of the 1.2 GHz grade equal
run 034's, file for file, and so do its reports under ``runs/grade_1200/``. The 1.125 GHz flat timing and loop reports
differ from the committed ones only in a header line that now names the ``clk`` period, and were committed from this run.
The 1.2 GHz grade's sign-offs pass ``record`` against the rows of run 034, and its top passes ``frozen`` against the
1.125 GHz ECO revision's routed top of this run.

Release bars
------------

``signoff run ... --release`` on the grade's two levels, in the same clone, each into its own folder. The 1.125 GHz
configurations were not run again with ``--release``, because their layouts equal release 1.3's, whose release bars pass
(run 032).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Verdict
     - DRC windows drawn
   * - ``adccal_tile_1200``
     - SIGNOFF PASS, 17 min 58 s (beside the 1.125 GHz tops' sign-offs)
     - 36 of the die's 64
   * - ``adccal_1200``
     - SIGNOFF PASS, 30 min 31 s (beside the scripts for 16 minutes)
     - 162 of the die's 810

Hand-off and view checks
------------------------

In the same clone, after pulling the hand-off changes (``cfa430a``) and the commits above, at ``3e6033c`` with a clean
tree and without ``HANDOFF_ALLOW_UNSIGNED``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make handoff``
     - the 1.125 GHz ECO revision into ``build/handoff``: 15 files, "Speed grade: 1.125 GHz, clk period 888.8 ps", from the
       passing runs of this clone
   * - ``make view-check``
     - PASS: pins agree; top -2.5 / -2.4 ps at SS / FF (raw up to -43.6 / -27.9 ps on the AXI outputs), tile -4.3 /
       -1.8 ps, tolerance 17.8 ps
   * - ``make handoff HANDOFF_GRADE=1200``
     - the 1.2 GHz grade into ``build/handoff_1200``: 15 files, "Speed grade: 1.2 GHz, clk period 833.3 ps", parasitics
       from the grade's release runs
   * - ``make view-check HANDOFF_GRADE=1200``
     - PASS: pins agree; top -1.7 / -1.9 ps (raw up to -48.4 / -27.6 ps), tile -4.2 / -2.0 ps, tolerance 16.7 ps
   * - ``make handoff-faults``, ``make view-check-faults``, each grade
     - every bad input fails with its own message: hand-off 9 of 9 at 1.125 GHz and 10 of 10 at 1.2 GHz (the tenth, a
       functional SDC of the other grade's period under the manifest), view check 6 of 6 at each grade. Release 1.3 had
       not run these again; they pass on its layouts here.

CI
--

``.ci/run`` in a fresh clone of ``f1cbb90`` with an empty HOME passed its twenty steps in 24 min 8 s, while a sign-off of
the 1.2 GHz tile and then this run shared the machine. The grade's four steps (early sign-off of the placed tile and of the top's netlist, the top's
placement, and the drop-in check with its moved-pin copy) took 7 min 34 s of it.
