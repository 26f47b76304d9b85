Run 002: top scan chains start and end at their pins
====================================================

The first placement of the top (at L = 2, the tile then in hand) missed setup by 129.6 ps.
The worst path ran from ``obs_sample[19]`` to its ingress register, through eighteen
buffers:

::

   355.00  355.00 v input external delay
   ...
    0.02  961.43 v u_feeder.ingress_sample[19]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
         -129.55   slack (VIOLATED)
   scan_in[0] -> u_feeder.ingress_sample[19]    -80.92   slack (VIOLATED)

The chains had been cut into west-to-east stripes, as in the tile. Chain 0 then began in
the west strip, at an ingress register, while its pin stands below the east region, some
400 um away. The timed path from ``scan_in[0]`` to that register's scan input pulled the
register east, away from its observation pin.

The top's chains are now cut into horizontal bands instead, and each band is walked from
the east end outwards and back, so that every chain starts and ends beside its pins
(``scan_chain_home`` is ``east`` at the top and ``north`` in the tile, whose chains are
unchanged).

=====================================  ==========  ==========
Figure (L = 2, placement)              Before      After
=====================================  ==========  ==========
Worst setup slack                      -129.6 ps   -116.0 ps
Worst path                             obs pin     tile scan pin (run 003)
=====================================  ==========  ==========

Hold was not judged. The remaining miss is the subject of run 003.
