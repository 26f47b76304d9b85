Run 024: make signoff from a fresh clone
========================================

``make signoff`` was run once in a fresh clone of commit ``5c7f542``, with ``build`` a new
link to an empty folder, an empty HOME and the thread counts pinned as committed (8 for
the flow, 4 for the timing scripts). It rebuilt both levels from the RTL to GDS, ran the
whole sign-off of the tile and then of the top, each into its own folder, and then the
project's scripts on the routed levels. Every step passed, in 48 min 57 s::

   tile                 89 s  PASS: build/adccal_tile/6_final.gds, 29491454 bytes
   top                 257 s  PASS: build/adccal/6_final.gds, 132808484 bytes
   tile_signoff        777 s  PASS: SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_signoff        1661 s  PASS: SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing          27 s  PASS: SS setup 20.1 ps; SS hold 6.4 ps; FF hold 3.2 ps
   loop_report          15 s  PASS: 384 of 384 accumulators, worst slack 43.1 ps
   vt_final              3 s  PASS: SLVT adccal_tile 9.1%, adccal 5.2%
   clock_report         12 s  PASS: two levels at SS and FF within their skew limits
   scan_shift           81 s  PASS: every chain of both final netlists
   reset_sim             3 s  PASS: no unknown control output
   routed_check         11 s  PASS: both routed levels

   make signoff: every step passed

A first attempt, from a clone outside the project's parent folder, was stopped once its tile
step had failed. The tile had passed (``SIGNOFF PASS``, with the lock check not applicable,
since that clone had no lock beside it), but the script took make's last line, which follows
the command's verdict, for the verdict. The script now reads the verdict line itself (``5c7f542``), and the run
above was made from a clone beside the project, where the lock check runs and passes.

The figures equal those of runs 020 and 021, and the command's record check passed at both
levels. The tile's bench now holds twelve runs, against eleven in run 020, so its bench and
gate-level checks have 14 and 24 items.

=================================  ===================  ===============  ===============
Figure                             Run 020 / 021        Run 024 tile     Run 024 top
=================================  ===================  ===============  ===============
Setup slack at SS (func)           +28.3 / +68.9        +28.3 ps         +68.9 ps
Hold slack at FF (func)            +8.1 / +2.9          +8.1 ps          +2.9 ps
Drop, VDD                          0.14% / 0.88%        0.136%           0.882%
Drop, VSS                          0.13% / 1.80%        0.125%           1.798%
SLVT share after routing           9.1% / 5.2%          9.1%             5.2%
Cells at synthesis                 17,974 / 20,531      17,974           20,531
Die area                           5,232 / 80,654       5,232.1 um2      80,653.6 um2
Power, sustained workload          8.03 / 129.66        8.03 mW          129.66 mW
Mutants caught, all and control    30+20 / 29+19        30/30, 20/20     29/30, 19/20
Coverage, lines and branches       100% / 99.7%, 99.3%  100%, 100%       99.7%, 99.3%
Loop report, worst feedback slack  +43.1 ps             -                +43.1 ps
Flat timing, SS setup / FF hold    +20.1 / +3.2 ps      -                +20.1 / +3.2 ps
=================================  ===================  ===============  ===============

The top's FF hold slack of +2.9 ps at sign-off and +3.2 ps in flat timing stayed positive.
The flat timing, loop report and clock report it wrote equal the committed ones except for
the file dates that the clock report prints; ``runs/clock_tree.txt`` now carries this run's.

The hand-off was then built in the same clone from these layouts (``make handoff``, which
took the two sign-off runs above for its parasitics and manifest), and the views were held
to the routed levels (``make view-check``, both levels PASS).
