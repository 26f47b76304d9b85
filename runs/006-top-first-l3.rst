Run 006: first top at L = 3
===========================

This is the first run of the top on the L = 3 tile (run 001), with the fixes of runs 002
to 005. Synthesis gave 20,160 cells of the top's own (20,175 with the eight tiles and
seven macros), 8,737 of them flip-flops. The floorplan gave a die of 447.39 by 178.20 um
(2.51:1) with a spine of 33.48 um.

Timing was met at every stage. The global route left 30 gcell edges one or two tracks
over the 25% reserve, none over the real tracks. Most lay in the upper spine near the
north tiles' pins, and a dense group at the east end of the spine, where its upper third
runs into the first capture macro (x 327 to 329, y 95 to 106). Over that macro only M6
runs east-west, with 7 tracks left in a cell.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Worst setup slack, placement           +72.8 ps
Worst setup slack, global route        +78.9 ps
Total negative slack                   0
Worst hold slack (SS, no repair)       -72.7 ps
Gcell edges over the reserve           30
Design area (cells, tiles, macros)     55,740 um2
=====================================  ==========

The congestion map is ``build/adccal/congestion.png`` of that run. Hold at FF was not run.
