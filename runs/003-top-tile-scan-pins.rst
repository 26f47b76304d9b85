Run 003: tile scan pins straight below the tiles
================================================

After run 002 the worst path of the placed top (L = 2) ran from ``scan_in[50]`` to
``u_tile7/scan_in[0]``, 116 ps short. The tile's chain pins had been spread evenly under
the east half of each column, so the wire ran north over the south tile on M7 and then
west along the spine to the tile's pin, with seven buffers on it.

Each top pin of a tile chain is now placed on the free M7 track nearest below the tile
pin that it serves, found by query from the tile's pin shapes. The wire is then a single
straight run over the south row.

=====================================  ==========  ==========
Figure (L = 2, placement)              Before      After
=====================================  ==========  ==========
Worst setup slack                      -116.0 ps   +72.4 ps
Violating endpoints                    2           0
=====================================  ==========  ==========

The tile chain pins still sit between the ``pass_out`` pins, as the integration notes
give.
