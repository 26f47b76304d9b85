Run 004: AXI tree delayed to meet the core tree
===============================================

After the first clock tree of the top (L = 2) the worst hold slack at SS was -210 ps, on
single-cycle paths from the AXI slave into the register block:

::

   u_axi.axi_phase$_DFF_P_ -> u_regs.phase_copy$_DFF_P_      -210.35   slack (VIOLATED)
   clock network delay, axi_clk launch                          86.91
   clock network delay, clk capture                            378.55

The core tree reaches the tiles' clock pins early by their insertion delay, so the top's
own registers are clocked about 375 ps after the pin. The AXI tree, built on its own from
its own pin, ended after 95 to 99 ps. The tree builder does not delay one clock's tree
behind another's here, because the reset pin, whose hold is not checked, feeds the AXI
tree's synchronizer.

After the tree is built, ``flow/adccal/clock.tcl`` now adds buffers at the AXI root until
the mean arrival at the AXI registers is within half a buffer of that at the register
block (``u_regs``). Eleven buffers were needed.

=====================================  ==========  ==========
Figure (L = 2, after the tree, SS)     Before      After
=====================================  ==========  ==========
AXI tree latency                       95-99 ps    about 370 ps
Worst hold slack                       -210.4 ps   -64.2 ps
Worst setup slack                      +46.0 ps    +30.3 ps
=====================================  ==========  ==========

The remaining hold misses are port paths at SS, against the mean arrival, where the
ingress registers behind their clock gate arrive up to 56 ps apart. Hold at FF was not
run, and no hold repair is in the flow yet.
