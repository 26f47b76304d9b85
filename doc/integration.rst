Integration
===========

Briarwood-ADCCAL is delivered as a hard block for one receive lane, and the retimer places one copy in each of its four
lanes. The outline of a copy is 448.52 by 179.82 um (2.49:1), with its long side east-west to fit the lane strip beside
the analog front end. The receive DSP abuts the west edge and drives the observation input. The neighbouring lane's
sample bus enters on the north edge and leaves on the south edge exactly two cycles later. The trim port, the AXI4-Lite
slave and the interrupt are on the east edge.

The block came in two revisions with the same outline, pins and views. The ECO revision adds an interrupt at the end of
a capture (Interface chapter) and was made in release 1.3 from the base's routed top by reconnecting spare cells in
metal, so its cells, fill and base layers were those of the base and only the masks of the wiring layers and vias
differed. Releases 1.3 and 1.4 hand off the ECO revision. From the power recovery that follows release 1.4 on, the tops
of both grades are built from the ECO revision's sources through the normal flow, so there is one revision; its ports,
pins, pin order and outline are release 1.4's, and its interface is unchanged.

Speed grades
------------

The block also comes in two speed grades with the same outline, pins and pin shapes, so that a chip takes either in the
same slot: the 1.125 GHz grade (release 1.3, base and ECO revisions) and the 1.2 GHz grade (release 1.4), whose top holds
the ECO revision's logic. The grade's sign-off holds its ports, pin shapes, pin order and outline to the 1.125 GHz routed
top, so the two LEF abstracts agree pin for pin. What differs is the timing: the Liberty views, the handed-off SDC files
(``clk`` at 888.8 or 833.3 ps) and the netlists and parasitics. Integration tells the grades apart by the hand-off:
``MANIFEST`` names the grade and its ``clk`` period, and the target refuses a functional SDC with another period. The
block itself does not tell firmware its grade, because its registers read the same in both (Interface chapter).

A chip that uses the 1.2 GHz grade must meet the following, where the 1.125 GHz grade asks less or the same:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period at the pin, at most
     - 888.8 ps
     - 833.3 ps, with ``axi_clk`` at 1666.6 ps
   * - Jitter and skew of ``clk``, which the block's uncertainty covers
     - 27 ps for setup, 8 ps for hold
     - the same picoseconds at the faster clock
   * - ``clk`` to ``axi_clk`` pin skew (section Clocks)
     - within 40 ps either way
     - the same
   * - Neighbours' share outside the pins: ``obs_*`` in, ``trim_*`` out, ``pass_*`` in and out, ``s_axi_*`` and ``irq``
     - 355, 445, 445 and 890 ps
     - the same picoseconds, now of a shorter cycle, so the receive DSP, the trim receiver, the neighbouring lane and the
       AXI interconnect must meet them at 1.2 GHz
   * - Power of one copy at TT, peak window (1000 beats per 1000 cycles), with the macros' assumed power
     - 149.6 mW
     - 159.15 mW
   * - Power of one copy at TT, typical window (359 beats per 1000 cycles), with the macros' assumed power
     - 95.29 mW
     - 101.07 mW
   * - Logic power of one copy, without the macros, peak and typical window
     - 104.02 and 49.68 mW
     - 110.57 and 52.50 mW
   * - Static drop on the peak window, top and tile, VDD / VSS (sign-off)
     - 1.00 / 1.62% and 0.17 / 0.15%
     - 1.07 / 1.72% and 0.17 / 0.17%, on the same bump grid
   * - Scan
     - 100 MHz shift, the same chains
     - the same

These are release 1.5's figures (runs 037 and 038), which a chip budgets per copy; the retimer has four. The typical
window is the ADC's average rate, and the peak window full-rate traffic, which also sets the static drop. The macros'
assumed power is the same on both windows, 45.6 mW at 1.125 GHz and 48.6 mW at 1.2 GHz, because the kit's stand-in
model charges every clock edge; the typical figure is the top's own cells and eight tiles on the typical window with
that macro power added. The 1.2 GHz
grade's top uses 1.72% of its 2% on VSS with bumps on the 50 um grid of section Power; a chip that feeds the block
less well than that grid, or runs it above 1.2 GHz, needs a new analysis. Release 1.4's figures were taken over the whole
workload run, which averages about a fifth of its time without beats: 128.1 and 137.4 mW, and 1.79% and 1.92% on VSS.
On the peak window release 1.4 draws 164.7 and 177.0 mW, and its 1.2 GHz top drops 2.004% on VSS, over its 2% limit
(run 036). A chip that keeps release 1.4 keeps those figures.

Clocks
------

