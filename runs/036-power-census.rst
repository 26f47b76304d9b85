Run 036: power census of release 1.4 on the peak and typical windows
====================================================================

Release 1.4's routed layouts (the build of run 035, commit ``a710dc9``) were measured on the two power windows of
section Power of the Specification, both grades and both levels, with nothing rebuilt. Each tile ran
``signoff run --only power`` on its configuration with ``-D workload=workload`` and ``-D workload=gaps``. Each top ran
``--only power,ir`` on the peak window and ``--only power`` on the typical one; in these runs each tile was given the
power of its own run on the same window by ``power.macro_mw`` (11.821, 5.392, 12.716 and 5.753 mW), and the census took
the same figure with ``--tile-mw``. The census (``scripts/power_census.py``) and the drop split
(``scripts/drop_split.py``) then read the runs' per-instance power and the drop analysis' node voltages. The records in
``runs/power/release_1.4_*.json`` were written from them by ``scripts/power_record.py``.

The windows come from ``scripts/power_windows.py``. The workload run's 6,145 beats fill 6,145 cycles, so its window is
at 1000 beats per 1000 cycles; the gaps run's 3,073 beats span 8,557 cycles, 359 per 1000. Over its whole length the
workload run had averaged 8.03 mW in the 1.125 GHz tile, against 11.82 mW on the peak window.

Logic power and leakage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.125 GHz peak
     - 1.125 GHz typical
     - 1.2 GHz peak
     - 1.2 GHz typical
   * - Logic power
     - 119.09 mW
     - 57.60 mW
     - 128.38 mW
     - 61.88 mW
   * - Top's own cells
     - 24.52 mW
     - 14.46 mW
     - 26.65 mW
     - 15.86 mW
   * - One tile
     - 11.82 mW
     - 5.39 mW
     - 12.72 mW
     - 5.75 mW
   * - Tile leakage
     - 25.5 uW
     - 25.7 uW
     - 28.7 uW
     - 29.0 uW
   * - Top's own leakage
     - 52.6 uW
     - 53.2 uW
     - 45.2 uW
     - 46.3 uW

By unit, in mW, each unit with the logic that its registers are fed by:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - 1.125 peak
     - 1.125 typical
     - 1.2 peak
     - 1.2 typical
   * - tile: input stage
     - 0.43
     - 0.27
     - 0.48
     - 0.29
   * - tile: term registers
     - 3.79
     - 1.90
     - 4.14
     - 2.08
   * - tile: accumulators
     - 6.70
     - 2.48
     - 7.22
     - 2.65
   * - tile: snapshots, slice copies, drain
     - 0.37
     - 0.22
     - 0.40
     - 0.25
   * - tile: clock tree
     - 0.53
     - 0.53
     - 0.48
     - 0.48
   * - top: feeder
     - 7.59
     - 3.03
     - 7.82
     - 3.15
   * - top: spine and drain
     - 10.16
     - 5.07
     - 10.97
     - 5.43
   * - top: pass-through
     - 2.77
     - 2.77
     - 2.96
     - 2.96
   * - top: sequencer, registers, capture
     - 2.34
     - 1.94
     - 2.77
     - 2.18
   * - top: clock tree
     - 1.66
     - 1.66
     - 2.13
     - 2.13

By group, at 1.2 GHz on the peak window: clock tree cells 24.7 mW, register clock pins 35.2, register data 17.2,
combinational logic 50.4, hold and port buffers 1.0. The tile's eight accumulator gates run in 99.97% of the cycles of
the peak window and 35.9% of the typical one, its snapshot gates in 0.08% and 0.02%; the term registers (600 a tile),
the input stage (118) and the slice copies run in every cycle. In the top, the feeder's and the spine stages' gates run
in 62% of the cycles of the whole workload run, the return and merge gates in 24%, and the pass-through stages (514
registers) are ungated.

Static drop on the peak window
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Grade
     - VDD
     - VSS
   * - 1.125 GHz
     - 1.182%, 8.28 mV at ``u_tile6`` (292.3, 35.5)
     - 1.874%, 13.1 mV at ``u_bank1`` (368.6, 22.9)
   * - 1.2 GHz
     - 1.272%, 8.90 mV at ``u_tile6``
     - 2.004%, 14.0 mV at ``u_bank1``

Release 1.4 therefore misses its 2% drop limit at full-rate traffic in the 1.2 GHz grade, by 0.004 points on VSS.
Its sign-off figure, 1.92%, was taken at the whole workload run's average power.

The split of the worst VSS node by the units whose current flows through it (``make drop-split``, reciprocity on the
drop analysis' own grid and feeds, summing to sign-off's figure within 0.01%), in mV at 1.2 GHz on the peak window:
``u_bank1`` 5.31, ``u_bank2`` 2.48, ``u_bank0`` 2.12, the four capture macros 1.51, ``u_tile6`` 1.15, the other tiles
0.59, the top's own cells 0.87. The memories give 81% of it, the tiles 12%. The next worst VSS nodes at 1.2 GHz are on
``u_tile6`` (1.932%) and ``u_tile0`` (1.930%), where the tiles give 10.4 of 13.5 mV, 8.6 mV of it ``u_tile6``'s own.
The worst VDD node is on ``u_tile6``, 87% its own current.

Decision
--------

The accumulators and the term registers are the largest units in the tile, and most of their power is clock-pin power
of registers that do not change: the upper accumulator bits move only on a carry, and the terms are not read without a
beat. These two changes are made in the tile (run 037). A cut in the tiles barely moves the bank node, so the bank row
is moved onto a VSS bump row; the tile nodes, mostly the tiles' own current, follow the tile cut. The input stage is
small (0.43 mW a tile), the top's clock tree sets the tiles' boundary timing, the feeder and spine stages are already
gated, and the pass-through stages cannot hold, so none of these is changed.

Notes
-----

- A first pair of top runs named the tiles' power-only runs as the tiles' report (``[[macro]] report``). Sign-off then
  counted each tile at 0 mW, with only its note that the power of ``adccal_tile`` is what Liberty and ``macro_mw`` state;
  those runs (VSS 1.755% at 1.2 GHz) were discarded and the tiles' power was given by ``macro_mw``.
- The census's unit of a combinational cell follows the registers that its output reaches first, so the split between
  two units that share logic is an attribution, not a measurement. Registers and clock gates go by name.
- Memory power is the kit's stand-in model and the allowance of the limits; about 44% of each bank's current, and so of
  the worst VSS node, is allowance.
