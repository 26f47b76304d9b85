Run 021: the top signed off
===========================

The top of run 019, with the hold stage's fixes, was run through the whole sign-off with
``--record``, after the tile's own run (run 020) had passed on the same tile GDS and RTL.
``signoff/pending`` was emptied before the run, since both drop rows had been cleared by the
new mesh in the first run of 019. It passed in 28 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  bench        15 of 15 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     4 of 4 items passed, 153 s
   PASS  crossings    3 of 3 items passed, 168 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 329 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  corners      11 of 11 items passed, 337 s
   PASS  rtl          6 of 6 items passed, 410 s
   PASS  grid         7 of 7 items passed, 419 s
   PASS  gatesim      22 of 22 items passed, 498 s
   PASS  macros       15 of 15 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  power        4 of 4 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 822 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  exceptions   3 of 3 items passed, 1229 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  constrained  19 of 19 items passed, 1230 s
   PASS  sdc          21 of 21 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adccal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the report:

::

   drop/VDD       0.88186 % (at most 2), 6.17 mV at u_bank1.u_macro (368.594, 23.328)
   drop/VSS       1.7984 % (at most 2), 12.6 mV at u_bank1.u_macro (368.594, 22.944)
   setup/func/SS  0.068946 ns (at least 0), u_axi.axi_phase$_DFF_P_/QN to u_regs.command_address[9]$_DFFE_PP_/D
   hold/func/SS   0.007248 ns (at least 0), u_capture.buffer_write_data[41]$_DFF_P_/QN to u_feeder.hold_decision[68]$_DFF_P_/SI
   levels         adccal_tile: build/signoff/adccal_tile/report.json says PASS
   mutants        all 29 of 30 caught, control 19 of 20 caught
   power_mw=129.66, macro_power_mw=109.89 (eight tiles at 8.03 mW and seven memories)

The worst setup path now runs from the AXI phase flop to a register of the core domain,
because every crossing carries the 40 ps of pin skew. The worst hold slack is +2.9 ps at FF.
The two surviving mutants are two of the three listed in run 014, with the same argument.

=====================================  ==============  ==============
Figure                                 Run 017         Run 021
=====================================  ==============  ==============
Verdict                                FAIL            PASS
Setup at SS                            +57.2 ps        +68.9 ps
Hold at FF                             +2.3 ps         +2.9 ps
Static drop VDD, VSS                   error, 3.19%    0.88%, 1.80%
Electrical                             passed          passed
Structure                              failed          passed
Levels                                 failed          passed
Power under the sustained workload     129.23 mW       129.66 mW
=====================================  ==============  ==============

Not run: ``--release``, whose bars were not applied. Flat timing across the levels, the
loop report, the SLVT counts and the clock report were run on this layout by the project's
own scripts (``runs/flat_timing_ss.txt``, ``runs/flat_timing_ff.txt``, ``runs/loop_report.txt``,
``runs/clock_tree.txt``).