The block has two clock pins. ``clk`` is the core clock at 1.125 GHz, or at 1.2 GHz in the 1.2 GHz grade. ``axi_clk`` is ``clk`` divided by two outside the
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
held low for at least 16 core cycles, and both must be applied after power-up, in either order or together. The block
bounds only the wire from each reset pin to its synchronizer, to one core cycle.

Either reset may be asserted alone while the other domain runs:

- A core reset alone drops every beat on ``obs_*``, abandons any window, drain, walk, capture or refresh, sets the trim
  codes and the configuration to their reset values and keeps ``trim_strobe`` low. The AXI slave holds its ready outputs
  low from two core cycles before the core logic enters reset until after it has left it. A transaction whose answer has
  not come back from the core logic when the slave sees the reset completes with SLVERR, and an answer given earlier
  stands (Interface chapter, section Clocks and resets). After the core reset, a refresh writes every trim code (0) on the trim port.
- An AXI reset alone clears the slave, the requests in flight between the AXI and core domains and the interrupt output.
  A transaction in progress is dropped without a response, and a bank or capture read that waits behind the drain or the
  walk is cancelled. Calibration, the registers and the trim port go on undisturbed.

The Interface chapter (Clocks and resets) lists every output under each reset alone. The testbench applies each reset
alone in mid-traffic with an access in the first cycle after it ends, and both together from power-up. It counts every
reset, the one at power-up included, from the first edge that samples it, and judges each output from the edge that
the Interface chapter gives. Overlapping resets released in either order are not simulated.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Their pins are the block's M9 straps alone, 2 um wide, alternating between
the rails every 3.125 um and clipped at the die edge. The block assumes that each rail is fed from bumps on a regular 50 um grid that land on its
M9 straps, with the two rails' grids offset by half a step. Its drop analysis feeds each rail at those points only, not
along the whole length of its straps. A coarser grid, or bumps that miss the block's M9 straps, needs a new analysis. Each
bump is taken as a single point on one strap, which is pessimistic for a real bump pad that spans several straps. With
VDD bumps at x = 31.2 + 50i um and y = 25 + 50j um, and VSS bumps at x = 53 + 50i um and y = 50 + 50j um, the worst
static drop of the 1.125 GHz top on the peak window is 1.00% on VDD and 1.62% on VSS (run 037). The result banks stand
on the VSS bump row at y = 50 um, so a chip that moves that row must move them with it.

The specification's limit on static drop is 3% of the supply on each rail, counted from the block's feed points to any
cell inside it, because the rail is shared with the ADC's digital logic. Drop ahead of the bumps is the chip's. Inside the
block the limit is shared out between the levels, because their drops add: 2% from the bumps to the pins of the tiles and
macros, and 1% inside a tile from its M6 pins. The sign-off runs of the 1.125 GHz grade give the following, under the
activity of the peak window (run 037):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - VDD
     - VSS
     - Limit
   * - Top, bumps to tile and macro pins
     - 1.00%
     - 1.62%
     - 2%
   * - Tile, M6 pins to its cells
     - 0.17%
     - 0.15%
     - 1%
   * - Sum, worst case
     - 1.17%
     - 1.77%
     - 3%

The sum adds the worst points of the two levels, which need not lie above each other, so it is an upper bound. The block
draws 149.6 mW on the peak window (run 037), of which the eight tiles take 9.92 mW each and the seven memories 45.6 mW,
their views' power and the assumed macro powers given in the Specification chapter (Power and IR drop). Figures that rest on the memories' assumed
powers are estimates.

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
     - Middle channel of the tile array, x = 173.2 to 175.3 um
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
     - Below the capture band, y = 0.5 to 90.9 um
   * - East
     - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - 117
     - M4 and M6
     - Below the capture band, y = 0.5 to 90.9 um

The budgets of the functional ports are in the Specification chapter (Timing budgets), and those of the scan ports are
given under Scan below. They give the delay allowed outside the block, against the mean clock arrival at the port
registers. The chip's logic and wiring outside the block must fit within them.

Because ``pass_out`` lies below ``pass_in`` bit for bit, the neighbouring lane's bus can run straight through in
functional operation. Its two stages have no reset, so ``pass_out`` is undefined for the first two cycles after power-up.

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

The pass-through stages are on the chains, so the neighbouring lane's bus does not pass while the block shifts:
``pass_out`` then carries scan data.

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

Chain definitions
~~~~~~~~~~~~~~~~~

