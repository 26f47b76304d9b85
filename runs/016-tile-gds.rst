Run 016: the tile from global route to GDS and sign-off
=======================================================

The tile was taken from its global route to GDS by three new stages. The hold stage loads
the SS and FF libraries together, frees ``scan_en`` from its functional case so that the
chain hops are repaired too, and pads every endpoint to 10 ps over the constraints' own 8 ps
of hold uncertainty. The route stage routes in detail, and the final stage places fillers,
writes the database, DEF, netlist and SPEF, and reports setup at SS and hold at FF on
extracted parasitics. KLayout streams the GDS from the final DEF with the kit's layer map,
the cells kept as instances and each pin shape copied to the drawn datatype (the kit's pin
datatype is 251, drawn is 0). The LEF abstract and the SS, TT and FF views are now written
from the final layout and its SPEF, one corner a session.

The first sign-off run failed ``electrical``, because the chain ends of scan_out[3] to
scan_out[5] come from flops whose output also feeds logic, with no buffer before the pin::

   FAIL  electrical   12 of 13 items passed, 126 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4], scan_out[5]

The hold stage now buffers every output pin whose net has other loads, with the buffer
driving the pin alone. A first try that buffered the whole net put a BUFx2 in front of the
slice lag sums and lost 58 ps of setup, and was replaced before any sign-off. The rerun of
``electrical`` and ``slack`` passed, and so did the final whole run except ``gatesim``::

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        30 of 30 items passed, 146 s
   PASS  drc          3 of 3 items passed, 899 s
           note: 24029 markers lie in 10 rules that stock blocks break too, and are not judged
   FAIL  gatesim      14 of 20 items passed, 852 s
           fail final/test=workload: fails from ones: BENCH FAIL bench: a sum was read before any window can have drained (edge 1253, 1112000)
   SIGNOFF FAIL adccal_tile (not signed off): 25 passed; failed: gatesim

The six failing gate simulations are the workload, core reset and AXI reset tests from the
all-ones start state, on the synthesized and the final netlist alike. The RTL bench and the
random start states pass, so the layout is not the cause. The run wrote the tile's figures to
``runs/signoff.csv``.

=====================================  ==============  ==============
Figure                                 Run 001         Run 016
=====================================  ==============  ==============
Stage reached                          global route    GDS
Worst setup slack at SS                +11.7 ps        +28.3 ps
Total negative setup slack             0               0
Worst hold slack                       -53.7 ps (SS)   +8.1 ps (FF)
Hold buffers                           none            981
Router violations                      not routed      0
Cell area                              3,228 um2       3,281 um2
Static IR drop                         not run         0.14%
=====================================  ==============  ==============

The slacks of run 016 are sign-off's. The flow's own final report gave +20.1 ps of setup at
SS and +8.2 ps of hold at FF. The flow from synthesis to GDS and views takes under two
minutes, and the whole sign-off run 16 minutes at eight threads. The DRC deck ran on 36 of
the die's 64 windows.
