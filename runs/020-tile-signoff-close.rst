Run 020: the tile's sign-off with the close run
===============================================

The bench gained the ``close`` run, which holds the traffic around the beat that closes a
window. The tile's configuration runs every bench run, so its whole sign-off was repeated
with ``--record`` on the layout of run 016, which did not change. It passed::

   PASS  bench        13 of 13 items passed, 131 s
   PASS  gatesim      22 of 22 items passed, 509 s
   PASS  ir           2 of 2 items passed, 662 s
   SIGNOFF PASS adccal_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The recorded figures are those of run 018 (setup +28.3 ps at SS, hold +8.1 ps at FF, 8.03 mW
under the sustained workload). The run took 11 minutes. The synthesis stamp no longer hashes
the whole design file, so the new bench entry did not force the tile through synthesis again.