Each level is delivered with a text file of chain definitions (``adccal.scandef``, ``adccal_tile.scandef``), traced from
the routed netlist that is delivered with it. The scan shift simulation reads the same file and checks every listed flop
and lockup latch in its listed place, with its listed polarity (``make scan-shift``). Each line holds one record, a keyword
followed by fields separated by white space, and lines that begin with ``#`` are comments. Header records come first,
followed by one block per chain from ``chain`` to ``end``, in the order of the scan pins. Flops are listed in shift order,
starting at ``scan_in``. Instance names are those of the routed netlists without the escape character, and a ``/``
separates a tile instance from the name inside the tile (``u_tile3/pin_sample[2]$_DFF_P_``). Every flop is an SDFH cell,
which takes the chain at ``SI`` and passes it on only at ``QN``. The chains therefore invert at every flop, and a flop's
polarity says whether it holds the bit shifted in at ``scan_in`` or its complement.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Record
     - Meaning
   * - ``scandef 1``
     - Format version, always the first record
   * - ``design NAME``, ``divider /``
     - Module and hierarchy separator
   * - ``netlist FILE SHA256``
     - A netlist the chains were traced from, with its digest
   * - ``chains N``
     - Number of chains
   * - ``chain I`` ... ``end``
     - Chain I, numbered from 0 as its scan pins
   * - ``scan_in PORT``, ``scan_out PORT``
     - The chain's ports
   * - ``length N``
     - Number of flops
   * - ``polarity inverting|noninverting``
     - Whether ``scan_out`` gives back ``scan_in`` inverted
   * - ``segment FIRST LAST CLOCK rise|fall``
     - Flops FIRST to LAST shift on this edge of clock port CLOCK
   * - ``lockup AFTER NAME CLOCK low|high POLARITY``
     - Lockup latch NAME after flop AFTER, clocked by CLOCK and open while CLOCK is at the given level
   * - ``flop POSITION NAME POLARITY``
     - Flop at POSITION, counted from 0 at ``scan_in``; POLARITY 1 where it holds the complement of the bit shifted in

Every flop shifts on the rising edge of its clock pin. The tile's six chains hold 714 or 715 flops on ``clk``. In
release 1.3's base revision the top's chains 0 to 6 hold 1,092 flops and chain 7 holds 1,093, all on ``clk`` but the first 78 flops of
chain 7, which are on ``axi_clk`` and are followed by the block's one lockup latch (``scan_lockup_7``, open while
``axi_clk`` is low). The ECO revision's new flop joins chain 4, which then holds 1,093 flops and inverts. The figures are
those of the final netlists of runs 030 and 031. The power recovery's tops, built from the ECO revision's sources, hold
chains of 1,092 and 1,093 flops, 8,738 in all (run 037). The top's chains are regrouped by clock leaf once its clock tree
is built, between the first and last flop of each chain's ``clk`` segment, so that a hop seldom joins two leaves that
part high in the tree. Each chain keeps the flops, ends and lockup latch of the stitch after placement.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed databases of both levels, after ``make signoff``
has passed on the same layouts. It hands off the top built from the ECO revision's sources, the only top since the power
recovery, and its scan check shifts the netlists that it hands off. ``MANIFEST`` names the grade and the revision. It fails when a view is missing or one of its checks fails, and when no passing sign-off
run of the present layout of each level is found. ``MANIFEST`` gives each file's sha256 and size, the commit and whether
the tree was clean, and the sign-off run of each level that the views come from. ``make handoff-faults`` shows each of
the target's checks failing on a bad input. ``HANDOFF_ALLOW_UNSIGNED=1`` writes the manifest without a passing run and
says so in it. Release 1.1's views were written that way, because its top was not signed off. Release 1.2's and 1.3's
were written without it (runs 029 and 032).

