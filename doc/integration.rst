Integration
===========

Briarwood-ADCCAL is delivered as a hard block for one receive lane, and the retimer places one copy in each of its four
lanes. The outline of a copy is 448.52 by 179.82 um (2.49:1), with its long side east-west to fit the lane strip beside
the analog front end. The receive DSP abuts the west edge and drives the observation input. The neighbouring lane's
sample bus enters on the north edge and leaves on the south edge exactly two cycles later. The trim port, the AXI4-Lite
slave and the interrupt are on the east edge.

Clocks
------

The block has two clock pins. ``clk`` is the core clock at 1.125 GHz. ``axi_clk`` is ``clk`` divided by two outside the
block, and its rising edges must coincide with every other rising edge of ``clk`` at the pins. The block times every path
between the two domains as a single core-cycle path and has no synchronizer between them.

The chip must hold the skew between the two pins within the limit below, at the slow and the fast corner and in both
modes. The block's sign-off adds this skew to the uncertainty of every path between the clocks, for setup and for hold.
These paths lie inside the block and do not appear in its Liberty view, so the chip's timing cannot see them. The limit
must therefore be checked at the chip, from the clock source to each copy's two pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Limit
   * - Arrival of a rising edge of ``axi_clk`` less that of the coinciding edge of ``clk``, at the block's pins
     - At least -40 ps and at most +40 ps, at SS and at FF

Both clocks must run while either reset is asserted, because the resets act synchronously inside the block. In scan shift
both clock pins carry the 100 MHz scan clock.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released asynchronously to their clocks. Each must be
held low for at least 16 core cycles, and both must be applied after power-up. Either may be asserted alone, and the
Interface chapter gives what each does then. The block bounds only the wire from each reset pin to its synchronizer, to
one core cycle.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Their pins are the block's M9 straps alone, 2 um wide, alternating between
the rails every 3.125 um and clipped at the die edge. The block assumes that each rail is fed from bumps on a regular 50 um grid that land on its
M9 straps, with the two rails' grids offset by half a step. Its drop analysis feeds each rail at those points only, not
along the whole length of its straps. A coarser grid, or bumps that miss the block's M9 straps, needs a new analysis. Each
bump is taken as a single point on one strap, which is pessimistic for a real bump pad that spans several straps. With
VDD bumps at x = 31.2 + 50i um and y = 25 + 50j um, and VSS bumps at x = 53 + 50i um and y = 50 + 50j um, the worst
static drop under the sustained workload is 0.88% on VDD and 1.80% on VSS (run 021).

The specification's limit on static drop is 3% of the supply on each rail, counted from the block's feed points to any
cell inside it, because the rail is shared with the ADC's digital logic. Drop ahead of the bumps is the chip's. The macro
powers assumed for the analysis are given in the Specification chapter (Power and IR drop).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - West
     - ``obs_valid``, ``obs_sample``, ``obs_decision``
     - 641
     - M4 and M6 alternately
     - Along the whole edge
   * - North
     - ``pass_in``
     - 257
     - M7
     - Over 263 um centred over the tile array, clear of the M7 straps
   * - South
     - ``pass_out``
     - 257
     - M7
     - Bit i directly below ``pass_in`` bit i
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - M5
     - Middle channel of the tile array, x = 173.7 um
   * - South
     - ``scan_in`` and ``scan_out``, bits 8 to 55
     - 96
     - M7
     - Straight below the tile's own scan pin
   * - South
     - ``scan_in`` and ``scan_out``, bits 0 to 7
     - 16
     - M5
     - Below the east region
   * - East
     - ``trim_strobe``, ``trim_slice``, ``trim_kind``, ``trim_code``
     - 16
     - M4 and M6
     - Below the capture band, y = 0.5 to 91.7 um
   * - East
     - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - 117
     - M4 and M6
     - Below the capture band, y = 0.5 to 91.7 um

The budgets of the functional ports are in the Specification chapter (Timing budgets), and those of the scan ports are
given under Scan below. They give the delay allowed outside the block, against the mean clock arrival at the port
registers. The chip's logic and wiring outside the block must fit within them.

Because ``pass_out`` lies below ``pass_in`` bit for bit, the neighbouring lane's bus can run straight through. Its two
stages have no reset, so ``pass_out`` is undefined for the first two cycles after power-up.

Trim port
---------

The trim port has no back-pressure, so the ADC's trim interface must take a write in every cycle in which ``trim_strobe``
is high. The loops converge only if the trim DACs have this polarity:

- a larger offset code raises the slice's samples,
- a larger gain code raises the slice's gain,
- a larger skew code moves the slice's sampling instant later.

Slice 0 is the reference for gain and skew, so its gain and skew codes change only when firmware writes them.

Scan
----

``scan_en`` is high in shift and must be low in functional operation, where ``scan_out`` is undefined. Shift runs at 100
MHz on both clock pins. In shift every pin, the scan ports included, is timed with 4 ns of the 10 ns cycle outside the
block on each side. In ``func`` the chains do not shift, so the scan ports carry nothing that the chip waits for within a
core cycle. They are timed there with 200 ps outside the block (run 012), which keeps every path constrained and leaves
the rest of the cycle to the wire over the tile rows. The chip's scan wiring must fit both budgets.

The chains are numbered as the Interface chapter gives, which places them on the scan pins as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 0 to 7
     - The top's chains 0 to 7
   * - 8 to 13
     - Chains 0 to 5 of ``u_tile0``
   * - 14 to 19
     - Chains 0 to 5 of ``u_tile1``
   * - 20 to 25
     - Chains 0 to 5 of ``u_tile2``
   * - 26 to 31
     - Chains 0 to 5 of ``u_tile3``
   * - 32 to 37
     - Chains 0 to 5 of ``u_tile4``
   * - 38 to 43
     - Chains 0 to 5 of ``u_tile5``
   * - 44 to 49
     - Chains 0 to 5 of ``u_tile6``
   * - 50 to 55
     - Chains 0 to 5 of ``u_tile7``

The chain definitions delivered with the netlist give every chain's flops in shift order.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - The top's layout with the eight tiles merged in.
   * - LEF abstract
     - Outline, signal and supply pins, and routing obstructions.
   * - Liberty, SS and FF
     - Timing of the pins in functional mode at SS (0.63 V, 100 C) and at FF.
   * - Netlist
     - The scan-inserted netlist of the top and the tile, with the chain definitions.
   * - SPEF
     - Extracted parasitics of the top and of each tile.
   * - SDC
     - Constraints for the modes ``func`` and ``shift``.
   * - Loop report
     - The worst feedback path of every accumulator, with its slack at SS and its Vt mix.

The Makefile builds these views from the signed-off databases. None has been built yet.

Typical-only SRAM views
-----------------------

The kit's SRAM macros have typical timing views only. Sign-off therefore times them with a 10% derate in place of the 5%
used for cells, and paths from the macros keep an extra setup margin (Specification chapter, Timing budgets). Every figure
that rests on these views is an estimate. That covers the slack of paths to and from the macros, the hold padding at their
inputs, and the drop analysis, which uses assumed macro powers.

No port path passes through a macro. Every functional port meets a register near its pin, and macro read data is
registered before any logic uses it, so the Liberty arcs at the pins do not rest on the macros' views.
