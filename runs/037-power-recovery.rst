Run 037: the power recovery, both grades
========================================

The changes chosen by the census (run 036) were made and signed off in both grades from the commits up to ``dd7dee0``
and the documents after it: the tile's term registers gated on valid beats and its accumulators split into lower bits
and upper bits on a clock gate of their own, the tops of both grades built from the ECO revision's sources through the
normal flow, the bank row centred on the VSS bump row, and leakage recovered on global routes. Each configuration had
one whole sign-off run (``--record``, which renews its rows of ``runs/signoff.csv``), and a typical-window power run
(``--only power -D workload=gaps``); the census, the drop split and the targets read them. The 1.2 GHz top's
recorded run (``ce39909``) and the typical-window runs and census of all four configurations whose figures stand below
were made on the same layouts beside and in run 038, whose fresh-clone build gave GDS and final DEF equal to them and
every recorded figure equal to this run's.

RTL
---

The accumulator's lower bits, two more than the term's width, take ``restart ? term : lower + term`` on every valid
beat. Its upper 22 bits have a gate that opens when the beat is valid and either restarts the sum or carries out of the
lower bits with a carry that differs from the term's sign; they then step by one towards the sign, so the registers
hold the binary sum in every cycle and no carry is registered (review P1). The terms are loaded by a gate that opens
with the slice's input valid. ``make tile-power-proof`` proves the new tile equal to release 1.4's (committed in
``tests/release_1.4/rtl``) register by register, with the gates as enables, the terms compared only where the
accumulators read them: nine SymbiYosys jobs, one per slice and one for the tile's own registers, in 42 to 67 s. A copy
with a registered carry (``tests/cases/tile_late_carry.patch``) and one whose term gate opens a cycle late
(``tests/cases/tile_late_term.patch``) each fail it on their own assertion. ``make tile-sums`` passes on the new tile
(31 s, 2,304 drained sums checked) and fails on the registered-carry copy. The locked benches pass unchanged at both
levels, and the mutants leave the same two survivors of the top as in release 1.4 (tile 30 of 30 and 20 of 20, top 29
of 30 and 19 of 20).

The upper gates ran in 0.8% (lag sums) and 1.9% (S0 to S2) of the cycles of the peak window at 1.125 GHz, and the term
gates in 36% of the typical window's.

Flow: first trials and what each fault cost
-------------------------------------------

- The tile core sized from the new cells at 60%, centred in the die, moved the M5 straps and with them 79 of the top's
  scan pins (frozen failed, ``pins`` and ``pin_order``). A core that spans the die's width within its margins and takes
  its height from the cells leaves every signal pin where it was; the top's digest then equals release 1.4's.
- Release 1.4's fixed tile core would have started the new tile at 57.8%, and the layout check's utilization band
  (60 to 66%) failed at 59.7% placed.
- Without recovery the new tile leaked 29.1 uW against release 1.4's 25.5 uW: 47 clock gates sized to ``ICGx8DC``, half
  of them SLVT, and more SLVT flops and majority cells. A first recovery script also swapped clock buffers, which took
  the tile to -25 ps at global route; with clock cells left alone but only output pins judged, a flop's own setup was
  missed (-0.4 ps); with every pin judged and a 10 ps margin the tile signed off at +1.3 ps. A 25 ps margin gives
  +16.1 ps (1.125 GHz) and +13.7 ps (1.2 GHz) at sign-off.
- Moving the banks displaced the spare clusters of the east region from their specified centres; the clusters now stand
  south and north of the bank row (Specification, section Spare cells).

Results, release 1.4 against the revision
-----------------------------------------

