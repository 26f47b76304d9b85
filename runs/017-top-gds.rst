Run 017: the top from global route to GDS and sign-off
======================================================

The top was taken through the same hold, route and final stages as the tile (run 016),
with the routed tile's LEF abstract, its SS, TT and FF views and its GDS.

The first detailed route stopped before routing, because the router found no way into
2,444 tile pins and, once those were mended, 1,068 memory pins. The tile's abstract
blocked its pin layer (M5) over the whole die, the pins included, and the tiles and the
capture memories stood off the top's M5 and M4 tracks (tile 0 at x = 20.000 um, where
the M5 tracks lie at 0.012 um plus multiples of 0.048 um). The abstract's M5 blockage now
ends where the pins begin, and the floorplan places the tiles on a grid of 0.432 um and the
memories on one of 2.16 um, the common steps of the sites or rows and the pin layer's
tracks. The tile channels grew from 6.05 to 6.32 um and the die from 447.39 to
448.52 um, at the same height of 179.82 um. This is the only change to the first three
stages. The top's tree was left as it was: at the final layout the tiles' clock pins are
reached at 251 to 255 ps and the tile adds 171 ps of its own at SS, which puts the tiles'
flops about 10 ps ahead of the top's (mean 436.5 ps), the memories' clock pins lie at 434
to 447 ps on the register tree, and the AXI registers at 440 to 445 ps.

Hold was repaired at SS and FF together. Two further fixes came from the first sign-off
run, which was stopped once these had shown::

   FAIL  electrical   12 of 13 items passed, 366 s
           fail port_buffers: 129 ports meet logic with no buffer or pad between: s_axi_araddr[10], ...
   FAIL  slack        30 of 36 items passed, 373 s
           fail hold/func/FF: -0.006469 ns (at least 0), s_axi_awaddr[14] to u_axi.axi_request_address[14]$_DFFE_PP_/D

The hold stage now gives each AXI input that meets logic a buffer, and each tile scan pin
a buffer in the spine next to the tile's pin, 138 port buffers in all. Hold repair had
given up on s_axi_awaddr[14], whose flop has no setup slack for a delay at its data pin, so
such an input gets a buffer on its branch to the first gate (29 buffers). After routing, a
bank's write data missed the memory's 50 ps hold by 3.9 ps at FF with 5 ps of margin, so
the top now repairs to 10 ps, as the tile does. The run also showed that the shift-mode
reset entry of the crossing list matched nothing, because shift mode is not searched, so
that entry was removed.

Hold repair inserted 8,598 buffers. About 3,900 pad the 640 observation registers in the
west strip and 4,200 the pass-through stage and the chain hops in the spine. Their inputs
have 0 ps of minimum outside delay against the mean clock arrival, and the clocks of their
registers come up to 57 ps later at SS with derates. The east region holds 519, and 103 of
them stand in the chains right in front of memory and tile inputs. The memories ride the
register tree, so their inputs need far less padding than the 30 ps each that the plan
allowed for.

=====================================  ==============  ==============
Figure                                 Run 013         Run 017
=====================================  ==============  ==============
Stage reached                          global route    GDS
Die                                    447.39 um       448.52 um wide
Worst setup slack at SS (flow)         +42.3 ps        +58.0 ps
Total negative setup slack             0               0
Worst hold slack (flow)                -83.9 ps (SS)   +3.0 ps (FF)
Hold buffers                           none            8,598
Router violations                      not routed      0
Design area                            55,637 um2      56,288 um2
=====================================  ==============  ==============

The final whole run, with the figures recorded in ``runs/signoff.csv``, passed timing, the
layout checks, DRC and LVS, and failed three checks::

   PASS  slack        36 of 36 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 699 s
   PASS  drc          3 of 3 items passed, 2466 s
           note: the deck ran on 162 of the die's 810 windows; --seed draws others
   FAIL  structure    5 of 7 items passed, 60 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   FAIL  ir           0 of 2 items passed, 998 s
           error drop/VDD: power.sources: ['M9', 31.2, 175.0] lies on no wire of VDD
           fail drop/VSS: 3.1949 % (at most 2), 22.4 mV at u_bank1.u_macro (368.594, 22.944)
   FAIL  levels       0 of 1 items passed, 0 s
           fail adccal_tile: build/signoff/adccal_tile/report.json says FAIL
   SIGNOFF FAIL adccal (not signed off): 26 passed; failed: structure, ir, levels

Sign-off gave +57.2 ps of setup at SS and +2.3 ps of hold at FF. The structure findings
belong to the AXI slave's RTL and its sign-off list, and ``levels`` follows the tile's own
verdict. The VDD straps on M9 ended at 5.4 and 169.5 um, short of the feed points in the
top row, against the integration notes, which let the bumps land anywhere on the straps.
The grid now runs M8 and M9 to the die's edges, which leaves the signal routing and the
slacks as they were. The VSS drop is spread over the whole die (1.66% on average), so it
comes from feeding each bump at a single point of a 1.6 um M9 strap rather than from the
memories alone, and the grid needs a stronger mesh or the bumps' real size to meet 2%.

All timing rests on the typical-only memory views and the tile's Liberty views, so the
figures are estimates. Flat timing across the levels was not run here. The flow from
synthesis to GDS takes about three minutes, and the detailed route 49 s.
