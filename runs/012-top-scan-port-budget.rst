Run 012: a sign-off budget for the scan pins in func
====================================================

The first early sign-off of the top (on run 010) failed its constraint check:

::

   FAIL  sdc          17 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 53 more: no [[timing.port]] gives input_ns
         fail input_delay/shift: obs_decision[0], obs_decision[100], obs_decision[101] and 1003 more: no [[timing.port]] gives input_ns

The sign-off configuration now gives every pin a budget of 4 ns in shift, and the scan pins
one of 0.2 ns in func. Sign-off refuses a budget of zero, so the functional constraints
give the scan pins 200 ps outside in place of zero (run 005). That leaves the wire over
the tile rows well inside the tiles' 620 ps.

The rerun of the top with these constraints placed 415 registers behind the observation
pins back into the strip after global placement, as run 010 does. This time the
legalizer pushed the feeder's other logic into the mouth of the spine, and the global
route fell apart there:

::

   Total          5300305       1125894           21.24%             8 /  7 / 5445

=====================================  ==========  ==========
Figure                                 Run 010     Run 012
=====================================  ==========  ==========
Early sign-off, sdc                    17 of 21    21 of 21
Worst setup slack, global route        +29.3 ps    +30.8 ps
Gcell edges over the reserve, first    3           5,445
Gcell edges over the reserve, final    15          99
Gcell edges short of tracks            0           75
Signal demand of the route             1,044,423   1,104,173
=====================================  ==========  ==========

Moving registers after global placement leaves the placer no say in what they displace,
and the result swings from run to run. Run 013 places them before global placement.
