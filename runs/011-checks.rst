Run 011: layout check and placement gate on known-bad inputs
============================================================

The project's layout check now covers the top as well as the tile, and ``make ci-place``
runs the tile through placement and then a gate on the placed database. Both were run
once on a bad top layout kept in ``tests/cases/adccal_bad_layout.def``: a square die, a
capture macro mirrored in x over bank 0, bank 1 past the die edge, a cell in a memory
halo with no supply, ``rst_n`` on the west edge, a flop clocked by ``rst_n``, a chain that
passes from ``axi_clk`` to ``clk`` without a lockup latch, a chain that ends on a
synchronizer's first stage, and six chains missing.

::

   FAIL outline: die 100.000 x 100.000 um, aspect 1.00, long side east-west, 2.3 to 2.7
   FAIL macros: 3 memories, R0 or MY and fixed, not: {u_capture0.u_macro MX}
   FAIL keepouts: no cell within 2.0 um of a memory, not: {crowd by u_capture0.u_macro}
   FAIL chains: chain 0, ... passes from axi_clk to clk at u_regs.flag without a lockup latch on axi_clk
   FAIL chains: chain 1, ... ends on u_core_reset_sync.stage\[0\]$_DFF_P_, a synchronizer's first stage
   FAILED: 18 items (tests/cases/adccal_bad_layout.def)

   FAULT constraints: get_ports obs_sample[*] matches nothing
   FAULT constraints: unconstrained endpoints, listed in build/adccal/reports/check_place.unconstrained.rpt
   FAULT macro u_capture0.u_macro: MX, not one of R0 MY
   FAULT macro u_bank0.u_macro: overlaps u_capture0.u_macro
   FAULT macro u_bank1.u_macro: outside the die
   FAULT supply: crowd/VDD is not on a POWER net
   FAULT supply: VDD grid: PSM-0028
   Error: check_place.tcl, 93 placement check: 27 faults

Both exit with 1. On the placed tile the gate passes, and on the placed top of runs 010
and 013 the layout check passes every item.

=====================================  =============  =============
Check                                  Bad layout     Placed design
=====================================  =============  =============
Layout check, top                      18 faults      passed
Layout check, tile                     not run        passed
Placement gate                         27 faults      passed (tile)
=====================================  =============  =============

The gate reads each name of the constraints through the usual queries, which it wraps for
that read alone, so a pattern in a list that matches nothing is found even where the
other patterns of the list match.
