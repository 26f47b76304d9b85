Run 001: the tile at L = 3
==========================

L was set to 3 in the design package, which gives each slice a third lag sum. The tile
was rebuilt from synthesis through global route with the flow as it stood for L = 2, and
then its abstract and its SS and FF timing views were written, each corner in a session
of its own.

Synthesis gave 17,974 cells, 4,286 of them flip-flops (14,451 and 3,510 at L = 2). The
core is sized from the cells with their scan twins at 60%, which gave a die of 72.306 by
72.360 um (65.016 by 65.340 um at L = 2). At global placement the tile held 18,874 cells
besides the taps, 18.6% of them SLVT.

::

   floorplan: cells 3041.7 um2, core 71.226 x 71.280 um, die 72.306 x 72.360 um
   Total           578178        162390           28.09%             0 /  0 /  0

=====================================  ==========  ==========
Figure                                 L = 2       L = 3
=====================================  ==========  ==========
Cells at synthesis                     14,451      17,974
Die                                    65.0 um     72.3 um square
Worst setup slack, placement           +26.4 ps    +20.9 ps
Worst setup slack, clock tree          +0.4 ps     +21.3 ps
Worst setup slack, global route        +16.6 ps    +11.7 ps
Gcell edges over the reserve           0           0
Worst hold slack (SS, no repair)       -55.0 ps    -53.7 ps
Design area after global route         2,604 um2   3,228 um2
=====================================  ==========  ==========

From this run on, the final route after repair is a fresh route, so that the congestion
of record counts every repaired net. The tile's first and final routes both end with no
edge over the reserve.

Hold was not repaired and the FF corner was not timed. The views are written from the
global-routed layout, so they serve the top's floorplan and placement only, and the
top's figures that rest on them are estimates.
