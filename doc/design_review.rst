Design review
=============

The architecture plan was checked against concrete cases before design work began. Each case was worked through the plan
step by step, and the area, pin, timing, clock and power budgets were recomputed. The table keeps every fault that a
failing case showed, with its fix and the test or run that covers it. The fixes are part of the Specification and
Interface chapters. A later change to the architecture is checked the same way and added here.

Bench runs are plusargs of the top-level testbench. All twelve of them pass in the sign-off's bench check (run 024).
Runs numbered 001 to 013 are the run records of the layout flow. The last column records the outcome of each covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The tile had no reset, and every restart loaded its snapshots. After power-up, or when calibration was enabled, the
       first restart drained unknown snapshots and started a walk and an interrupt. An unknown S0 near 2\ :sup:`31` at an
       offset shift of 20 gave a correction near 2\ :sup:`11`, so every offset code saturated at 63 and was written to the
       ADC during traffic.
     - Serious
     - The tile input ``beat_close`` marks only the restart that ends a full window. Only it loads the snapshots and
       starts a drain, a walk and an interrupt.
     - ``+test=core_reset``, ``+test=enable``
     - Passes in ``+test=core_reset`` and ``+test=enable``
   * - R2
     - At W = 10 and full rate, window N closes at cycle T and drains until about T+320. Clearing ``CAL_EN`` at T+40 and
       setting it at T+60 sent a restart at about T+62, which overwrote every snapshot with a partial window. The banks
       then held sums of two windows, which were walked and reported.
     - Serious
     - The ``beat_close`` rule of R1. A window that has closed is always drained, walked and reported, whatever
       ``CAL_EN`` does afterwards.
     - ``+test=enable``
     - Passes in ``+test=enable``
   * - R3
     - The walk used raw window sums after the boundary, with the W and shifts in force at that time. After a change from
       W = 24 and k = 22 to W = 10 and k = 8, an S0 of magnitude 2\ :sup:`23` from the old window was walked with k = 8.
       The correction of 32,768 saturated every offset code.
     - Serious
     - W, the three shifts and the three loop enables are copied when a window opens and travel with it to its walk.
     - ``+test=config``
     - Passes in ``+test=config``
   * - R4
     - The kit's macro models OR each write into the stored word. The memory starts unknown, so in a four-state run every
       zero bit read back unknown after the first drain, and the codes and ``trim_strobe`` became unknown. In two-state
       runs a second window was ORed into the first (5 and then 2 read back as 7), and so was a second capture. Read
       data also became unknown one cycle after any cycle without chip enable.
     - Serious
     - Every simulation binds the project's own model of each macro, in which a write replaces the word. Read data is
       registered only in the cycle after a read.
     - ``+test=workload`` and ``+test=capture``, with at least three windows and two captures to the same addresses, and
       the four-state reset simulation
     - Passes in ``+test=workload`` and ``+test=capture``. The four-state reset simulation (``make reset-sim``) passes with no unknown control output.
   * - R5
     - The ready outputs come from ``axi_clk`` flops to meet the 890 ps output budget, so they reacted to the synchronized
       core reset only at the next AXI edge, one or two core cycles after the core logic had entered reset. A master
       holding a request in that gap completed a handshake with logic in reset.
     - Serious
     - The slave sees the synchronized core reset two core cycles before the core logic does and releases ready only
       after the core logic has left reset. A transaction whose answer has not come back from the core logic when the
       slave sees the reset completes with SLVERR.
     - ``+test=core_reset``, with requests offered in every cycle and an access in the first cycle after the reset
     - Passes in ``+test=core_reset``
   * - R6
     - An AXI strobe that crossed on a one-core-cycle path was seen in two core cycles, so a code write could act twice.
       An AXI write between the sequencer's read and its write of the same code was overwritten. An AXI trim write and a
       sequencer trim write could fall in one cycle.
     - Minor
     - The core acts on a request once, in the core cycle after an ``axi_clk`` edge, with the phase taken from a toggle
       flop. The sequencer adds its correction in the cycle in which it writes the code. An AXI trim write takes the port,
       and the sequencer stalls for that cycle.
     - ``+test=collide``
     - Passes in ``+test=collide``
   * - R7
     - A 64-bit sum was read as two bank accesses, and a drain, which has priority, could fall between them. The low word
       of -3 from one window then met the high word of +2 from the next, and the pair read as 4,294,967,293.
     - Minor
     - One bank access reads the whole word at the low-word read, and the high half is held for the next read.
     - ``+test=torn``
     - Passes in ``+test=torn``
   * - R8
     - A core reset set every code register to 0 while the ADC kept its old trims. The next update then stepped a trim by
       the whole difference.
     - Minor
     - When a core reset ends, all 192 codes are written once on the trim port. ``CMD.REFRESH`` requests the same.
     - ``+test=core_reset``
     - Passes in ``+test=core_reset``
   * - R9
     - A bank read can wait behind a drain and a walk in the core-side arbiter, which an AXI reset alone did not clear.
       The first read after that reset could receive the data of a read from before it.
     - Minor
     - The AXI reset also clears the core-side request and return state of the AXI path.
     - ``+test=axi_reset``, with a read waiting behind a drain and a read in the first cycle after the reset
     - Passes in ``+test=axi_reset``
   * - R10
     - The west strip, the tile array and the east region added up to 410 um (20 + 290 + 100) against an outline of about
       430 um.
     - Minor
     - The east region is 120 um wide, and the outline is derived from the regions in the Specification chapter.
     - Floorplan check script, and the global-route congestion map of the first placed top run
     - Passes. The layout check (``scripts/check_layout.tcl``) holds the outline, regions, channels and pin sides on the
       placed top of runs 010 and 013, and fails 18 items on ``tests/cases/adccal_bad_layout.def`` (run 011).
   * - R11
     - Two capture pairs one above the other need 172 um against an outline height of about 171 um. Side by side,
       their band overlaps the east end of the spine.
     - Minor
     - The pairs stand side by side in the north half of the east region, and the banks and logic in the south half.
       The spine's nets continue through the free part of the band and on M5 to M7 over the macros.
     - Floorplan check script, and the global-route congestion map of the first placed top run
     - Passes since run 008. On the global-route congestion maps of runs 006 to 008 the corner where the spine meets
       the first capture macro held 19 of the 26 gcell edges over the router's reserve (run 007), until the 6 um
       channel between the tile array and the memories left none there (run 008).
   * - R12
     - The macros' views are typical only. With the 10% derate their clock to output is 240 ps, where the kit's flops
       suggest about 316 ps at SS. Their 50 ps hold time leaves 23 to 34 ps to pad at FF on each of the 774 macro inputs.
     - Minor
     - Paths from macro outputs keep 80 ps of setup slack beyond sign-off's, and figures on these views are marked as
       estimates. Room for about 800 hold buffers is kept next to the macros.
     - Timing report of the macro paths in the placed top run, and the hold repair count of the first routed top run
     - The macro paths pass. At global route they keep +464 ps with the macros' clock to output taken 80 ps later,
       more than the 80 ps asked (run 013), an estimate on typical-only views. The first routed top (run 017)
       needed 8,598 hold buffers, of which 103 stand right before memory and tile inputs, because the memories' clock
       pins ride the register tree. Hold at FF then passes with +2.3 ps.
   * - R13
     - The plan set the edges of ``clk`` and ``axi_clk`` equal at the pins and gave the chip no skew limit. The divider is
       the chip's, so with ``axi_clk`` 40 ps late at FF a core flop that feeds an AXI flop with 20 ps of hold slack
       (the worst such path of run 017) misses hold by 20 ps, and read data, responses or the interrupt go wrong at
       any frequency. The block's Liberty view hides these paths from the chip's timing.
     - Serious
     - The pins may be up to 40 ps apart either way, at both corners and in both modes. The constraints add the 40 ps
       to the uncertainty of every crossing path, for setup and hold, and the Integration chapter states the limit as a
       requirement that the chip checks.
     - Sign-off timing of the top in both modes at SS and FF, and flat timing, with the inter-clock uncertainty
     - Passes. With the 40 ps in the constraints the worst crossing keeps +10.2 ps of hold at FF and +54.2 ps of setup
       at SS (run 019), and the top's whole sign-off passes in both modes (run 021).
   * - R14
     - The plan closed a window at two different beats. By the Statistics section it closed when the beat after its
       last was accepted, by the tile interface only when the beat after that sent ``beat_close``. Clearing
       ``CAL_EN`` between those two beats, or stopping the traffic there, lost a full window under the second
       reading, and software waited for an interrupt that never came.
     - Serious
     - One closing event, the acceptance of the beat after the window's last, calibrating or not. The feeder sends
       ``beat_close`` in the next cycle without waiting for a further beat.
     - ``+test=close``, and ``make close-fault`` with a feeder that waits for the next beat
     - Passes in ``+test=close``. The feeder that waits fails it.
   * - R15
     - The plan gave power for the drop analysis only for the memories (23.5 mW). A top analysed that way loads its
       mesh with the memories and its own cells, while the eight tiles, most of the block's cells, draw their current
       through the same mesh.
     - Serious
     - The top's drop analysis loads each tile with the power of the tile's own sign-off run under the sustained
       workload, and the top's sign-off cannot pass without that run (levels).
     - The top's whole sign-off run (power and ir)
     - Passes. In run 021 the memories and the eight tiles draw 109.9 mW of the block's 129.7 mW, each tile 8.03 mW from
       its own run (run 020), and the drop is 0.88% on VDD and 1.80% on VSS against the top's 2%.


