Run 018: the tile signed off
============================

The tile of run 016 was run again through the whole sign-off with ``--record``, after the
bench stopped judging the trim port and irq before the first reset reaches the logic and
stopped counting the irq flop's start state as an interrupt. Gate-level simulation then
passed from zeros, ones and a random start on the synthesized and the final netlist. The
run before it failed only because the pending list still held a row for gatesim, under
which nothing failed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  equiv        5 of 5 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  slack        30 of 30 items passed, 130 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  crossings    2 of 2 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  routing      6 of 6 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 464 s
   PASS  bench        12 of 12 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 598 s
   PASS  clocks       10 of 10 items passed, 598 s
   PASS  sdc          20 of 20 items passed, 598 s
   PASS  gatesim      20 of 20 items passed, 860 s
   PASS  drc          3 of 3 items passed, 883 s
   PASS  power        3 of 3 items passed, 897 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 944 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adccal_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, 

=====================================  ==============  ==============
Figure                                 Run 016         Run 018
=====================================  ==============  ==============
Verdict                                FAIL            PASS
Gate-level runs passing                14 of 20        20 of 20
=====================================  ==============  ==============

The figures of record are in ``runs/signoff.csv``. The top was not run again on this tile.
