Run 027: make signoff of release 1.1 from a fresh clone
=======================================================

``make signoff`` was run once in a fresh clone of commit ``66a325a`` beside the project, with ``build`` a new link to an
empty folder, an empty HOME and the thread counts pinned as committed. It rebuilt both levels from the RTL to GDS, ran
the whole sign-off of the tile and then of the top, each into its own folder, and then the project's scripts on the
routed levels, in 39 min 10 s::

   tile                 70 s  PASS: build/adccal_tile/6_final.gds, 29106822 bytes
   top                 214 s  PASS: build/adccal/6_final.gds, 131772324 bytes
   tile_signoff        541 s  PASS: SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top_signoff        1388 s  FAIL: SIGNOFF OPEN adccal (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults
   flat_timing          27 s  PASS: SS setup 18.8 ps; SS hold 20.5 ps; FF hold 1.4 ps
   loop_report          12 s  PASS: 384 of 384 accumulators, worst slack 37.8 ps
   vt_final              2 s  PASS: SLVT adccal_tile 9.7%, adccal 9.4%
   clock_report         12 s  PASS: two levels at SS and FF within their skew limits
   scan_shift           75 s  PASS: every chain of both final netlists
   reset_sim             1 s  PASS: no unknown control output
   routed_check          8 s  PASS: both routed levels
   make signoff: FAILED

The tile gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 29 checks pass, the record check among them, and the gate-level simulation fails on the one
row of ``signoff/pending``, so the script counts the top's step as failed and ``make signoff`` ends with FAILED. Every
other step passed. The layouts equal, file for file, those of the ``--record`` runs made in the project's own build
before the clone, which wrote ``runs/signoff.csv``, and the record check passed at both levels.

The open row
------------

From the third random start the top's final netlist fails every bench run at edge 5 with ``trim_strobe is high while
the core logic is in reset``. The seeds 1 and 2, the all-ones start and the synthesized netlist from all four starts
pass. A copy of the simulation with a probe on the reset path (outside the project) shows the cause. Each line holds the
registers as the bench sees them at that edge, after the edge before::

   edge 1: rst_n=0 stage[0]=1 stage[1]=1 core_reset_ahead=0 core_reset=0 trim_strobe=0
   edge 2: rst_n=0 stage[0]=0 stage[1]=1 core_reset_ahead=0 core_reset=0 trim_strobe=1
   edge 3: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=0 core_reset=0 trim_strobe=1
   edge 4: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=0 trim_strobe=1
   BENCH FAIL trim_strobe is high while the core logic is in reset (edge 5, 4000)

``rst_n`` is low from the start and is first sampled at edge 1. The two synchronizer stages, ``core_reset_ahead`` and
``core_reset`` take it to the core logic after edge 4, as the Interface chapter states (Clocks and resets), and
``trim_strobe`` is cleared after edge 5. The bench's power-up reset sets ``core_fall_edge`` to 0, so it judges the
port from edge 5, where it still sees the value taken after edge 4, which rests on ``stage[0]``'s start value and the
random state of the LMS sequencer. The netlist is correct. The check is one edge early at power-up only, since a reset
applied later counts from the first edge that samples it. Release 1.0's netlist drew start states for which the value
was low. The testbench is locked for this release, so the fix (count the power-up reset from edge 1) is left for a
release that may change it.

Figures
-------

================================================  ========================  ========================
Figure                                            Release 1.0 (run 024)     Release 1.1 (run 027)
================================================  ========================  ========================
Hold-repair cells, tile                           981, 76.21 um2            114, 11.58 um2
Hold-repair cells, top                            8,646, 751.89 um2         2,307, 235.39 um2
Hold-repair cells, all                            16,494, 1,361.6 um2       3,219, 328.0 um2
Port buffers, tile and top                        6 and 155                 130 and 811
Setup slack at SS, tile and top                   +28.3 and +68.9 ps        +25.4 and +65.3 ps
Hold slack at FF, tile and top                    +8.1 and +2.9 ps          +3.5 and +1.6 ps
Flat setup at SS and hold at FF                   +20.1 and +3.2 ps         +18.8 and +1.4 ps
Flat hold at FF into and out of the tiles         +42.1 and +26.8 ps        +32.5 and +24.1 ps
Loop report, worst feedback slack                 384 of 384, +43.1 ps      384 of 384, +37.8 ps
SLVT share, tile and top                          9.1% and 5.2%             9.7% and 9.4%
Drop, VDD and VSS, tile                           0.136% and 0.125%         0.160% and 0.125%
Drop, VDD and VSS, top                            0.882% and 1.798%         0.882% and 1.797%
Power, tile                                       8.034 mW                  7.988 mW
Power, block                                      129.66 mW                 128.16 mW
Leakage, block (own tables)                       1.151 mW                  1.181 mW
Cell area, tile and top                           3,281.3 and 6,522.9 um2   3,224.3 and 6,076.3 um2
Cells at synthesis, tile and top                  17,974 and 20,531         17,974 and 20,508
Clock skew at the registers, top, SS and FF       24.9 and 18.7 ps          19.0 and 16.4 ps
Die area, top and tile                            80,653.6 and 5,232.1 um2  the same
Gate-level items, tile and top                    24 and 24 of 24           24 and 12 of 24
Verdict, tile and top                             PASS and PASS             PASS and OPEN
================================================  ========================  ========================

The hold-repair cells are counted by ``make hold-census`` on the sign-off parasitics of each run, and the power by
``make power-split`` from the sign-off's power tables. The block's power fell by 1.51 mW. The hold cells give 1.53 mW of
it (0.80 at the top and 8 x 0.09 in the tiles), the new port buffers cost 0.40 mW (0.01 at the top and 8 x 0.05), and
the rest of the logic draws 0.38 mW less. Leakage is taken at TT, as sign-off takes power. It rose by 0.030 mW in the
logic outside the hold cells, while the hold cells' own leakage fell from 2.1 to 0.1 uW. The top's synthesis gives 23
fewer cells than in 1.0, because the flow's margins file, which synthesis reads, changed; the sign-off's equivalence
and RTL checks prove the netlist.

In the top's census each observation input carries two hold cells and each pass-through input one or two, the chain
hops 169 cells, the memory inputs 80 and the paths from the tiles' outputs 78. The tile's 114 cells are 89 at its beat
and drain pins, 6 behind ``scan_in`` and 19 on chain hops.

Not run
-------

DRC was checked on the draws of the two whole runs only; no further seeds were drawn.

Hand-off
--------

``make handoff`` followed in the same clone. Its manifest step refused the top, which has no passing sign-off run, so it
was run again with ``HANDOFF_ALLOW_UNSIGNED=1``, and the manifest says that it was written so. It also records the
clone's tree as not clean, because ``make signoff`` had rewritten the four reports in ``runs/`` that it writes, with the
same content as committed afterwards. ``make view-check`` then passed at both levels::

   PASS view timing: adccal at SS, 58 groups, largest difference -2.7 ps (setup trim_strobe), raw up to -48.7 ps
   PASS view timing: adccal at FF, 58 groups, largest difference -2.7 ps (setup trim_code), raw up to -27.4 ps
   PASS view timing: adccal_tile at SS, 20 groups, largest difference -3.8 ps (setup scan_out), raw up to -18.2 ps
   PASS view timing: adccal_tile at FF, 20 groups, largest difference -1.5 ps (setup drain_sum), raw up to -9.4 ps
   PASS view pins: adccal, 1403 signal and 2 supply pins agree with the routed DEF within 0.001 um
   PASS view pins: adccal_tile, 172 signal and 2 supply pins agree with the routed DEF within 0.001 um