Power at TT on the windows of run 036; logic power is the top's own cells and eight tiles without the macros.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.125 GHz, 1.4
     - 1.125 GHz, new
     - 1.2 GHz, 1.4
     - 1.2 GHz, new
   * - Logic power, peak window
     - 119.09 mW
     - 104.02 mW (−12.7%)
     - 128.38 mW
     - 110.57 mW (−13.9%)
   * - Logic power, typical window
     - 57.60 mW
     - 49.68 mW (−13.7%)
     - 61.88 mW
     - 52.50 mW (−15.2%)
   * - Tile, peak / typical
     - 11.82 / 5.39 mW
     - 9.92 / 4.39 mW
     - 12.72 / 5.75 mW
     - 10.59 / 4.68 mW
   * - Top's own cells, peak / typical
     - 24.52 / 14.46 mW
     - 24.65 / 14.59 mW
     - 26.65 / 15.86 mW
     - 25.86 / 15.03 mW
   * - Block power with the macros, peak
     - 164.70 mW
     - 149.63 mW
     - 176.96 mW
     - 159.15 mW
   * - Leakage, tile / top's own cells
     - 25.5 / 52.6 uW
     - 20.2 / 14.5 uW
     - 28.7 / 45.2 uW
     - 18.9 / 14.6 uW
   * - Top's drop, peak window, VDD / VSS
     - 1.182 / 1.874%
     - 1.003 / 1.617%
     - 1.272 / 2.004%
     - 1.070 / 1.719%
   * - Worst VSS node
     - ``u_bank1``
     - ``u_tile0``
     - ``u_bank1``
     - ``u_tile0``
   * - Tile: cell area, hold cells, SLVT
     - 3,249.5 um2, 139, 10.3%
     - 3,200.5 um2, 736, 7.0%
     - 3,280.9 um2, 124, 10.5%
     - 3,200.9 um2, 166, 6.9%
   * - Top: cell area, hold cells, SLVT
     - 6,068.2 um2, 2,286, 6.1%
     - 6,093.3 um2, 2,079, 0.3%
     - 6,062.1 um2, 2,403, 5.5%
     - 6,066.5 um2, 2,337, 0.4%
   * - Tile: setup at SS, hold at FF
     - +26.4, +3.9 ps
     - +16.1, +2.3 ps
     - +25.1, +3.6 ps
     - +13.7, +3.5 ps
   * - Top: setup at SS, hold at FF
     - +31.1, +6.5 ps
     - +27.1, +6.9 ps
     - +13.9, +9.3 ps
     - +1.8, +4.2 ps
   * - Flat: setup at SS, hold at FF
     - +22.5, +4.4 ps
     - +11.1, +2.8 ps
     - +16.5, +3.8 ps
     - +1.4, +4.4 ps
   * - Accumulator loops; worst enable
     - 384, +38.7 ps
     - 384, +23.9 ps; +16.3 ps
     - 384, +37.8 ps
     - 384, +23.3 ps; +21.0 ps
   * - Tile: clock insertion, skew at SS
     - 180.1, 12.2 ps
     - 174.0, 11.9 ps
     - 178.4, 10.8 ps
     - 175.5, 12.4 ps
   * - Top: ``clk`` insertion, skew at SS
     - 366.3, 25.7 ps
     - 350.9, 17.5 ps
     - 359.3, 21.4 ps
     - 350.6, 21.8 ps
   * - Utilization after routing, tile / top (sign-off ``placement``, the top's with its macros)
     - 64.0% / not recorded
     - 66.0% / 69.3%
     - 64.6% / not recorded
     - 64.5% / 69.2%

The 1.4 column of the 1.125 GHz top is its ECO revision, the shipped top; release 1.4's cell counts, slack, clock and
area figures are those of runs 032 and 034, its power, leakage and drop those of run 036 on the windows.

What each change bought
-----------------------

Figures a tile at 1.125 GHz (the 1.2 GHz tile's are within 0.1 mW of them), from the census of the runs of 036 and 037:

- Upper accumulator bits on their own gates: the accumulators fell from 6.70 to 4.45 mW at peak and from 2.48 to
  1.99 mW on the typical window, and the tile's register clock pins from 3.30 to 1.91 mW at peak. Eight tiles: about
  18 mW at peak, 4 mW on the typical window.
- Term registers on valid beats: 1.90 to 1.60 mW on the typical window. At peak, where every beat is valid, the term
  unit rose from 3.79 to 4.31 mW, the gates' own clock and the logic that the census counts with the terms.
- The tile's clock tree (the buffers shared by several units) fell from 0.53 to 0.27 mW, since most leaves now sit
  behind gates.
- Leakage recovery: the tile's leakage from 25.5 to 20.2 uW and the top's own cells' from 52.6 to 14.5 uW, for 10 ps of
  the tile's setup and 11 ps of flat setup.
- Bank row on the VSS bump row: the top's worst VSS drop at peak from 1.874% at ``u_bank1`` to 1.617% at ``u_tile0``;
  the banks are no longer the worst node.
- The top's own cells moved by +0.13 mW at peak (+0.5%), most of it the sequencer, which now stands around the moved
  banks; no change was made in the top's RTL.

Unchecked and noticed
---------------------

- The 1.125 GHz tile takes 736 hold cells against 139 in release 1.4 and 166 in the 1.2 GHz tile: 17 from the clock
  tree stage, 3 from global routing, and 170 and 545 from the hold stage's two passes. They cost about 0.15 mW a tile, which the power figures include; the cause was not
  traced.
- Leakage recovery spends slack: the tiles keep +16.1 and +13.7 ps at SS against +26.4 and +25.1 ps, and flat setup at
  1.125 GHz fell from +22.5 to +11.1 ps. The margin of 25 ps on global routes was chosen from two trials, not swept.
- The 1.2 GHz grade's flat setup is +1.4 ps, on ``pass_in[184]`` into its pass-through stage (release 1.4: +13.9 ps on
  ``pass_in[252]``); the top's leakage recovery took the input paths of the pass-through down to its margin on global
  routes, which the routed wires then used up. It passes; a larger margin at the top, where little leakage is left to
  win, would give the slack back.
- Clock figures are those of ``make clock-report`` (register sinks, mean insertion and skew at SS), as release 1.4's
  are. Sign-off's own ``clock_skew`` and ``clock_latency`` figures, taken over other sinks, read 53.5 and 386.9 ps for
  the 1.125 GHz top and 52.0 and 371.4 ps for the 1.2 GHz top; they pass its clock checks and were not compared with
  release 1.4's.
- Sign-off's ``rtl`` check rests 288 of the tile's 12,898 compare points, the lag-sum terms behind the multipliers, on
  20,000 random cycles, as in release 1.4.
- The two survivors of the top, ``u_capture3.read_pending`` and ``u_regs.capture_wait`` stuck at 1, are release 1.4's.