Spare cells and the ECO revision
--------------------------------

The spare-cell plan and the ECO revision (Specification chapter, sections Spare cells and ECO revision) were checked the
same way before the ECO was run on the routed base. The check worked the logic of the change against the patched RTL for
every input combination, the read term against the response register's priorities, the clock leaf, the chain balance
and the crossing into ``axi_clk``, and found no fault there. It found the faults below in what surrounds the change.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The ECO revision's bench was the base's. Its ``config`` test writes ``0xFFFFFFFC`` to ``CTRL`` and expects 0
       back, which the ECO revision reads as 4. Its ``irq`` check fails on any interrupt while ``IRQ_EN`` is 0, which
       the capture term raises, and ``+test=capture_irq`` was unknown.
     - Serious
     - A bench patch beside the RTL patch: ``config`` expects ``CTRL[2]`` back, the ``irq`` check predicts both terms,
       and a capture-interrupt sequence runs at the end of ``+test=capture``, also alone as ``+test=capture_irq``. The
       sign-off bench takes twelve runs at most, so no run was added to the design file.
     - The ECO's sign-off ``bench`` and ``gatesim``, ``make late-irq-fault REVISION=eco``, ``make revision-check``
     - Passes: bench 16 of 16 items, gate-level simulation 24 of 24, and the bench fails on the base's netlist and on a
       copy whose ``irq`` falls one AXI edge late (run 031).
   * - E2
     - The Interface chapter did not give the ECO revision, so the bench of E1 had nothing to be written from.
     - Serious
     - The chapter gives both revisions: ``CTRL[2]``, the two-term ``irq``, both reset paragraphs and the ``irq`` port.
     - The bench of E1, written from the chapter
     - Done before the bench was written.
   * - E3
     - The plan said that only the changed nets are routed again. The router may also move neighbouring wires and
       clock trunks while it clears violations, and one of the changed nets is a clock leaf.
     - Minor
     - The Specification says so, and the ECO's goal bounds the rerouted nets at the 26 whose pins change, so that any
       wider change fails sign-off.
     - The ECO's sign-off ``frozen`` and ``goals``
     - Passes: no change to placement or base layers, and 26 nets rerouted, the 26 whose pins changed (run 031).
   * - E4
     - The plan named the ECO script ``flow/adccal/capture_irq.tcl`` and the target ``adccal-eco``, the make file
       ``eco_capture_irq.tcl`` and ``adccal_eco``. ``flow/adccal/eco.tcl`` is the routing stage's repair hook.
     - Minor
     - One name in both, ``flow/adccal/eco_capture_irq.tcl`` and ``make adccal_eco``.
     - ``make -n adccal_eco``
     - Done.
   * - E5
     - The tile's placed layout check crashed in its new spare section on a malformed count.
     - Minor
     - The count was fixed and the check run again.
     - ``make adccal_tile-check``, and the copies without cluster c4 (CI)
     - Passes on both levels. Both copies fail it.


