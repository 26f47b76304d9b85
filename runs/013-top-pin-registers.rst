Run 013: observation registers placed at their pins
===================================================

Each register behind an observation pin is now placed, before anything else, in the row
of its pin or the nearest free row, next to the west edge, and fixed there. The 641 pins
along the 180 um edge need about one row each, so the 640 registers stand in one or two
columns within 4.2 um of the edge. Global placement then builds the feeder around them.

::

   placement: 640 pin registers placed in the rows of their pins
   clock: axi_clk delayed by 11 buffers, 7.4 ps from the register block's clock
   Total          5300079       1006196           18.98%             2 /  0 /  5

=====================================  ==========  ==========
Figure                                 Run 012     Run 013
=====================================  ==========  ==========
Worst setup slack, placement           +41.4 ps    +99.6 ps
Worst setup slack, clock tree          +54.8 ps    +46.4 ps
Worst setup slack, global route        +30.8 ps    +42.3 ps
Total negative slack                   0           0
Worst hold slack (SS, no repair)       -64.2 ps    -83.9 ps
Gcell edges over the reserve, final    99          5
Gcell edges short of tracks            75          0
Signal demand of the route             1,104,173   1,006,196
Memory output paths, worst slack       +358.7 ps   +464.3 ps
Observation registers past 20 um       0           0
Early sign-off                         not run     PARTIAL
=====================================  ==========  ==========

The five edges left lie in the spine (x 154, 184 and 258 um), one track over the reserve
each, on M2 and M4. The project's layout check passes every item, and the early sign-off
passes lock, placement (taps), sdc, constrained and exceptions in both modes:

::

   PASS  sdc          21 of 21 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 125 s
         note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   SIGNOFF PARTIAL adccal (not signed off): 5 passed

The memory figures include the flow's 80 ps on the memories' clock to output, and all
timing rests on the typical-only memory views and the tile's global-route views, so the
figures are estimates. Hold was not repaired and the FF corner was not timed. Clock tree
balance against the tiles was not checked in flat timing, and detailed route, DRC, the
power grid and the drop analysis were not run.
