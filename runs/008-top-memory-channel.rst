Run 008: a channel between the tile array and the memories
==========================================================

The congestion of run 007 sat at the corner where the upper spine meets the first
capture macro. The macro blocks M1 to M4, so the spine's nets that head north-east can
only cross it on M6, and the capture write data comes from the spine's east end to the
macro's pins on its far side. With the band flush against the array there was no
vertical room at all beside the north row.

The memories now stand 6 um east of the array. The channel lets these nets turn north
and south before they reach the macros, and leaves 25 um of the band east of the pairs.
The banks move with the capture columns.

=====================================  ==========  ==========
Figure (L = 3, final route)            Before      After
=====================================  ==========  ==========
Gcell edges over the reserve           26          7
Of these at the capture corner         19          0
Gcell edges short of tracks            0           0
Worst setup slack, global route        +43.6 ps    +45.8 ps
=====================================  ==========  ==========

The seven edges left lie along the spine, at the mouths of the tile channels (x 93, 176,
247), each one track over. The specification's east region coordinates do not include
this channel yet.