The 1.2 GHz grade
-----------------

The plan of the 1.2 GHz grade (Specification chapter, section Speed grade) and its locked limits were checked against the
requirements, the budgets at the block's edge and the changes between modes before the grade was built. The faults
below were found in the plan; the plan and the limits carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A speed fix in the shared RTL would rebuild the 1.125 GHz base and its ECO: the ECO's ``[frozen]`` start would
       no longer be release 1.3's base, and the views that integration took would change for a grade that needed no
       change.
     - Serious
     - The 1.125 GHz grade keeps its RTL, flow scripts, settings and ECO. The grade has setup, floorplan, clock and
       repair files of its own under ``flow/``, shares the library and one set of constraints, and would take an RTL
       change only as a patch of its own after the ECO's.
     - The release run: the 1.125 GHz GDS and final DEF against release 1.3's hashes (``make layouts-1.3``)
     - Passes: the GDS and final DEF of the 1.125 GHz tile, base top and ECO top equal release 1.3's (run 035).
   * - S2
     - Port budgets scaled with the period relax the block at the chip: the 355 ps ``obs_*`` budget is the DSP's clock
       to output, offset and wire, which do not shrink, so a DSP that meets 350 ps would fail by 7 ps against a block
       closed on 333 ps, and ``trim_*`` and AXI would lose 28 and 56 ps the same way.
     - Serious
     - The grade's limits keep 355, 445 and 890 ps, which leaves 451, 361 and 750 ps inside the block. The constraints
       take only the period from the grade.
     - Sign-off ``sdc`` (each port's delays against the limits) and ``slack`` of both levels of the grade
     - Passes at both levels (run 034).
   * - S3
     - One locked bench cannot judge both RTLs: the base bench expects ``CTRL[2]`` to read 0 and the ECO's bench expects
       it back, so a fast top built from the ECO's RTL fails the base bench.
     - Minor
     - The grade's top is judged by the ECO's patched bench, which is locked too, and its tile by the base bench.
     - Sign-off ``bench`` and ``gatesim`` of both levels of the grade
     - Passes at both levels (run 034).
   * - S4
     - A die-area goal alone does not make the grade a drop-in: a top of 440 by 183.3 um meets 80,700 um\ :sup:`2` and
       misses the slot, with its pins anywhere.
     - Minor
     - Goals on die width and height at both levels, and a ``[frozen]`` table in the grade's top configuration that
       keeps ports, pins, pin order and outline against the 1.125 GHz routed top (the ECO revision's).
     - Sign-off ``goals`` and ``frozen`` of the grade; in CI the same ``frozen`` on the placed tops, and a copy with one
       pin moved that must fail it
     - Passes (run 034).
   * - S5
     - The IR headroom is smaller than the closure levers can spend: the top's VSS drop reaches 2% at about 143 mW,
       the faster clock alone brings about 137 mW, and two tile clock leads of run 026's size would take it to 2.03%.
     - Minor
     - Closure may add about 5 mW, the clock trees included, and the drop is estimated on the first placed top before
       any clock skew is spent in the tiles.
     - ``make ir-estimate ir_level=adccal_1200`` on the first placed top; sign-off ``ir``
     - Estimate: VSS 1.91% at 138.9 mW, 2% at about 145.8 mW. No useful skew was needed (run 034).


The power recovery
------------------

The plan of the power recovery (Specification chapter, section Power) was checked against the requirements, the whole
plan, the locked limits and release 1.4's records, with cases worked in operation, at window edges and against the
budgets, before any change was made. The plan carries each fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - A split accumulator with a registered carry loses the carry at a window's close: with a 16-bit lower part at
       0xC000 and a last lag term of 16,384, the carry reaches the upper part at the close edge, after the snapshot has
       taken it, so the sum is 65,536 short and the next window starts 65,536 high. The locked runs' windows of 2^10 beats
       with samples within about 100 LSB hit such a carry about once in 2,000 closes.
     - Serious
     - The upper bits take the carry in the same cycle, clocked only on a restart or when the carry out of the lower
       bits differs from the term's sign, so the registers hold the binary sum in every cycle.
     - ``make tile-power-proof`` (register by register against release 1.4's tile), the loop report with the enable
       path, and ``make tile-sums`` (full-scale terms of both signs, a carry on a last beat at every split point, one
       window of 2^24 beats)
     - Proved, 9 jobs in 42 s; both checks fail on a copy with a registered carry (``tests/cases/tile_late_carry.patch``).
       The tile test passes on the new tile (run 037).
   * - P2
     - The targets counted the kit's stand-in memory power: the macros' Liberty charges about 1.3 pJ on every clock
       edge whatever the chip enable does, so a clock gate on the idle capture macros would take about 12 mW off the
       block with no real saving.
     - Serious
     - The targets judge the logic power, without the macro instances; a change to the macros' clocking is judged
       against the allowance alone.
     - The census and ``make power-targets``, from sign-off's per-instance power
     - Release 1.4's logic power is recorded in ``runs/power/`` (run 036); no macro's clocking was changed.
   * - P3
     - The workloads were not measured at their stated rates: sign-off averaged over the whole run, a fifth of which the
       workload run spends without beats, and the gaps run averages nearer 180 than 360 beats per 1000 cycles over its
       whole length.
     - Serious
     - Both runs are windowed from their first beat to their last, each level on its own run of each workload, and
       release 1.4 is measured the same way.
     - ``signoff/windows/`` and ``make power-windows``; the census of run 036
     - Windows of 1000 and 359 beats per 1000 cycles. Release 1.4's 1.2 GHz top drops 2.004% on VSS on the peak window,
       against 1.92% on the whole run (run 036).
   * - P4
     - The drop target did not follow from the power target: the worst VSS node sits on ``u_bank1`` 27 um south of the
       nearest VSS feed row, and a 7 mW cut taken in the tiles west of x = 310 moves it by about 0.07 points.
     - Serious
     - The census splits the worst drop by unit; the banks' placement and the grid between them and the feed row are
       candidates within the frozen outline and pins.
     - ``make drop-split`` and sign-off ``ir`` on the peak window
     - The memories give 81% of that node's drop; the bank row is centred on the VSS bump row at y = 50 um (run 037).
   * - P5
     - The pass-through stages cannot hold: ``pass_out`` must equal ``pass_in`` of two cycles earlier in every functional
       cycle and during either reset, and the bench checks all 257 bits every cycle.
     - Minor
     - The stages are struck from the candidates; only their placement can move their power.
     - The bench's pass-through checks
     - Unchanged.
   * - P6
     - Gating a register that loads every cycle is not equivalent register by register: a term register held while no
       beat is valid has another next state, and the tile has no reset to start a sequential proof from.
     - Minor
     - The held term is shown never to be read: the proof compares the terms only where the accumulators read them,
       from equal states.
     - ``make tile-power-proof``, and its copy whose term gate opens a cycle late (``tests/cases/tile_late_term.patch``)
     - Proved; the copy fails it on the term assertion.
   * - P7
     - A committed cut of release 1.4's routed top is close to a committed layout, and its rows would be missing; a cut
       of pins alone cannot be remade by a build that no longer makes release 1.4's layout.
     - Minor
     - ``[frozen]`` holds the 1.2 GHz top to the 1.125 GHz top, and a committed digest of pins, row grid and die area,
       cut once from release 1.4's routed 1.125 GHz top, ties both to release 1.4.
     - Sign-off ``frozen``; ``make layout-digest`` and ``make layout-digest-fault`` (one pin moved)
     - Release 1.4's two routed tops give the same digest; the moved pin is found.
