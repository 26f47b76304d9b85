Run 026: hold repair at its cause
==================================

This run records the changes that release 1.1 makes to hold repair, each judged from run 025, and the trials that
decided them. Every trial ran the hold stage or the whole flow of a level with the thread count pinned, and the counts
are those of the hold stage's log (``RSZ-0032``). Sign-off figures come from ``signoff run --only`` in folders of their
own, except where a whole run is named.

Hold buffers
------------

Repair now pads with ``HB4xp67_ASAP7_75t_R`` alone (``kit_hold_cell`` in ``flow/lib/kit.tcl``). Hold repair frees it
and bars every other buffer for its two passes, and then restores the stock don't-use list, so no later step can use it.
Freeing all four hold buffers gave 851 cells in the tile, 706 of them ``HB1xp67``, the smallest, which saves area but
not cells. ``HB4xp67`` alone gave 671 on the same database (981 in 1.0).

The hold buffers routed with no router marker on both levels in every trial, and the kit's DRC deck passed on them in
the whole sign-off runs of this release. Their thin pins did not crowd M1 here, because repair places them one at a time
in the rows' free sites.

Chain hops
----------

Repair now runs twice. The first pass has a false hold path to every scan input and pads the functional ends to the
flow's 10 ps margin. The second pass takes the false path back and pads the chain hops to a margin of their own. A hook
(``tools/hooks/hold_repair.tcl``) keeps the router from padding ends that already meet the margin: without it a pass
at 2 ps padded 807 more ends with 194 cells in the tile. The scan enable's case analysis could not separate the two
passes, because the router's timer keeps the SI checks with ``scan_en`` at 0.

The margins follow run 025. Tile hops lost at most 4.2 ps to sign-off, so the tile's hops get 5 ps. At 0 ps the tile
needed 7 cells on its hops but kept only +0.9 ps of hold at sign-off. The top's hops lost up to 16.7 ps in 1.0. At 10 ps
one long hop (``u_capture.buffer_write_data[313]`` to ``u_regs.axi_response_data[25]``) missed by 1.0 ps at sign-off,
and at 15 ps it kept +1.3 ps, so the top's hops get 15 ps.

Once the top's tree is built, ``flow/lib/scan_restitch.tcl`` regroups each chain's main segment by clock leaf between its
first and last flop, which stay in place with the ports, the lockup latch and the rule on synchronizers. Hops between
leaves fell from 4,150 to 1,210 and the hop wire rose from 17,891 to 21,861 um. In a trial at 0 ps on the 1.0 placement
the top's hop cells fell from 444 to 32. The tile keeps its placed order: regrouping saved one of its seven hop cells
and cost 4% more wire.

Inputs
------

Every input now gets its port buffer before repair, so repair counts its delay (about 12 ps at FF). Before, inputs that
met only registers got theirs after repair when no hold cell had landed on them, which the sign-off's electrical check
needs. In a tile trial the order took the tile from 58 hold cells and 59 late port buffers to 1 hold cell, with 130 port
buffers in all against 6 before.

Memory inputs and the paths from ``clk`` into ``axi_clk`` get 10 ps more, by a larger hold uncertainty in the flow's
own margins file (``constraints/adccal.margins.sdc``), which sign-off never reads. Without it one memory input missed by
0.3 ps at sign-off; the crossings kept +0.9 ps. The same extra margin on the crossings from ``axi_clk`` into ``clk``
padded their paths with whole hold buffers and left +14.1 ps of setup, against +57.7 ps without it, so it was taken off
that direction.

Setup at the hold stage
-----------------------

The first release build of this change (``c507fcb``) passed sign-off's setup at the top by +7.6 ps, but flat timing at
SS missed by 1.9 ps on ``u_axi.axi_phase`` into ``u_regs.command_data[1]``. Hold repair had put three hold cells on these
crossings from ``axi_clk`` into ``clk`` and left their setup at 0 ps on the global routes, and routing took the rest. The
top's repair now keeps 15 ps of setup at SS (``hold_setup_margin``). With it the same 2,304 cells went in, the hold
stage's worst setup rose from +16.1 to +29.9 ps, and flat timing of the routed top gave +18.8 ps at SS and +1.4 ps of
hold at FF. The tile keeps 0 and came out unchanged, cell for cell.

