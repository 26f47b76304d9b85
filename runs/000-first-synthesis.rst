Run 000: first synthesis and the choice of L
============================================

The tile was synthesized on its own at L = 1, 2 and 3 with the flow's synthesis script (SS
corner, LVT, RVT and SLVT, registers kept, the flop without a scan twin barred), from copies
of the RTL that differed only in the package's L. The top was synthesized at L = 3 with the
tile as a box timed by its view (run 006).

============  ==========  ==========  =============================  ==============
L             Tile cells  Tile flops  Eight tiles and the top        Against 209,000
============  ==========  ==========  =============================  ==============
1             10,705      2,734       105,800 with the top at 20,160  -49%
2             14,451      3,510       135,768 with the top at 20,160  -35%
3             17,974      4,286       163,952 with the top at 20,160  -22%
============  ==========  ==========  =============================  ==============

The top's own count was taken at L = 3 only, so the other rows reuse it; at L = 2 a scratch
synthesis of the top with a coarser script gave 19,716 against 20,039 at L = 3, so the
top moves little with L. L = 3 comes nearest the planned 209,000 cells and was set in the
package.

The counts stay well under the planning estimate of 24,000 tile cells at L = 2 and 17,000
top cells. In the tile, each accumulator bit maps to one full-adder cell with the restart
select folded into its carry input, and the S1 and S2 terms are selects of x, -x, 2x, -2x and
0 rather than multipliers, because a general multiplier there missed the period by 80 ps;
only the lag products are 8 x 8 multipliers. The flop count is as planned. The tile's cell
area (2,196 um2 at L = 2) is 19% under the plan's 2,700 um2, since the remaining cells are
larger than the plan assumed. The top is 19% over its estimate, because ASAP7's flops have
only an inverted output and synthesis keeps each register's polarity, which adds about 6,400
inverters. Nothing was added to reach a size and no function was cut.
