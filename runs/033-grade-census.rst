Run 033: census of release 1.3 at 833.3 ps
==========================================

The routed layouts of release 1.3 (run 032: the tile and the ECO revision of the top, whose sources the 1.2 GHz grade
is built from) were timed at the grade's clocks, 833.3 ps for ``clk`` and 1666.6 ps for ``axi_clk``, with the same
uncertainty, derates and port budgets. ``make grade-census REVISION=eco`` runs ``scripts/grade_census.tcl`` in six
sessions, one a corner and a level: the flat design (top and eight tiles, each tile's own netlist and parasitics), the
top alone on the tile's timing views, and the tile alone on its own constraints. Each endpoint is taken at its worst path
and put in one class by the path's start and end; no endpoint was left unclassified. Nothing was rebuilt. The six
sessions took about a minute in all. Reports: ``runs/grade_census/``.

Flat, setup at SS
-----------------

Near counts the endpoints that pass by less than the 55.5 ps that the period loses. Vt is SLVT/LVT/RVT on the worst path.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 10 10 16

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Failing
     - Near
     - Vt, worst path
   * - accumulator loops
     - 14,016
     - -33.0
     - -10,200.1
     - 752
     - 1,704
     - 3/12/9
   * - tile, other internal
     - 19,456
     - -22.3
     - -2,290.7
     - 232
     - 520
     - 1/14/2
   * - tile inputs
     - 944
     - 235.7
     - 0
     - 0
     - 0
     - 1/0/8
   * - tile outputs
     - 320
     - 397.4
     - 0
     - 0
     - 0
     - 1/1/5
   * - feeder
     - 912
     - 25.9
     - 0
     - 0
     - 13
     - 13/4/3
   * - spine
     - 3,030
     - 113.9
     - 0
     - 0
     - 0
     - 2/1/10
   * - pass-through
     - 257
     - 568.0
     - 0
     - 0
     - 0
     - 0/0/4
   * - macro paths
     - 1,478
     - -5.5
     - -16.3
     - 3
     - 7
     - 3/2/7
   * - ``clk`` to ``axi_clk``
     - 39
     - 16.8
     - 0
     - 0
     - 2
     - 1/0/12
   * - ``axi_clk`` to ``clk``
     - 81
     - 42.1
     - 0
     - 0
     - 15
     - 0/0/9
   * - ports (obs, pass, trim, AXI and irq, resets, scan)
     - 1,362
     - 79.4
     - 0
     - 0
     - 0
     - \-
   * - scan shift (ends at SI)
     - 42,970
     - 143.7
     - 0
     - 0
     - 0
     - 2/0/10
   * - top, other internal
     - 2,695
     - -31.0
     - -31.0
     - 1
     - 26
     - 5/9/4
   * - all
     - 87,563
     - -33.0
     - -12,538.1
     - 988
     - 2,287
     -

The failing paths lie in four places. In the tile, 752 accumulator bits miss, worst a lag sum's term register into bit
15 (-33.0 ps) and the slice's restart copy into the lag sums (-32.4 ps, 552 of the 752), and 232 lag-sum term registers
behind ``pin_sample`` miss by up to 22.3 ps. At the top, three bank write-data inputs from ``u_drain.write_data`` miss by
up to 5.5 ps and one register read, ``u_regs.command_address`` into ``u_regs.axi_response_data[2]`` through the ECO's
read term, by 31.0 ps. Every other class keeps at least 16.8 ps, the boundary between the levels more than 235 ps, and
every port budget at least 79 ps. Hold at FF passes in every class (worst +4.4 ps, a scan hop): the period does not
enter hold.

Each level alone gives the same picture: the top on the tile's views fails four endpoints (-31.0 ps, TNS -47.3 ps), the
tile alone 123 (-33.0 ps). With the 1.125 GHz grade's split of 620 ps outside each tile pin, the tile's own input
budgets would also fail (-26.5 ps on ``beat_*``), although the flat design keeps 235.7 ps there: the split, not the
layout, binds. The grade's constraints therefore keep the tile's 268 ps behind its pins and give the top 565 ps.

The same target with ``GRADE`` unset (888.8 ps) gives +22.5 ps flat, as the flat timing of run 032 does, and exactly the
988 endpoints listed as near above fail at 833.3 ps.

What it decides
---------------

The failing paths are a tile's accumulator carry chains and the term registers feeding them, plus four short top paths.
Their cells are mostly LVT and RVT: on the failing paths 3,448 SLVT, 5,800 LVT and 632 RVT cells, with the launching
term registers of the worst path an RVT ``SDFHx1`` of 98 to 109 ps clock to output. The tile's SLVT share is 10.3%
against a cap of 35%, and the top's 6.1%. The layouts were synthesized and repaired for 888.8 ps, so the first step is
the flow itself at 833.3 ps: synthesis, placement and repair aimed at the new period choose the Vt and sizes within the
cap. No RTL change is indicated, and none is made unless a placed trial of the grade shows a class that Vt, placement and
useful skew cannot close. The clock arrivals on the tile's paths (launch 392 ps, capture 333 ps, before the reconvergence
credit) are mostly the 5% derates on a 360 ps insertion delay, of which the credit takes back the part on the common clock
path; the census did not split the two. The tile's own tree is left as it is unless the trial shows one-sided paths.