``HANDOFF_GRADE=1200`` hands off the 1.2 GHz grade into ``build/handoff_1200``, from its own levels ``adccal_1200`` and
``adccal_tile_1200`` and their sign-off runs. The grade's top is built from the ECO revision's sources, so it holds the
capture-done interrupt in logic, as the 1.125 GHz grade's now does. Its chain definitions and loop report
come from ``make scan-shift GRADE=1200`` and ``make loop-report GRADE=1200``. The files keep the names below, because
both grades have the same cell names, outline and pins. ``MANIFEST`` names the speed grade, and the target fails when a
functional SDC file handed off does not give ``clk`` the grade's period, 888.8 ps at 1.125 GHz or 833.3 ps at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - File
     - Content
     - Leaves out
   * - ``adccal.gds``
     - The top's layout with the eight tiles and the cells merged in, checked to hold every tile copy equal to the tile's
       own GDS.
     - The seven memories, which have no layout in the kit, are empty cells to be replaced by the memory views.
   * - ``adccal.lef``
     - Outline of 448.524 x 179.820 um, the 1,403 signal pins on their layers and edges, ``VDD`` and ``VSS`` as the M9
       straps (``USE POWER`` and ``USE GROUND``), and a blockage of every used layer from M1 to M9 over the block, with a
       notch from the edge to each signal pin.
     - Antenna data and blockages of the via layers.
   * - ``adccal_ss.lib``, ``adccal_ff.lib``
     - Timing of the pins in mode ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each corner written in a session
       of its own from the routed top with the parasitics of its sign-off run, and with no driving cell on the clock
       ports. Every input read by a register has setup and hold arcs against ``clk`` or ``axi_clk``, and every output
       driven by a register has a clock-to-output arc. The arcs count from the clock pins and include the block's clock
       insertion.
     - The mode ``shift``; the paths between ``clk`` and ``axi_clk`` inside the block; hold checks of ``rst_n`` and
       ``axi_rst_n``, which are bounded by a maximum delay; ``scan_en``, the 21 AXI inputs that no register reads and
       the two response bits tied low, which have no arcs.
   * - ``adccal.v``, ``adccal_tile.v``
     - The routed, scan-inserted netlists of both levels. They hold the spare cells (``spare_*``, Specification
       chapter), with their inputs tied and their outputs open, but for the eight of the top that the ECO revision uses.
     - 
   * - ``adccal.scandef``, ``adccal_tile.scandef``
     - The chain definitions (Scan), traced from the delivered netlists, whose digests they record.
     - 
   * - ``adccal.spef``, ``adccal_tile.spef``
     - Extracted parasitics of each level from its sign-off run, one file for all corners because ASAP7 has one set of
       extraction rules. One tile file serves all eight tile copies.
     - 
   * - ``adccal.func.sdc``, ``adccal.shift.sdc``, ``adccal_tile.func.sdc``, ``adccal_tile.shift.sdc``
     - The constraints of both modes as the timer applied them to the routed level, with clocks propagated and each port
       budget fixed to its reference register at SS. They need no other file, and reading them back gives the same slack
       at every port and in every clock group at SS as the committed source.
     - They were compared with the source at SS only.
   * - ``loop_report.txt``
     - The worst feedback path of every accumulator at SS, made on the same layout.
     - 

Each view is rebuilt from committed files: ``make signoff`` builds and signs off both levels of both grades, and
``make handoff`` then writes the views of one grade. With ``HANDOFF_SCAN_SHIFT=1`` the target also shifts the chains again in the same run before it copies
their definitions.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make view-check`` holds the views of both levels to their routed layouts, and ``make view-check-faults`` shows each
check failing on a view with one arc scaled, one setup constraint shifted by 100 ps or one pin moved by 2 um. With
``HANDOFF_GRADE=1200`` both targets check the 1.2 GHz grade's hand-off and tile views against the grade's routed levels.

- The LEF's pins are compared with the routed DEF by name, layer, edge and position, and its size with the die.
- Each level's ports are timed through its Liberty view with the same port budgets, one corner per session, and each
  port group's worst setup and hold slack at SS and FF is compared with the routed level's. The tolerance is 2% of the
  grade's period (17.8 ps at 1.125 GHz, 16.7 ps at 1.2 GHz), which covers the interpolation of the view's tables on
  slew and load and the ports' own wire.

The routed timing credits the clock path that an output's launching register shares with the register that its budget
counts from. A Liberty view cannot carry that credit, so the view reads up to 43.6 ps less slack at SS and up to
27.9 ps less at FF than the block has, on the AXI outputs, whose clock passes the AXI tree's delay buffers. The
comparison takes that credit off the routed side, and the view then agrees with it within 2.5 ps in every group of the
top (SS and FF, views of the ECO revision from the release run's parasitics, run 032). The view is pessimistic by the credit. The reset ports are compared
for presence only, because their maximum delay ignores the clock latency that the view's arcs include.

Not checked against the routed levels: the mode ``shift``, the TT corner, slew and capacitance limits and pin
capacitances of the views, their clock pulse-width arcs, and the LEF's blockages and notches.

Outline
~~~~~~~

Cells in the rows along the north and south edges reach up to 0.023 um past the die on the M1 rails, the wells and some
upper layers, and the LEF's blockages follow them. The chip must keep the block's neighbours at least 0.1 um from its
north and south edges.

Typical-only SRAM views
-----------------------

The kit's SRAM macros have typical timing views only. Sign-off therefore times them with a 10% derate in place of the 5%
used for cells, and paths from the macros keep an extra setup margin (Specification chapter, Timing budgets). Every figure
that rests on these views is an estimate. That covers the slack of paths to and from the macros, the hold padding at their
inputs, and the drop analysis, which uses assumed macro powers.

No port path passes through a macro. Every functional port meets a register near its pin, and macro read data is
registered before any logic uses it, so the Liberty arcs at the pins do not rest on the macros' views.
