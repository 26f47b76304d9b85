Run 007: lower placement density at the top
===========================================

Run 006 placed the top at a target density of 65%, the tile's figure. The top's rows are
only about 23% full, and the map showed the spine's cells packed against the tile pins.
The density was lowered to 50% to spread them over the spine's height.

The first global route of that run had 7 gcell edges over the reserve. The final route
was then made a fresh route after repair, in place of an incremental one, so that the
congestion of record counts every repaired net. Its repeat with the same settings (the
tile had been routed again, which changed the top's placement a little) gave 30 and 26.

=====================================  ==========  ==========  ==========
Figure (L = 3)                         65%         50%         50%, again
=====================================  ==========  ==========  ==========
Worst setup slack, placement           +72.8 ps    +51.0 ps    +34.3 ps
Worst setup slack, global route        +78.9 ps    +42.4 ps    +43.6 ps
Gcell edges over the reserve, first    30          7           30
Gcell edges over the reserve, final    not run     not run     26
=====================================  ==========  ==========  ==========

The spread between two placements of the same settings is as large as the change, so
the density is not what decides the congestion. In the repeat, 19 of the 26 edges lay at
the corner between the north row and the first capture macro, which run 008 takes up.
The density stays at 50%, which keeps the spine's cells off the tile pins.
