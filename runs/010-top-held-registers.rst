Run 010: supply pins on M9, observation registers held
======================================================

This run takes the top through global route with every change of runs 002 to 009, and
two more. The supply pins are now the M9 straps alone, because the grid builder had also
made pins wherever an M1, M2, M6 or M8 strap reaches the die edge. The registers behind
the observation pins are moved back 4 um inside their 20 um reach and held while the
placement is improved, since in run 009 the legalizer and the improvement had carried
296 of them out again, up to 49.6 um.

::

   floorplan: spine nets 1069 at the west end and 1061 at the east end, 64.2 tracks per um, height 35.10 um
   floorplan: tile 72.306 x 72.360 um, array 307.37 um, die 447.390 x 179.820 um, aspect 2.49
   placement: 374 of 640 pin registers moved back towards their edge
   clock: axi_clk delayed by 13 buffers, -14.1 ps from the register block's clock

=====================================  ==========  ==========
Figure                                 Run 009     Run 010
=====================================  ==========  ==========
Worst setup slack, placement           +78.8 ps    +32.3 ps
Worst setup slack, clock tree          +51.3 ps    +54.1 ps
Worst setup slack, global route        +36.9 ps    +29.3 ps
Total negative slack                   0           0
Worst hold slack (SS, no repair)       -61.5 ps    -87.0 ps
Gcell edges over the reserve           1           15
Gcell edges short of tracks            0           0
Memory output paths, worst slack       not kept    +461 ps
Supply pins                            M1 to M9    M9 only
Project layout check                   2 faults    passed
=====================================  ==========  ==========

The worst setup path at placement is an observation input (``obs_sample[442]``, +32.3 ps),
and after global route it runs inside the LMS sequencer, from ``u_regs.code_write_slice``
to ``u_lms.code_current`` (+29.3 ps). The memory output paths keep 461 ps at global route
with their clock to output taken 80 ps later than sign-off takes it, so they keep more
than the 80 ps that the review asks for. These figures rest on the typical-only memory
views and the tile's global-route views and are estimates.

Thirteen of the fifteen edges over the reserve now lie at the west end of the spine
(x 17 to 22 um), where the held registers leave the feeder's other logic less room, and
where the spine's nets leave the strip. Every one is a single track, and none is short of
tracks. The other two lie in the upper spine.

Hold was not repaired and the FF corner was not timed. The worst hold slack at SS is on
observation inputs, against the mean clock arrival. Detailed route, DRC and the sign-off
timing were not run.
