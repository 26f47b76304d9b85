Run 019: the top's mesh and the clock pin skew
==============================================

The whole sign-off of run 017 failed the top's static drop on VSS::

   fail drop/VSS: 3.1949 % (at most 2), 22.4 mV at u_bank1.u_macro (368.594, 22.944)

The drop was spread over the whole die (1.66% on average), so the mesh itself was too weak
rather than one corner of it. The sign-off's current file showed why: each bump is a single
feed point on one 1.6 um M9 strap, and 12 mA left the VSS point at (353, 50) along a single
strap, whose 0.4 ohm a square gives 0.25 ohm a micron. The kit's rules allow no M8 or M9
strap wider than 2 um (M8.W.5, M9.W.5), so the straps could not simply grow. The mesh now
takes 2 um straps at a 6.25 um pitch on both layers in place of 1.6 um at 12.5 um, 2.5
times the metal of each rail. The pitch is an eighth of the 50 um bump step, so every feed
point of the configuration still lies on a strap of its own rail and ``power.sources`` was
left as it was. M7 and below did not change.

The same run took in the clock pin skew limit. The plan set ``clk`` and ``axi_clk`` equal at
the pins, while the divider is the chip's. On the layout of run 017 the worst path from a
``clk`` flop to an ``axi_clk`` flop had 20.1 ps of hold slack at FF, so ``axi_clk`` arriving
40 ps late would have failed it by 20 ps. The constraints now add 40 ps to the uncertainty
of every path between the two clocks, for setup and for hold, in both modes (67 and 48 ps
in all), and the Integration chapter states the limit. Synthesis reads the constraints, so
the top was rebuilt from synthesis (20,546 cells against 20,167). The tile did not change.

The first whole sign-off of the rebuilt top passed the drop (VDD 0.88%, VSS 1.80%), timing,
DRC, LVS and levels, and failed one check::

   FAIL  electrical   10 of 13 items passed, 268 s
           fail slew/func/SS: 81 pins over; worst u_regs.held_high[8]$_SDFFE_PP0P_/SE 0.3459 ns (at most 0.32), ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n

Setup repair at global route treats ``scan_en`` as the constant of functional mode, and had
rebuffered part of its tree with a BUFx2 driving 42 scan enables. The hold stage frees the
enable, and its report already showed the 81 pins, which run 017 had not met by chance. A
full ``repair_design`` there fixed them but also stretched the ``obs_valid`` tree by 12
buffers and cost 4 ps of setup, so the hold stage now resizes only the buffers of the
enable's tree whose loads see more than 90% of the slew limit (5 buffers). ``axi_rst_n`` has
no hold check, so it got no hold buffer, and in run 017 it had met a repair buffer only by
chance. Every input that still meets anything but a buffer after hold repair now gets a
buffer of its own (1 input). Both changes left the tile's hold database byte for byte
unchanged.

=====================================  ==============  ==============  ==============
Figure                                 Run 017         019, first      019, final
=====================================  ==============  ==============  ==============
M8 and M9 straps                       1.6 um, 12.5    2 um, 6.25      2 um, 6.25
Crossing uncertainty, setup and hold   27 and 8 ps     67 and 48 ps    67 and 48 ps
Worst setup slack at SS (flow)         +58.0 ps        +54.2 ps        +54.6 ps
Worst hold slack (flow)                +3.0 ps         +3.8 ps         +3.2 ps
Hold buffers and cells added           8,598           8,564           8,623 cells
Slew misses at the hold stage          0               81              0
Gcell edges over the reserve, hold     5               not kept        7
Router violations                      0               0               0
Static drop VDD, VSS (sign-off)        not run, 3.19%  0.88%, 1.80%    run 021
=====================================  ==============  ==============  ==============

The worst crossing paths after the change, with the 40 ps included, are +10.2 ps of hold at
FF from ``clk`` to ``axi_clk`` and +54.2 ps of setup at SS from ``axi_clk`` to ``clk``, read
from the final database in the router's timer with the final parasitics. The input-branch
loop of the hold stage stopped after its third round with 16 branches still under the
10 ps margin; the flow's final hold slack is +3.2 ps and the sign-off's figure is in run 021.

The congestion report of the hold stage lists 7 gcell edges one track over the router's
reserve, against 5 in run 017, all in the spine, and detailed routing ended with no marker.
