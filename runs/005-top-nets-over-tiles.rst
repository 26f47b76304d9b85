Run 005: nets over the tiles
============================

At global route the top (L = 2) showed three faults that all come from nets that cross a
tile row on M7.

1. ``scan_in[10]`` to ``u_tile0/scan_in[2]`` missed by 58 ps. In the functional mode the
   scan ports carried the 445 ps outside delay of the other core ports, so the wire over
   the tile had almost nothing left. The chains do not shift in that mode, so the scan
   ports now have an outside delay of zero there. Their budget is the shift mode's.
2. ``pass_in[21]`` to its first stage missed by 28 ps. Repair had buffered the 65 um wire
   over the north row, and since no buffer can stand on a tile, the buffers went into the
   west strip, 38 um away, and back:

   ::

      72.72  933.37 ^ pass_in[21] (in)
      70.71 1004.08 ^ wire22456/Y (BUFx2_ASAP7_75t_SL)     at (11.2, 163.9)
      27.75 1031.83 ^ rebuffer2870/Y (BUFx2_ASAP7_75t_L)   at (11.2, 151.5)
      ...
                     -28.31   slack (VIOLATED)

   The 610 nets of the pins over the tiles (``pass_in``, ``pass_out`` and the tile chain
   pins) are now kept free of buffers.
3. Two gcell edges stayed over capacity, at ``pass_in[189]`` and ``pass_out[189]``. Each
   pin stood 0.18 um from an M7 strap, in a global-routing cell that the router counts as
   full, so the route could only leave sideways, which the tiles block. Pins now keep
   0.6 um from the straps. This fix was first routed together with L = 3 (run 006), where
   no edge was short of tracks.

=====================================  ==========  ==========
Figure (L = 2, global route)           Before      After
=====================================  ==========  ==========
Worst setup slack                      -58.3 ps    +43.3 ps
Total negative slack                   -70.2 ps    0
Gcell edges short of tracks            2           0
=====================================  ==========  ==========
