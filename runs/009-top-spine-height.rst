Run 009: spine height from 48% of the horizontal tracks
=======================================================

After run 008 the spine still had seven global-routing cells, spread along its length,
each one track over the reserve. The spine had been sized to carry its 1,069 nets on half
of the M2, M4 and M6 tracks. The share was lowered to 48%, which adds two row pairs and
gives 35.10 um. The die grows from 178.20 to 179.82 um tall (2.49:1).

In the same run the 338 registers behind the observation pins that global placement had
left beyond 20 um of the west edge, in the rows of the spine where the feeder's logic pulls
them, were moved back into the strip before the cells were legalized. The layout check
then found 296 of them beyond 20 um again, up to 49.6 um, because the legalizer and the
placement improvement had carried them out. Run 010 takes this up.

=====================================  ==========  ==========
Figure (L = 3)                         Before      After
=====================================  ==========  ==========
Spine height                           33.48 um    35.10 um
Gcell edges over the reserve, final    7           1
Gcell edges short of tracks            0           0
Worst setup slack, placement           +35.2 ps    +78.8 ps
Worst setup slack, global route        +45.8 ps    +36.9 ps
Observation registers past 20 um       320         296
=====================================  ==========  ==========

The edge left is in the upper spine at x = 115 um, one track over. The specification
derives the spine from a share of one half, and its figures (33.48 um, 170.64 um) are
not updated here.
