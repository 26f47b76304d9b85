Run 025: hold repair of release 1.0, measured
==============================================

Release 1.0 (commit ``b296521``, run 024) spends about 16,400 cells on hold repair: 981 in each tile and 8,646 at the
top. This run measures where they go and why, on the 1.0 layouts of run 024 and that run's sign-off parasitics, before
anything was changed. The release build used was the fresh clone of run 024 (``/var/cache/release_clone_build``).
Every report named below is committed beside this record and names the script that wrote it.

Cells by the paths they pad
---------------------------

``make hold-census`` (``scripts/hold_census.tcl``) follows each chain of hold cells (the instances named ``hold*``)
from the original driver to the first pins past it and groups it by its sinks. Each level takes three sessions: SS in
``func``, FF in ``shift`` and FF in ``func``. The counts equal the netlists' own: 981 and 8,646 (8,588 from repair and 58
from the input-branch loop). Reports: ``hold_census_1.0_adccal_tile.txt`` and ``hold_census_1.0_adccal.txt``.

==============================  ======  =====  ==========  ==================  =====================
Tile group                      Chains  Cells  Area (um2)  Padding at FF (ps)  Worst hold at FF (ps)
==============================  ======  =====  ==========  ==================  =====================
``beat_valid``, restart, close  3       9      0.83        mean 42.3           +15.7
``beat_sample``                 88      267    22.79       mean 40.4           +11.9
``beat_decision``               20      42     3.65        mean 32.6           +10.0
``drain_en``, ``drain_sel``     7       21     1.74        mean 38.6           +14.3
``scan_in`` to the first flop   6       19     1.76        mean 44.5           +14.8
chain hops                      623     623    45.45       mean 14.4           +15.2
total                           747     981    76.21
==============================  ======  =====  ==========  ==================  =====================

=================================  ======  =====  ==========  ==================  =====================
Top group                          Chains  Cells  Area (um2)  Padding at FF (ps)  Worst hold at FF (ps)
=================================  ======  =====  ==========  ==================  =====================
observation registers (``obs_*``)  640     3,634  322.83      mean 77.3           +35.2
pass-through, first stage          257     1,060  97.42       mean 66.8           +38.0
AXI inputs                         21      58     4.23        mean 29.7           +4.9
pass-through, second stage         4       5      0.36        mean 17.6           +29.4
``scan_in`` to the first flop      4       11     0.98        mean 39.6           +14.6
chain hops in the spine            1,109   1,995  169.61      mean 26.6           +14.1
chain hops elsewhere               209     243    18.94       mean 17.4           +17.4
memory inputs                      62      101    8.41        mean 26.8           +13.2
tile inputs                        8       36     2.86        mean 57.6           +27.4
tile outputs to top registers      117     264    22.37       mean 32.3           +41.1
register to register               693     1,239  103.88      mean 25.3           +10.8
total                              3,124   8,646  751.89
=================================  ======  =====  ==========  ==================  =====================

The first counts of 1.0 (about 4,900 cells from input ports, 2,300 on chain hops and 1,100 between registers) took each
chain's immediate driver. They counted the 202 cells behind a tile's ``drain_sum`` pin as input cells, and the census
groups them as tile outputs. Chains whose sinks fall in several groups (72 at the top) are counted once, in the first
functional group. Where a chain ends on a gate, it is grouped by the registers that the gate reaches, so the register
group also holds 110 clock-gate enables.

Every cell is a ``BUFx2_ASAP7_75t_R`` (4,476 at the top, 820 in each tile) or a ``BUFx4_ASAP7_75t_R`` (4,170 and 161).
The kit's hold buffers ``HB1xp67`` to ``HB4xp67`` fall under the don't-use pattern ``*xp*_ASAP7*`` of
``flow/lib/kit.tcl``, which keeps the thin x1p and xp cells off crowded M1 pins, so repair never saw them.

Why the inputs need padding
---------------------------

The registers of each group sit within a few ps of the reference that their port delays count from (the mean clock
arrival, as ``signoff help timing`` defines it). At the top at FF the observation registers lie 1.0 ps before it and the
pass-through registers 1.3 ps before it. In the tile, every group lies within 1.7 ps of it. Late clocks therefore do
not explain the padding.

What the input paths pay is the derate. An input delay starts at the reference register's early clock arrival, and the
capture register takes its late arrival. The 5% early and late derates on a tree of about 230 ps at FF (370 ps at SS)
open about 23 ps (37 ps) between the two, and no reconvergence credit closes it, because the reference pin is not on the
path. The 8 ps uncertainty, the flop's hold time of 4 to 14 ps and the flow's 10 ps margin come on top. An observation
input therefore needed about 54 ps at FF before repair, and repair with ``BUFx2`` and ``BUFx4`` at 13 to 25 ps each
took 5 to 6 cells. Because the flow repairs SS and FF together, SS bound it, and the chains kept 35 to 38 ps of slack at
FF. The tile's pin registers pay the same on a tree of about 100 ps.

Chain hops paid the 10 ps margin too. In the tile 623 of 4,286 hops were padded by 14.4 ps on average, and at the top
the chains crossed between subtrees that part high in the tree.

Margins against sign-off
------------------------

``make hold-correlation`` (``scripts/hold_correlation.tcl``) times every endpoint twice: on the hold stage's database
with the global routes' parasitics, both corners loaded as the flow does, and on the final layout with sign-off's
extracted parasitics, one corner loaded. Its worst slacks equal sign-off's to 0.06 ps. The table gives sign-off's slack
less the hold stage's, at FF, for the endpoints that the hold stage saw under 30 ps (reports
``hold_correlation_1.0_*.txt``).