Tile port budgets
-----------------

The tile's least input delays are now 16 to 25 ps and its least output delays 16 ps (``scan_out``) and -9 ps
(``drain_sum``), as run 025 derived them, in both SDC files and in the tile's sign-off configuration. With 0 ps the
tile's pin registers needed 118 hold cells, and with the budgets and the port buffers ahead of repair 87.

A lead of 25 ps at SS on the 118 pin registers (``set_clock_latency`` on their clock pins, built as skew by the tree
builder) took the tile's functional hold cells from 87 to 1, and the sign-off's clock check passed with it. It did not
move padding to the next stage, whose paths into the slices have logic between the registers. It moved the cost into
the clock tree instead: the tree grew from 300 to 404 buffers and the tile's power from 8.03 to 8.52 mW in a whole
sign-off run, 3.9 mW over eight tiles, against under 0.01 mW that the 86 hold cells draw. The lead was taken out.

Top inputs
----------

The top's observation and pass-through registers needed about 54 ps at FF before repair (run 025), and the port buffer
now gives about 12 ps of it. A lead at these registers was judged on the hold stage's estimates of the 1.0 layout: the
next stages keep little at FF (``u_feeder.hold_sample`` +21.7 ps, ``u_pass.pass_out`` +19.4 ps and the spine's first
stage +1.0 ps before repair, against the 10 ps margin), and sign-off holds every port register within 30 ps of the mean
clock arrival. A lead of about 10 ps was the most those bounds allowed, and it looked too small to save the one hold cell
left on each input, so none was built. Two trials of the top's tree changed nothing that counts: with its clock gates
cloned the registers still lay 67.0 ps apart with derates (66.3 ps before), and a tree built without looking at the data
paths needed 3,635 hold cells against 3,550.

The census of the release layout (run 027) shows that this judgement was wrong for the observation inputs: each takes
two hold cells, because one leaves it about 9.5 ps past the check at FF, 0.5 ps short of the margin. A lead of a few ps,
or a margin of 6 ps on ends fed from input ports, whose loss to sign-off was at most 5 ps in run 025, would take about
640 cells off. Neither was run in this release.

Trials
------

===================================================  ================  ====================
Trial                                                Tile hold cells   Top hold cells
===================================================  ================  ====================
Release 1.0 (run 024)                                981               8,646
HB4xp67 alone, hops at 0 ps, 1.0 placement           133               3,550
Ports buffered first, tile budgets, tile lead 25 ps  8 (hops at 0 ps)  2,509 (hops at 0 ps)
Hops at 5 ps (tile) and 10 ps (top)                  25                3,023
Top chains regrouped by leaf                         25                2,161
Memory inputs 10 ps more                             25                2,171
Top hops at 15 ps, crossings 10 ps more              25                2,435 or 2,537
Tile lead taken out                                  112               2,303
Top repair keeps 15 ps of setup                      112               2,304
===================================================  ================  ====================

===========================================  ===========  =======================
Sign-off of the trials                       Setup at SS  Hold at FF
===========================================  ===========  =======================
Tile, HB4xp67, hops at 0 ps, budgets at 0    +28.4 ps     +2.3 ps
Tile, lead, hops at 0 ps                     +24.6 ps     +0.9 ps
Tile, lead, hops at 5 ps                     +24.7 ps     +4.6 ps
Top, hops at 10 ps                           -            -2.3 ps, 4 hops
Top, chains regrouped                        -            -0.3 ps, 1 memory input
Top, memory inputs 10 ps more                +55.0 ps     -1.0 ps, 1 hop
Top, hops at 15 ps, crossings both ways      +14.1 ps     +1.3 ps
Top, crossings from ``clk`` only             +57.7 ps     +6.5 ps
Top, tile lead out, whole run (``c507fcb``)  +7.6 ps      +5.1 ps
===========================================  ===========  =======================

Not done
--------

The hold margin of the functional register ends stays at 10 ps, which run 025 supports with about 5 ps to spare; it was
not lowered. No trial lowered the derate or the uncertainty, which are the specification's.