=====  =========================  =====  ==========  =======  ======
Level  Endpoints                  Count  Worst (ps)  1% (ps)  Median
=====  =========================  =====  ==========  =======  ======
tile   chain hops                 3,902  -4.2        -2.9     -0.2
tile   register inputs from pins  118    -6.5        -4.5     +0.4
tile   other register inputs      1,491  -3.8        -2.6     +0.2
top    chain hops                 6,545  -16.7       -8.1     -0.3
top    register inputs from pins  37     -5.0        -5.0     -0.9
top    other register inputs      1,132  -7.8        -5.0     +1.3
top    memory inputs              18     -15.9       -15.9    -3.0
=====  =========================  =====  ==========  =======  ======

Register ends near the 10 ps target lost at most 5 ps, so the margin holds there with room. Memory inputs lost up to
16 ps, because the global routes overprice the long wires into the macros, and the top's longer chain hops up to 17 ps.
The 3.9 ps miss on a memory input that set the 10 ps margin (run 017) fits this. In 1.0 no memory input ended repair
under 21.5 ps, so none missed.

Tile boundary
-------------

``make tile-budgets`` (``scripts/tile_budgets.tcl``) times the routed top flat with all eight tiles and gives, for each
tile port group, the earliest arrival at the tile pin against the copy's mean clock arrival, and for the outputs the
least output delay that the top's paths from the pin still cover (report ``tile_budgets_1.0.txt``). FF binds; SS gives
30 to 60 ps more.

=================  ===================  ============================  ==========
Group              Earliest at FF (ps)  Copy and pin                  Less 10 ps
=================  ===================  ============================  ==========
``beat_valid``     33.4                 ``u_tile5/beat_valid``        23
``beat_restart``   35.0                 ``u_tile4/beat_restart``      25
``beat_close``     35.6                 ``u_tile4/beat_close``        25
``beat_sample``    30.1                 ``u_tile1/beat_sample[2]``    20
``beat_decision``  35.9                 ``u_tile2/beat_decision[6]``  25
``drain_en``       41.4                 ``u_tile4/drain_en``          31
``drain_sel``      31.5                 ``u_tile0/drain_sel[0]``      21
``scan_in``        26.1                 ``u_tile4/scan_in[4]``        16
``drain_sum`` out  1.0                  ``u_tile4/drain_sum[2]``      -9
``scan_out`` out   26.9                 ``u_tile6/scan_out[5]``       16
=================  ===================  ============================  ==========

The tile's own check counts an input from its reference register's early arrival, 8.8 ps before the mean, and is
stricter than flat timing. A side comparison of the tile alone with the flat top, port by port, shows that with these
budgets the tile's check stays the stricter one by at least 17 ps on the beat and drain inputs, 11.8 ps on ``scan_in``,
2 ps on ``scan_out`` and 1 ps on ``drain_sum``. On ``drain_sum`` the 1.0 budget of 0 ps was 8 ps more
lenient than the top's real path, which still kept +26.8 ps in flat timing.

Hold buffers
------------

``make hold-cells`` (``scripts/hold_cells.py``, report ``hold_cells.txt``) reads the kit's Liberty at 10 ps input slew
and 2.88 fF, the smallest load in every table.

=======  ==========  =======  =======  ===========  ==========  ==========
Cell     Area (um2)  FF (ps)  SS (ps)  ps/um2 (FF)  Leakage FF  Leakage SS
=======  ==========  =======  =======  ===========  ==========  ==========
BUFx2    0.0729      17.0     32.8     233          0.087 nW    1.886 nW
BUFx4    0.1021      20.0     38.3     196          0.152 nW    3.300 nW
HB1xp67  0.0583      23.5     48.5     403          0.033 nW    0.707 nW
HB4xp67  0.1021      52.9     112.7    518          0.028 nW    0.514 nW
=======  ==========  =======  =======  ===========  ==========  ==========

``HB4xp67`` gives 2.2 times a ``BUFx2``'s delay for each um2 and a third of its leakage, and slows by the same 2.1 times
from FF to SS. A trial of the tile's hold stage with all four hold buffers freed picked ``HB1xp67`` for 706 of 851 cells,
so only ``HB4xp67`` is freed for repair.

Power
-----

``make power-split`` (``scripts/power_split.py``) splits each level's sign-off power table.

=====  =================  =======  ========  =========  =======  ==========
Level  Group              Cells    Internal  Switching  Leakage  Total (mW)
=====  =================  =======  ========  =========  =======  ==========
tile   hold-repair cells  981      0.0820    0.0211     0.0001   0.1033
tile   all                84,719   4.9288    3.0805     0.0251   8.0344
top    hold-repair cells  8,646    0.6733    0.1734     0.0013   0.8481
top    all in its table   645,954  33.0971   7.8406     0.9502   41.8879
=====  =================  =======  ========  =========  =======  ==========

The top's figure of 129.66 mW is its own table plus each tile at its run's 8.03 mW and the macros' allowance from the
limits (23.5 mW). Hold repair draws 1.67 mW of it (8 x 0.103 + 0.848), about 1.3%. Sign-off takes power at TT, where
leakage is small, so the hold cells' share lies almost all in internal and switching power.

Not measured
------------

TT was not part of the margin comparison. The census takes the names ``hold*`` as hold repair, so the port buffers
(``port_buffer*``, 6 in the tile and 155 at the top) are not in its counts.
