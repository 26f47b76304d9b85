Specification
=============

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. The lane's ADC has 64
time-interleaved slices. The block watches the ADC's samples and the equalizer's PAM3 decisions, accumulates statistics of
every slice over windows of beats, and trims each slice's offset, gain and sampling skew through a trim write port while
traffic runs. Each of the retimer's four receive lanes has its own copy.

The block is built in ASAP7 for a core clock of 1.125 GHz at two levels. Eight copies of the hardened statistics tile
``adccal_tile`` hold the accumulators. The top ``adccal`` holds the rest of the logic and all seven SRAM macros. What is
seen at the ports and registers is given in the Interface chapter and is not repeated here.

Data flow
---------

A beat is one cycle of ADC output: 64 consecutive samples of 8 bits and their 64 PAM3 decisions of 2 bits, 640 bits in
all, aligned by the receive DSP. The block accepts a beat in every core cycle without back-pressure. The ADC delivers
about 0.36 beats per core cycle on average, so every sample is used. In the testbench's workload run the block accepts
1,000 beats in every 1,000 core cycles (run 021).

A beat enters on the west edge and is registered next to the pins by the ingress feeder. The feeder holds beat n until
beat n+1 is accepted, because the products of the highest slices use samples and decisions of the next beat. It then sends
beat n east along the spine to all eight tiles, with the parts of beats n-1 and n+1 that the edge slices use. Each tile
accumulates the statistics of its eight slices. When a window closes, every tile copies its sums into snapshot registers
in the same cycle in which its accumulators restart. The drain controller then reads the snapshots through each tile's
drain port into the filling half of the result banks. When the drain ends the halves swap, the LMS sequencer walks the new
window's sums, and changed trim codes leave on the east edge. The capture buffer records raw samples taken from the east
end of the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 28 12 20

   * - Function
     - Module
     - Level
     - Placed in
   * - Ingress registers, beat hold, window counter
     - ``adccal_feeder``
     - top
     - west strip
   * - Beat distribution
     - spine stages of the top
     - top
     - spine
   * - Products, accumulators, snapshots, drain multiplexer
     - ``adccal_tile``
     - tile
     - tile array
   * - Drain and result banks
     - ``adccal_drain``, ``adccal_result_bank``
     - top
     - east region
   * - LMS sequencer, trim code registers, trim port
     - ``adccal_lms``
     - top
     - east region
   * - Capture buffer
     - ``adccal_capture``
     - top
     - east region
   * - AXI4-Lite slave, registers, interrupt
     - ``adccal_axi``, ``adccal_regs``
     - top
     - east region
   * - Pass-through bus, two stages
     - ``adccal_pass``
     - top
     - spine

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``adccal_sram_256x64``,
``adccal_sram_256x128``, ``adccal_clock_gate`` and ``adccal_sync``.

Samples are in ADC steps (LSB). Decisions take the values +1, 0 and -1. S0 is therefore in LSB, S1 and S2 are in LSB
weighted by decisions, and the lag sums are in LSB squared. Trim codes are two's complement steps of the ADC's trim DACs,
7 bits for offset and 6 bits for gain and skew.

Statistics
----------

For slice s of a beat, with sample x[s] and decision d[s], the tiles sum over a window the sample (S0), the sample times
its decision (S1), the sample times the difference of the next and the previous decisions (S2), and the sample times the
samples one to L slices later (S3 to S(2+L)). L is 3 (section Cell counts). Indices past slice 63 continue into the next
beat, and index -1 is slice 63 of the previous beat. The term ranges and stored widths are in the Interface chapter.

**Offset.** A scrambled PAM3 line signal has close to zero mean over a window of thousands of beats, so the mean of a
slice's samples is the slice's offset, and S0 divided by 2\ :sup:`W` estimates it in LSB. The offset loop drives S0 of
every slice, slice 0 included, toward zero. This is the comparison against zero that *An 11b 800MS/s Time-Interleaved ADC
with Digital Background Calibration* uses for a DC-free input (its calibration sub-block, Figure 25.7.3). Measuring each
slice against one reference slice, as in *A 1.62GS/s Time-Interleaved SAR ADC with Digital Background Mismatch Calibration
Achieving Interleaving Spurs Below 70dBFS* (section Digital mismatch calibration, offset mismatch calibration principle),
would match the slices to one another but leave their common offset in place.

**Gain.** Where the decision is correct, x[s] d[s] is the magnitude of the sample on a +1 or -1 symbol and zero on a 0
symbol. Its mean is the slice's gain times the mean symbol amplitude, which is the same for all slices, so S1[s] measures
the gain of slice s and S1[0] - S1[s] its gain error against slice 0. This is the decision-directed form of the estimate
from summed absolute values in the 1.62 GS/s paper (section Digital mismatch calibration, gain mismatch calibration
principle), with the decision in place of the sign. An offset adds nothing to S1, because the decisions average to zero.

**Skew.** A slice that samples late by a time Δt sees an error of Δt times the slope of the signal (1.62 GS/s paper,
section Digital mismatch calibration, skew mismatch error model). The difference d[s+1] - d[s-1] follows the slope of the
signal around sample s. For a symmetric pulse a sample correlates equally with the symbols before and after it, so the
signal itself contributes nothing to S2, and what remains is proportional to Δt (same section, signal and derivative
orthogonality). A part common to all slices, from an asymmetric channel for example, cancels in S2[0] - S2[s].

**Lag sums.** S3 to S(2+L) are the autocorrelation of the samples at lags 1 to L, slice by slice. For a stationary signal
they are equal across slices, so a slice whose lag sums differ has a timing or bandwidth error. The LMS sequencer does not
use them. Firmware reads them over AXI.

One sequencer serves all 64 slices in turn, as the single time-shared loop of *Adaptive Digital Background Gain Mismatch
Calibration for Multi-lane High-speed Serial Links* (Section III) serves all lanes. Its update with a step of 2\ :sup:`-k`
is the LMS update of that paper's Section II (equation 5).

Windows
-------

A window is 2\ :sup:`W` calibrating beats, with W from 10 to 24. At full rate it lasts 2\ :sup:`W` core cycles, which is
0.91 us at W = 10 and 14.9 ms at W = 24. At the ADC's average rate it lasts about 2.8 times as long.

W, the three loop shifts and the three loop enables are copied when a window opens and travel with that window to its
walk, so a window's sums are always walked with the settings under which they were accumulated. Because beat n is
processed only when beat n+1 arrives, the last beat of a window is processed when the next beat is accepted.

A window closes at exactly one event: the acceptance of the first beat after its last, whether that beat calibrates or
not. At W = 10 the window of beats 0 to 1023 closes when beat 1024 is accepted. What ``CAL_EN`` does after that edge, and
whether any further beat arrives, cannot change the outcome, and the window is drained, walked and reported. Clearing
``CAL_EN`` so that beat 1023 does not calibrate abandons the window instead. The bench's window predictor, which
feeds the reference model, closes windows at the same event, and the ``close`` run checks each of these cases with the
traffic held.

The feeder marks the first beat of every window with ``beat_restart``. In the cycle after the closing beat is accepted it
sends ``beat_close`` on the spine, with ``beat_valid`` and ``beat_restart`` and without waiting for a further beat. That
cycle carries stale samples, and the restart of the next window's first beat, which follows once the beat after it is
accepted, replaces what they loaded into the accumulators. At full rate the two coincide. Only ``beat_close`` loads the
snapshots and starts a drain, a walk and an interrupt, so a window opened after a reset or after calibration is enabled
never drains the tiles' unknown or partial contents.

The smallest window at full rate (1,024 cycles) must hold one drain and one walk, and both must end within 768 cycles. The
drain takes 64(3+L) cycles, 384 at L = 3. The walk takes at most 208 cycles without AXI writes. Together they take 592
cycles, plus the fixed pipeline delays.

Statistics tile
---------------

Tile t serves slices 8t to 8t+7. Every input and output of the tile is registered next to its pin, so a path across the
tile boundary runs from a top register to a tile register, or back, with no logic inside the tile. The tile has no reset.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Tile pipeline
   * - n
     - The pin registers take ``beat_*``, ``drain_en`` and ``drain_sel``.
   * - n+1
     - Each slice registers its terms and its own copies of valid, restart and close. ``drain_sum`` is registered from the
       selected snapshot.
   * - n+2
     - Each accumulator adds its term, or takes the term alone on a restart. On a close the snapshot takes the
       accumulator's value from before this edge, which is the closed window's sum.

Each accumulator holds its binary sum in every cycle and restarts in the same cycle as the window boundary, as
``acc = restart ? term : acc + term``. The term is registered one stage earlier, so the loops are the lower bits' adder
with a 2-to-1 select, the upper bits' incrementer, and the lower bits' carry into the upper bits' gate. Every slice has its own registered copies of valid, restart and close next to its
accumulators. Synthesis would join a tile's eight equal copies into one net of about 1,750 loads at L = 3, so they carry
a keep attribute and synthesis is told to keep equal registers.

Each accumulator is clocked in two parts. Its lower bits, two more than its term's width (10, 11, 12 and 18 for S0, S1,
S2 and the lag sums), are clocked on every valid beat. Its upper 22 bits have a clock gate of their own, which opens on
a valid beat that restarts the sum or whose carry out of the lower bits differs from the term's sign. Without a restart
the upper bits then step by one towards the sign, so the carry feeds only the gate's enable, and the registers hold the
binary sum in every cycle. The term registers are loaded only for a valid beat, by a gate that opens with the valid at
the slice's input, and hold their value while the accumulators do not read it. Each slice therefore has nine clock
gates: the terms', the lower accumulator bits' (the slice's valid copy), the snapshots' (its close copy) and one for
the upper bits of each of its 3 + L sums. The test enable of every gate is ``scan_en``. Release 1.4's tile had only the
lower bits' and the snapshots' gates: its terms ran on the ungated clock and its whole accumulators on the valid copy
(section Power).

A tile holds these flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Per slice
     - Per tile, any L
     - Per tile, L = 3
   * - Valid, restart and close copies
     - 3
     - 24
     - 24
   * - Terms
     - 27 + 16L
     - 216 + 128L
     - 600
   * - Accumulators
     - 99 + 40L
     - 792 + 320L
     - 1,752
   * - Snapshots
     - 99 + 40L
     - 792 + 320L
     - 1,752
   * - Pin registers
     -
     - 94 + 8L
     - 118
   * - Drain output
     -
     - 40
     - 40
   * - Total
     -
     - 1,958 + 776L
     - 4,286

Synthesis of the tile at L = 3 gives exactly 4,286 flip-flops (run 001).

Feeder and spine
----------------

The feeder's pin registers are placed next to the ``obs_*`` pins (section West strip). The feeder holds each beat until
the next one is accepted, counts the beats of the open window, checks every accepted beat's decisions for the code 10
and keeps the beat and window counters. It copies W, the shifts and the loop enables when a window opens and passes the
copies on when the window closes. It sends each beat east with ``beat_valid``, ``beat_restart`` and ``beat_close``.

Each tile has its own two register stages of the beat, so that no stage drives more than one tile. The flags of these
stages are cleared one cycle ahead of the core logic's reset, so ``beat_valid`` at the tile pins is low in every cycle in
which the core logic is in reset. The paths of the spine have these register stages in the top:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Path
     - Bits, L = 3
     - Stages
   * - Beat, feeder to each tile
     - 112 a tile
     - Two for each tile
   * - Samples, tiles to the capture macros
     - 512
     - The tiles' stage-2 registers, then the capture buffer's two sample registers
   * - Drain select and enable, drain to each tile
     - 7 a tile
     - Two for each tile
   * - Drain return, each tile to the drain
     - 40 a tile
     - Two for each tile, then the OR of the eight tiles and one merge register
   * - Settings, register block to feeder
     - 27
     - Two
   * - Window close, its copies and the counters, feeder to drain and registers
     - 125
     - One
   * - Pass-through
     - 257
     - Stage 1 and stage 2, both in the spine below the ``pass_in`` pins

With these stages no hop needs more than about 150 um of wire, even from the feeder to the far end of column 3, about 310
um away. A tile's ``drain_sum`` is zero unless its ``drain_en`` is set, so the drain return is the OR of all eight tiles.
The request and the return of every tile pass the same number of stages, so the reads of two tiles never meet at the OR.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 30 22

   * - Instances
     - Macro
     - Size (um)
     - Contents and address
     - Users
   * - ``u_bank0`` to ``u_bank2``
     - ``fakeram_256x64``
     - 16.72 by 42.00
     - Bank b holds sums 2b and 2b+1. The address is {half, sum index bit 0, slice}.
     - The drain writes. The LMS sequencer and AXI read.
   * - ``u_capture0`` to ``u_capture3``
     - ``fakeram_256x128``
     - 16.72 by 84.00
     - Macro k holds slices 16k to 16k+15, slice 16k+i in bits 8i+7 to 8i. The address is the capture entry 0 to 255.
     - The capture buffer writes. AXI reads.

Each sum takes one 64-bit word, sign-extended from 40 bits. At L = 3 bank 2 holds S4 and S5, so every bank is full.
Every macro is single-port, so it takes one access per cycle. On the banks the drain has priority over the LMS
sequencer, which has priority over AXI. On the capture macros a capture write has priority over an AXI read.

Read data of every macro is registered in the cycle after a read, and only then, before any logic uses it. The kit's
Verilog models of these macros OR each write into the stored word and make read data unknown after a cycle without chip
enable. Every simulation therefore binds the project's own model of each macro, in which a write replaces the word.

The macros' Liberty views are typical only, and sign-off times them with a 10% derate in place of 5%. Their typical clock
to output of 218 ps becomes 240 ps with the derate, while the kit's own flops slow by about 1.45 times from typical to SS,
which suggests about 316 ps. Paths from macro outputs therefore keep 80 ps of setup slack beyond sign-off's, and figures
that rest on these views are estimates.

LMS sequencer
-------------

After each swap the sequencer reads S1[0] and S2[0] as references and walks slices 0 to 63. For each slice it reads S0[s]
and S1[s] from bank 0 and S2[s] from bank 1. It uses each sum at its stored width and forms every error in 35 bits. Slice
0's gain and skew errors are zero by construction, so its gain and skew codes change only by AXI writes.

Each correction is (e + 2\ :sup:`k-1`) >>> k for a shift k of 1 to 47, and e for k = 0. The error is shifted by k-1 and
rounded on the last shift, so no adder as wide as k is needed. The correction is then clamped to -128 to 127 before it is
added to the code. This gives exactly the saturated result with an 8-bit adder, because a correction beyond that range
saturates every code with or without the clamp.

The 192 codes are held in registers, 1,216 flip-flops in all. Each update starts from the code's value in the cycle of its
write, with any earlier code write bypassed into it, so an AXI write made earlier in the walk is kept and corrected. The
trim port outputs are registered. How the sequencer shares the port with AXI writes and refreshes is given in the
Interface chapter.

Capture buffer and AXI path
---------------------------

The capture buffer takes the 512 sample bits from the tiles' stage-2 registers through two sample registers of its own and
writes the four macros in the same cycle, at the entry of the beat. A capture is started and read as the Interface chapter
gives.

The AXI slave ``adccal_axi`` runs on ``axi_clk``. The registers ``adccal_regs``, the banks and the capture macros are in
the core domain. Requests cross to the core and results return as single core-cycle paths without synchronizers. The core
acts on a request exactly once, in the core cycle that follows an ``axi_clk`` edge, and learns that phase from a toggle
flop in the AXI domain. The slave's outputs, ``irq`` included, come from ``axi_clk`` flops, and its inputs end at flops of
the slave.

Clocks, resets and modes
------------------------

``clk`` is the core clock at 1.125 GHz (888.8 ps). ``axi_clk`` is ``clk`` divided by two outside the block, and the two
are edge-aligned at the pins. The constraints define ``axi_clk`` as a generated clock of ``clk`` at its own pin, so every
crossing is timed as a path of one core cycle.

The divider and its route are the chip's, so the two pins cannot be exactly aligned. The block allows the rising edges of
``axi_clk`` to lie up to 40 ps before or after the coinciding edges of ``clk`` at the pins, at every corner and in both
modes. The constraints add these 40 ps to the uncertainty of every path between the two clocks, for setup and for hold,
so a crossing path keeps its margin at either extreme. The Liberty view of a block does not show these internal paths,
so the Integration chapter states the limit as a requirement on the chip.

The top's tree must reach each tile's clock pin earlier than the top's own registers by the tile's internal insertion
delay, which the tile's Liberty view gives. The top's own registers are therefore clocked late, 366.9 ps after the pin
on average at SS in the routed top, while the tiles' clock pins are reached at 195 to 198 ps (run 021). A mismatch shows
only in flat timing across both levels. On the routed levels the tiles' registers are clocked 3.1 to 5.7 ps ahead of the
top's at SS and 1.1 to 4.2 ps ahead at FF (run 021, ``runs/flat_timing_ss.txt`` and ``runs/flat_timing_ff.txt``). The
tile's abstract and its Liberty views at SS, TT and FF are written from the tile's latest layout, each corner in a session
of its own, from constraints without the ports' driving cells.

The AXI tree is balanced against the core tree at the east region's registers. Built from its own pin it ends after 95
to 99 ps (run 004), so after the trees are built buffers are added at the AXI root until the mean arrival at the AXI
registers is within half a buffer of that at the register block. About 11 buffers were needed at placement (runs 004 and
013), and the routed top has 12 (run 021). The balance is judged on placement estimates. On the routed top the AXI
registers are clocked 22.4 ps after the register block at SS and 13.7 ps after it at FF (run 021,
``runs/clock_tree.txt``), which the crossing paths' timing includes.

The tree builder is bounded to 25 ps of skew in the tile and 30 ps at the top. The routed trees measure as follows
(run 021). Insertion is the delay from the clock pin to the rising-edge registers, without clock gates, memories and
tiles, and skew is its spread.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Tree
     - Registers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``clk`` of the tile
     - 4,286
     - 168.2 to 179.3
     - 11.1
     - 96.8 to 108.8
     - 12.0
   * - ``clk`` of the top
     - 8,659
     - 357.2 to 382.1
     - 24.9
     - 207.5 to 226.3
     - 18.7
   * - ``axi_clk`` of the top
     - 78
     - 386.1 to 387.7
     - 1.6
     - 225.8 to 228.0
     - 2.2

At SS the memories' clock pins are reached from 2.1 ps before to 8.3 ps after the mean arrival at the top's ``clk``
registers (run 021).

Each reset pin is asynchronous to its clock. It passes a two-stage ``adccal_sync`` in its own domain and is then used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The AXI slave sees the synchronized core reset
two core cycles before the core logic does, so that it can hold its ready outputs low before the core logic enters reset.
The tiles and the pass-through stages have no reset. The minimum reset length in the Interface chapter covers the
synchronizer, the feeder, the spine stages and the tile's pin and control registers, so no valid, restart or close from
before a reset is still in flight when the core logic leaves it. The clocks must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` at 888.8 ps and ``axi_clk`` at 1,777.6 ps. Scan capture also runs in this mode.
   * - ``shift``
     - 1, also the clock gates' test enable
     - Both clock pins carry the scan clock at 100 MHz (10 ns).

Every flip-flop is on a scan chain. A tile has six chains, and the top has eight of its own. The 48 tile chains reach the
top's pins separately, with only buffers of the top between a tile's scan port and the pin. Bits 0 to 7 of ``scan_in`` and
``scan_out`` are the top's chains, and bit 8+6t+c is chain c of tile t. The chains of one level are balanced, so their
lengths differ by at most one flop. At L = 3 the tile's 4,286 flip-flops give chains of 714 or 715 flops, and the top's
8,737 give chains of 1,092 or 1,093.

A tile's chains are cut into west-to-east stripes. The top's chains are cut into horizontal bands, each walked from the
east end outwards and back, so that every chain starts and ends beside its pins below the east region (run 002). A chain
that started in the west strip, far from its pin, pulled the ingress registers away from their own pins. The 78
``axi_clk`` flops open chain 7 of the top, which passes to its ``clk`` flops through a lockup latch. No chain ends on
the first stage of a synchronizer. Every clock gate is an ``adccal_clock_gate`` whose test enable is ``scan_en``, so
shift reaches every gated flop.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Budget
   * - Core period
     - 888.8 ps at SS, 0.63 V, 100 C. Hold is also met at FF.
   * - Clock uncertainty
     - 27 ps for setup and 8 ps for hold, on both clocks and in both modes.
   * - Clock pin skew
     - Up to 40 ps either way between ``clk`` and ``axi_clk``, added to the uncertainty of every crossing path (67 ps
       for setup and 48 ps for hold).
   * - On-chip variation
     - 5% early and late on cells and nets, and 10% on the macros.
   * - Accumulator loop
     - One cycle. The term is registered one stage earlier.
   * - Spine
     - At most about 150 um of wire for each register stage.
   * - Tile boundary
     - 620 ps for the top's register and wire, which leaves 241.8 ps for the tile's pin to its pin register. The least
       delays outside the tile are in the table below.
   * - AXI to core and back
     - One core cycle, 888.8 ps, with no synchronizer.
   * - Pass-through
     - One cycle from the north pin to stage 1, from stage 1 to stage 2 and from stage 2 to the south pin.
   * - Macro outputs
     - 80 ps of setup slack beyond sign-off's.
   * - Macro inputs
     - Hold repair aims 20 ps past the hold check at the 774 inputs, 10 ps more than elsewhere (section Hold repair).
   * - Reset pins
     - Wire to the first synchronizer stage within one core cycle.

Port delays are written against the mean clock arrival at the port registers. The port budgets give the delay outside the
block. The inside share is what is left of the period after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Mode
   * - ``obs_valid``, ``obs_sample``, ``obs_decision`` in
     - ``clk``
     - 355
     - 506.8
     - ``func``
   * - ``pass_in`` in
     - ``clk``
     - 445
     - 416.8
     - ``func``
   * - ``pass_out`` out
     - ``clk``
     - 445
     - 416.8
     - ``func``
   * - ``trim_*`` out
     - ``clk``
     - 445
     - 416.8
     - ``func``
   * - ``s_axi_*`` in and out
     - ``axi_clk``
     - 890
     - 860.6
     - ``func``
   * - ``irq`` out
     - ``axi_clk``
     - 890
     - 860.6
     - ``func``

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in every mode. The budgets of the scan ports, which
differ by mode, are given in the Integration chapter (Scan).

The specification gives the block's ports no least delay outside, so every input and output of the top keeps 0 ps. The
tile's ports face the top alone, and their least delays are what the routed top delivers. For each port group the flat
timing of the routed top at FF gives the earliest arrival at the tile pin over the eight copies, against the copy's
mean clock arrival. For the outputs it gives the least output delay that the top's shortest paths from the pin still
cover. Each budget is that figure less 10 ps, rounded down (run 025, ``make tile-budgets``). The same budgets stand in
both modes, because the top gives the same figures in ``shift``. SS gives 30 to 60 ps more than FF and does not bind.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tile ports
     - Earliest at FF (ps)
     - Least delay (ps)
     - Earliest at
   * - ``beat_valid``, ``beat_restart``, ``beat_close`` in
     - 33.4
     - 23
     - ``u_tile5/beat_valid``
   * - ``beat_sample`` in
     - 30.1
     - 20
     - ``u_tile1/beat_sample[2]``
   * - ``beat_decision`` in
     - 35.9
     - 25
     - ``u_tile2/beat_decision[6]``
   * - ``drain_en``, ``drain_sel`` in
     - 31.5
     - 21
     - ``u_tile0/drain_sel[0]``
   * - ``scan_in`` in
     - 26.1
     - 16
     - ``u_tile4/scan_in[4]``
   * - ``drain_sum`` out
     - 1.0
     - -9
     - ``u_tile4/drain_sum[2]``
   * - ``scan_out`` out
     - 26.9
     - 16
     - ``u_tile6/scan_out[5]``

The figures come from release 1.0's layout, whose tiles padded their own pins. The top of this release still keeps
positive hold on every path across the tile boundary in flat timing at FF (section Routed timing).

The one-cycle accumulator loop is the design's hardest timing. It spans 64(3+L) accumulators and 14,016 accumulator bits
at L = 3, under the SLVT limit below. A script lists, from the signed-off top, the worst feedback path of every
accumulator with its slack at SS and the Vt mix of its cells. The loop report passes when it lists every accumulator and
no slack is negative. On the routed levels it lists all 384 accumulators, with a worst feedback slack of +43.1 ps, and
31.5% of the cells on these paths are SLVT (run 021).

Placed timing
~~~~~~~~~~~~~

Both levels have been taken through placement, clock tree and global route. They are timed at SS with the budgets above,
5% on-chip variation and 27 ps of setup uncertainty, with the scan flops and clock gates in place. The top is timed with
the tile's views from its global route and with the macros' typical-only views, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``adccal_tile`` (run 001)
     - ``adccal`` (run 013)
   * - Worst setup slack, placement
     - +20.9 ps
     - +99.6 ps
   * - Worst setup slack, global route
     - +11.7 ps
     - +42.3 ps
   * - Total negative slack, global route
     - 0
     - 0
   * - Gcell edges over the router's reserve
     - 0
     - 5, one track each, on M2 and M4 in the spine
   * - Gcell edges short of tracks
     - 0
     - 0
   * - Worst hold slack at SS, before repair
     - -53.7 ps
     - -83.9 ps

With the macros' clock to output taken 80 ps later than sign-off takes it, the paths from the macro outputs keep +464 ps
at global route (run 013). They therefore keep more than the 80 ps of extra slack that the budget asks for. Hold repair,
the FF corner, detailed route and DRC follow in the routed runs below.

Routed timing
~~~~~~~~~~~~~

Both levels have been routed to GDS. Sign-off times them at SS and FF with extracted parasitics, and the
table gives setup at SS and hold at FF, the worst corner of each. The top is timed with the routed tile's views and the
macros' typical-only views, and flat timing joins the routed netlists and parasitics of both levels, so every figure
that involves the macros is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``adccal_tile``
     - ``adccal``, base
     - ``adccal``, ECO revision
   * - Worst setup slack at SS, sign-off
     - +26.4 ps
     - +52.2 ps
     - +31.1 ps
   * - Worst hold slack at FF, sign-off
     - +3.9 ps
     - +6.5 ps
     - +6.5 ps
   * - Total negative slack
     - 0
     - 0
     - 0
   * - Worst setup slack at SS and hold slack at FF, flat across both levels
     -
     - +22.5 ps and +4.4 ps
     - +22.5 ps and +4.4 ps
   * - Cells added by hold repair
     - 139
     - 2,287
     - none added by the ECO
   * - Gcell edges over the router's reserve after hold repair
     - 0
     - 3, one track each, two on M2 and one on M4
     - the base's
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The figures are those of release 1.3 (runs 030 and 031, equal in run 032). Release 1.2 gave +25.4 and +65.3 ps of setup
and +3.5 and +1.6 ps of hold with 114 and 2,307 hold cells (run 027). The spare cells moved the placement that builds
around them, and the top's worst setup path is now a bank write path. The ECO's read of ``CTRL[2]`` adds a gate in
front of ``axi_response_data[2]``, which becomes the ECO revision's worst setup path.

Release 1.0 gave +28.3 and +68.9 ps of setup and +8.1 and +2.9 ps of hold (runs 020, 021) with 981 and 8,646 hold
cells. The top's hold repair keeps 15 ps of setup at SS, because its hold cells on the crossings from ``axi_clk`` into
``clk`` had otherwise left flat timing 1.9 ps short (run 026).

The flow's own timing of the routed top takes the macros' clock to output 80 ps later than sign-off does and still gives
+54.6 ps of setup at SS (run 019), so the paths from the macro outputs keep the extra slack that the budget asks for. The
worst setup path of the top runs from the AXI phase flop into the register block, because every crossing carries the
40 ps of clock pin skew. In release 1.1 the paths from the macro outputs keep +466.5 ps at global route with that margin (run 027).

Power
-----

The block's power is judged on two workloads of the testbench, each simulated on the final netlist with its extracted
parasitics at TT and windowed from its first beat to its last, so that set-up, sum checks and idle tails are left out.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Workload
     - Run
     - Rate in its window
     - What it sets
   * - Peak
     - ``workload``
     - 6,145 beats in 6,145 cycles, 1000 per 1000
     - sign-off ``power``, and through it the static drop
   * - Typical
     - ``gaps``
     - 3,073 beats in 8,557 cycles (the tile 3,075 in 8,556), 359 per 1000, the ADC's average
     - the lane's share of the retimer's budget

The windows stand in ``signoff/windows/``, one file for each configuration and workload, which sign-off includes as
its ``[power]`` window. ``scripts/power_windows.py`` writes them from a simulation of the bench with a second top
(``scripts/beat_window.sv``) that times the first and last beat at the block's pins and at tile 0's, and
``make power-windows`` fails when a committed window differs from a fresh one. A window starts half a cycle before its
first beat's edge and ends half a cycle after its last, so it holds exactly the cycles of its beats. The peak window is
the configuration's default; ``-D workload=gaps`` gives the typical one.

The figure that the targets judge is the logic power: the top's own cells and the eight tiles, each tile at its own
run of the same workload, without the seven macro instances. Sign-off counts each macro as the kit's stand-in model,
which charges every clock edge whatever the chip enable does, plus the allowance of the limits (section Power and IR
drop). Neither is a real memory's power, so a change to the macros' clocking would earn nothing here.
``scripts/power_census.py`` splits a sign-off run's per-instance power by unit and by group. Registers and clock gates
go to their unit by name, other cells by the registers that their output reaches first, and a clock buffer whose sinks
lie in several units to the clock tree. Each register's power is split into its clock pin's and its data's by a second
power analysis with its data pins held still. ``scripts/logic_power.py`` adds the parts, and
``scripts/power_targets.py`` judges them against release 1.4's, which ``runs/power/`` keeps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Target, in each grade
     - Required
     - Release 1.4, 1.125 / 1.2 GHz (run 036)
   * - Logic power, peak window
     - at least 6% below release 1.4's
     - 119.09 / 128.38 mW
   * - Logic power, typical window
     - at least 10% below release 1.4's
     - 57.60 / 61.88 mW
   * - Top's static drop on either rail, peak window
     - at most 1.9% (limit 2%)
     - VSS 1.874 / 2.004%, VDD 1.182 / 1.272%
   * - Leakage of the logic, per level
     - no higher than release 1.4's
     - tile 25.5 / 28.7 uW, top's own cells 52.6 / 45.2 uW

Every other target still holds in both grades: setup at SS and hold at FF with 5% OCV and 27 and 8 ps of uncertainty,
the port budgets, SLVT at most 35% per level, six balanced chains per tile and eight in the top, 1000 beats per 1000
cycles, bit-exact sums and codes, the outline, the pins and the channels.

Census. On the peak window a tile draws 11.82 mW at 1.125 GHz, of which the accumulators take 6.70 mW and the term
registers 3.79 mW, each with its share of the logic that feeds it; the top's own cells draw 24.52 mW, led by the spine
and drain (10.2 mW) and the feeder (7.6 mW). At 1.2 GHz, register clock pins and the clock tree take 47% of the logic
power and combinational logic 39%. The accumulator gates run in every cycle at full rate and in 36% of cycles on the
typical window; the term registers and the tile's input stage run in every cycle whatever the valid. At the worst VSS
node, on ``u_bank1`` 27 um south of the nearest VSS bump row, the seven memories give 81% of the drop and the tiles 12%
(run 036), so a cut in the tiles hardly moves it. On the 1.2 GHz peak window that node reaches 2.004%, so release 1.4
misses its 2% drop limit at full-rate traffic. The nodes next worst are on ``u_tile6`` and ``u_tile0`` at 1.93%, most
of it their own current.

Changes. The census chose these, each for the cause that it names:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Cause
     - Expected to buy
   * - Upper accumulator bits on a clock gate of their own (section Statistics tile)
     - 1,056 upper bits per tile clocked on every valid beat, while they change only on a carry out of the lower bits
       that differs from the term's sign
     - most of the accumulators' clock-pin power at peak, about 1.5 mW a tile
   * - Term registers loaded on valid beats only
     - 600 term bits per tile clocked in every cycle
     - their clock-pin power in the 64% of cycles without a beat, about 0.5 mW a tile on the typical window
   * - Bank row centred on a VSS bump row (section East region and outline)
     - the worst VSS node on ``u_bank1`` 27 um from its feed
     - about 0.6 points of VSS drop at the banks, by the placed estimate
   * - Leakage recovery on global routes (``flow/lib/leakage.tcl``)
     - the new clock gates and the tile's faster cells, which would raise the tile's leakage by 14%
     - the tile's leakage back below release 1.4's, for some setup slack

Results (run 037). In both grades every target is met, and the block signs off with the same outline, pins and
interface:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, release 1.4 against the revision
     - 1.125 GHz
     - 1.2 GHz
   * - Logic power, peak window
     - 119.09 to 104.02 mW (−12.7%)
     - 128.38 to 110.57 mW (−13.9%)
   * - Logic power, typical window
     - 57.60 to 49.68 mW (−13.7%)
     - 61.88 to 52.50 mW (−15.2%)
   * - One tile, peak and typical window
     - 11.82 and 5.39 to 9.92 and 4.39 mW
     - 12.72 and 5.75 to 10.59 and 4.68 mW
   * - Top's static drop, peak window, VDD and VSS
     - 1.18 and 1.87% to 1.00 and 1.62%
     - 1.27 and 2.00% to 1.070 and 1.719%
   * - Leakage, tile and top's own cells
     - 25.5 and 52.6 to 20.2 and 14.5 uW
     - 28.7 and 45.2 to 18.9 and 14.6 uW

The upper accumulator gates run in 0.8% (lag sums) to 1.9% (S0 to S2) of the cycles of the peak window. Leakage
recovery costs setup slack: the tiles sign off at +16.1 ps (1.125 GHz) and +13.7 ps (1.2 GHz), against +26.4 and
+25.1 ps in release 1.4.

Left as they are: the tile's input stage (0.43 mW a tile at peak, whose gate enable would come from the port within the
tile's input budget), the top's clock tree (its insertion sets the tiles' boundary timing, section Clocks, resets and
modes), the feeder and spine stages (already gated, running in 62% of the cycles of the workload run) and the
pass-through stages, which must follow ``pass_in`` in every functional cycle (Interface chapter).

Power and IR drop
-----------------

The static drop on each rail may be at most 3% of the supply, because the rail is shared with the ADC's digital logic. The
drops of the two levels add along the path from a bump to a tile's cell, so the limit is shared. A tile may drop at most
1% from its M6 pins to its cells, and the top at most 2% from its M9 feed points to its own cells and the tiles' pins. The
tile takes the smaller share because its grid is short and fed from above over its whole area, while the top carries the
whole block's current sideways to feed points 50 um apart.

Tiles strap their rows on M5 and M6 and have their supply pins on M6. The top's grid is a mesh of 2 um straps on M8 and
M9, alternating between the rails at a 3.125 um step, so that each rail has a strap every 6.25 um over the whole outline
(run 019). The kit's rules allow M8 and M9 straps no wider than 2 um, so the mesh takes its metal from the pitch. The
pitch is an eighth of the bump step, which keeps every bump of the grid on a strap of its own rail. The tiles' M6 supply
pins run east-west, as M8 does, so M7 straps of 0.288 um at a 10.8 um pitch cross them and the top's own M6 straps and
carry both up to the mesh. M5 and M6 strap the top's own rows and cross the macros. A macro's supply pins are M4 stripes
across its full width at a 0.768 um pitch, so M5 straps over the macro reach every stripe.

The block's supply pins are its M9 straps alone, clipped at the die edge (run 010). The top is fed at points on M9 on a
50 um bump grid, as the Integration chapter states, and not over the whole length of its straps.

For the drop analysis each 256x128 macro draws 4 mW and each 256x64 macro 2.5 mW, 23.5 mW in all, on top of its view's
own power. Of that, 16 mW falls in the capture band of 89 by 88 um, which is the densest part of the block. The power of
the logic comes from the workload run on the final netlist, on its peak window (section Power). Each tile is loaded with
the power of its own sign-off run on the same window, because the tiles hold most of the block's cells and their current
flows through the top's mesh. The top's sign-off cannot pass without that run.

On the peak window the 1.125 GHz block draws 149.6 mW (run 037), of which the eight tiles take 79.4 mW (9.92 mW each)
and the memories 45.6 mW. The worst static drop is 1.00% on VDD at ``u_tile6`` and 1.62% on VSS at ``u_tile0``. The
result banks stand across the VSS bump row at y = 50 um; in release 1.4 they stood on the south edge, 27 um from it, and
``u_bank1`` held the worst VSS node (1.87% on the peak window, 2.00% at 1.2 GHz, run 036). The tile drops 0.17% on VDD
and 0.15% on VSS from its M6 pins, so the two levels add up to at most 1.77%, within the 3% limit. Figures of release
1.3 and earlier were taken over the whole workload run: 128.2 mW, and 0.88% and 1.80% (run 027).

Vt mix
------

LVT and RVT cells may be used freely. SLVT cells may be at most 35% of the cells in each tile and, separately, of the
top's own cells, to stay within the retimer's leakage budget. The share is counted on placed cell instances of the level,
with taps and fillers left out. The accumulator loops need SLVT most, and the loop report shows the mix of each.

At global placement 18.6% of the tile's 18,874 cells are SLVT (run 001). The placed top uses 431 SLVT cells, 1.4% of its
own (run 013). After routing the tile has 1,849 SLVT cells of 20,410 (9.1%, run 016) and the top 2,344 of 45,145 (5.2%,
run 019), counted by ``make vt-final`` with clock and hold buffers included. Timing repair after placement swapped most
of the tile's SLVT adders back to LVT and RVT, while hold and timing repair added SLVT buffers at the top.

Cell counts
-----------

L was set to 3 from the first synthesis counts of the tile (run 000). The counts come from the flow's synthesis at the SS
corner with LVT, RVT and SLVT cells and with every register kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Planned cells
     - Cells
     - Flip-flops
   * - Tile, L = 1
     -
     - 10,705
     - 2,734
   * - Tile, L = 2
     - 24,000
     - 14,451
     - 3,510
   * - Tile, L = 3
     -
     - 17,974
     - 4,286
   * - Top's own logic, L = 3
     - 17,000
     - 20,531 (run 021)
     - 8,737
   * - Eight tiles and the top, L = 3
     - 209,000
     - 164,323
     - 43,025

The top's count is that of the frozen netlist, without the tiles and memories. It was synthesized again in run 019,
because synthesis reads the constraints and these gained the clock pin skew, and its first count at L = 3 was 20,160
(run 006).

L may be at most 3, and at L = 3 the block comes nearest the planned size, 21% under it. The tile is small because its
arithmetic maps onto few cells. Each accumulator bit is one full-adder cell, with the restart select folded into the
carry chain. The S1 and S2 terms are selects among x, -x, 2x, -2x and 0 rather than multipliers, because a general
multiplier in their place missed the period by 80 ps in synthesis. Only the lag products are 8x8 multipliers. The
flip-flop counts are those of the table in section Statistics tile. The top is 21% over its estimate. ASAP7's flops have
only an inverted output, so most of the top's registers carry an inverter, and 5,968 of the top's 6,529 inverters stand
at a flop's output (run 019). Nothing was added to reach a size and no function was cut.

Floorplan
---------

The tiles stand in two rows of four with a horizontal spine of top logic between them. The south row is placed R0 and the
north row MX, so every tile's pins face the spine. Column j, counted from the west, holds tile 2j in the south row and
tile 2j+1 in the north row, so it serves slices 16j to 16j+15, the same slices as capture macro j. The west strip holds
the observation pins and the feeder. The east region holds the seven macros, the drain, LMS, capture and AXI logic, and
the east pins. A 6 um channel separates the memories from the tile array.

::

          north edge: pass_in on M7 over the array
     +-------+-----------------------------------+---+---------------------+------+
     |       | tile 1 | tile 3 | tile 5 | tile 7 |   |    capture pairs    | free |
     | west  |-----------------------------------|   |                     |      |
     | strip |               spine               |   +---------------------+------+
     |       |-----------------------------------|   |            logic           |
     |       | tile 0 | tile 2 | tile 4 | tile 6 |   |  banks   |      logic      |
     +-------+-----------------------------------+---+----------+-----------------+
          south edge: pass_out on M7, clk and rst_n in the middle channel, scan

The sizes below follow from the synthesized tile at L = 3 and are computed by the floorplan script of each level in the
same steps. Every edge is snapped to the site grid of 0.054 by 0.27 um.

Tile
~~~~

At L = 3 the tile's synthesized cells take 2,729 um\ :sup:`2`. Every flip-flop is replaced by its scan twin right after
the floorplan, which adds about 0.073 um\ :sup:`2` to each of the 4,286, so the core is sized for 3,041.7 um\ :sup:`2`
(run 001). About half of that is flip-flops. The cells are fewer than planned but larger, 0.169 um\ :sup:`2` on average
against the planning figure of 0.1125 um\ :sup:`2`. At L = 3 the area is 13% above the 2,700 um\ :sup:`2` planned for
L = 2, so the tile is larger than the planned 68.20 by 68.58 um.

At 60% utilization the core needs 3,041.7 / 0.6 = 5,069.5 um\ :sup:`2`, a square of 71.20 um. Its width is rounded up to
whole sites (1,319 sites, 71.226 um) and its height to pairs of rows (264 rows, 71.280 um), so that the MX copies in the
north row keep their rails in step with the south row. With a core margin of 0.54 um on each side the tile is 72.306 um
wide and 72.360 um tall (run 001). It starts at 3,041.7 / (71.226 x 71.280) = 59.9%.

From release 1.5 the die stays at that size and the core is sized within it. The tile's gated accumulators need fewer
cells, 2,935.2 um\ :sup:`2` as scan twins at 1.125 GHz and 3,001.6 um\ :sup:`2` at 1.2 GHz (run 037), which would
start at 57.8% and 59.1% of release 1.4's core. The core therefore keeps the full width of 71.226 um, so that the M5
straps and the pins between them stand where they did, and takes the height that 60% gives in pairs of rows: 68.580 um
(60.1%) at 1.125 GHz and 70.200 um (60.0%) at 1.2 GHz. The rows above it, up to the die's north margin, stay empty.

The tile's 172 signal pins at L = 3 are on M5 along its whole spine-facing edge, on tracks clear of the M5 straps, about
one pin in every eight M5 tracks. The slices run west to east in sample order, the shared controls and the clock sit in
the middle, and the drain port is at the east end, towards the drain. Each scan chain starts and ends within its own sixth
of the edge.

Tile array
~~~~~~~~~~

Tiles in a row are separated by plain channels that hold no cells and may be at most 12 um wide. The router reaches the
tiles' M5 pins only when they stand on the top's M5 tracks (run 017), so every tile stands on a grid of 0.432 um, the
common step of the sites (0.054 um) and of the M5 tracks (0.048 um). The channels are planned at 6 um, and the column
pitch is the tile's width plus 6 um, rounded up to that grid, 78.624 um. The array is then 3 x 78.624 + 72.306 = 308.18
um wide and 2 x 72.360 = 144.72 um tall. The columns start at x = 20.304, 98.928, 177.552 and 256.176 um, the channels are
6.318 um wide, and the middle channel runs from x = 171.234 to 177.552 um.

A 6 um channel lies in the middle of the allowed range. The same array width would hold any tile from 68.05 um (channels
of 12 um) to 75.55 um (channels of 2 um) wide.

Spine
~~~~~

Tiles block M1 to M6, and M7 is vertical, so no top net can cross a tile from west to east. Every east-west net of the top
therefore runs in the spine or the end regions, and the spine is sized by its horizontal wiring, not by its cells. The
flip-flops of its stages, about 2,550 or 930 um\ :sup:`2` as scan flops at L = 3, fill under 10% of it.

The horizontal layers are M2 (36 nm pitch), M4 (48 nm) and M6 (64 nm), which give 27.78 + 20.83 + 15.63 = 64.24 tracks per
um of height. The busiest cuts are at the two ends of the spine. At the east end every tile's capture and drain nets leave
for the east region:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Nets crossing the east end
     - Count
   * - Capture samples from the stage-2 registers of all tiles
     - 512
   * - Drain returns of all tiles, ahead of their OR
     - 320
   * - Drain select and enable, one copy for each tile
     - 56
   * - Window close with its copies of W, shifts, enables, first beat and fresh flag
     - 60
   * - Beat and window counters and the bad-decision flag
     - 65
   * - Settings to the feeder
     - 27
   * - Capture strobe
     - 1
   * - Clock, reset, scan and other control (allowance)
     - 20
   * - Total
     - 1,061

At the west end the tiles' own copies of the beat, 8 x (24 + 8(8+L)) nets, take the place of the capture and drain nets.
That gives 1,005 nets at L = 2 and 1,069 at L = 3, so the west end binds at L = 3.

The long nets are planned at 48% of all horizontal tracks. The rest is left to the cells' M2 rails and pin access, the
grid's M6 straps, vias and detours. Then 1,069 nets need 1,069 / (0.48 x 64.24) = 34.67 um, and rounded up to pairs of
rows the spine is 35.10 um (130 rows). It has 975 M2, 731 M4 and 548 M6 tracks, 2,254 in all, of which the nets take 47.4%
at the west end and 47.1% at the east end.

At a share of one half the spine was 33.48 um, and its global route left seven gcell edges along it one track over the
router's reserve (run 008). The share of 48% left one (run 009). In the placed top of run 013 five edges in the spine are
one track over the reserve, on M2 and M4, and none is short of tracks. After hold repair seven edges in the spine are one
track over the reserve, and detailed routing ends without a violation (run 019).

The outline's height is 144.72 + 35.10 = 179.82 um. The spine runs from y = 72.36 to y = 107.46 um.

West strip
~~~~~~~~~~

The west strip is 20.30 um wide, 20 um rounded up to the tiles' grid, and every register behind an observation pin must
stand within 20 um of the west edge. These 640 registers are placed first, each in the row of its pin or the nearest
free row, and fixed there, and global placement builds the feeder around them. The 641 pins along the 179.82 um edge
need about one row each, so the registers stand in one or two columns within about 4.2 um of the edge (run 013).
Registers that were moved into the strip after global placement were carried out again by the legalizer (run 009) or
pushed the feeder's other logic into the mouth of the spine (run 012).

The feeder's pin and hold registers (about 1,300 flip-flops, 470 um\ :sup:`2` as scan flops) use a small part of the
strip's 3,651 um\ :sup:`2`, so its width is set by the distance and not by area.

East region and outline
~~~~~~~~~~~~~~~~~~~~~~~

The outline is to be about 2.5:1, with the long side east-west. At a height of 179.82 um that is 449.6 um, of which the
west strip and the array take 328.48 um. The east region is set at 120 um, which holds a 6 um channel beside the array,
the two capture pairs (89 um) and about 25 um of logic east of them. Rounded up to whole sites, the outline is 448.52 by
179.82 um (80,654 um\ :sup:`2`, 2.49:1), the outline of the routed top (run 017) and of the RTL freeze. The east region
runs from x = 328.48 um to the east edge, 120.04 um.

The memories' M4 pins run east-west, and the router reaches them only when they stand on the top's M4 tracks (run 017).
Each memory is therefore placed at a y coordinate on a grid of 2.16 um, the common step of the rows (0.27 um) and of the
M4 tracks (0.048 um), and at an x coordinate on the site grid. Before the tiles and memories were put on their grids,
the channels were 6.05 um and the outline 447.39 um wide (run 009).

A 256x128 macro has all its signal pins on M4 along one long edge (west in R0) at a 0.288 um pitch, and obstructions on M1
to M4 only. A capture pair is two such macros whose pin edges face a shared channel, the west one MY and the east one R0.
With 2 um halos a pair is 2 + 16.72 + 2 + 3.06 + 2 + 16.72 + 2 = 44.5 um wide and 84 + 4 = 88 um tall. Snapping each
macro to the site grid leaves the shared channels 3.04 um wide. Two pairs one above the other would need at least 172 um,
nearly the whole height, and leave no room for the banks, so the pairs stand side by side in the north half. The capture
band is 89 by 88 um with halos, from x = 334.47 um to x = 423.45 um and from y = 90.88 um to y = 178.88 um, 0.94 um
short of the north edge. The 25.07 um of the region east of the band are free for logic and nets.

The three banks (256x64, 16.72 by 42 um) stand in a row at y = 2.16 um, under the first three capture columns. Bank 0 (MY)
and bank 1 (R0) share a channel in line with the first capture channel, and bank 2 (MY) turns its pins east to the logic.
The row is 65.22 um wide and 46.16 um tall with halos. The drain, LMS, capture and AXI logic stands east of the banks
(48.83 by 90.88 um), above them (65.22 by 44.72 um), in the free part of the capture band (25.07 by 88.94 um) and in the
channel beside the array (5.99 by 179.82 um), about 10,700 um\ :sup:`2` in all.

The spine's east end meets the channel, and the capture band beyond it overlaps the spine's top 16.58 um (y = 90.88 to
107.46 um). Nets of the spine below y = 90.88 um continue into the logic above the banks. Those above it turn north or
south in the channel, or run on M5 to M7 over the capture macros, which block only M1 to M4. Without the channel, 19 of
the 26 gcell edges over the router's reserve lay at the corner where the upper spine meets the first capture macro (run
007). With it none lies there (run 008).

At placement the top's own cells take 5,313 um\ :sup:`2`, 22.3% of the 23,821 um\ :sup:`2` of its rows (run 013), and
6,523 um\ :sup:`2` after routing with the hold and repair buffers (run 021). The top's regions are set by distance, wiring
and macros, not by cell area.

Macros
~~~~~~

Macros are placed R0 or MY only. Both keep every pin at the same height, so the two macros of a pair present their buses
in the same order across the shared channel. Coordinates are the lower-left corners of the macros in um, as placed in
the routed top (run 017). Tile 2j stands R0 at (20.304 + 78.624j, 0) and tile 2j+1 MX at (20.304 + 78.624j, 107.46).

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - Instance
     - Macro
     - Orientation
     - x
     - y
   * - ``u_capture0``
     - ``fakeram_256x128``
     - MY
     - 336.474
     - 92.880
   * - ``u_capture1``
     - ``fakeram_256x128``
     - R0
     - 360.234
     - 92.880
   * - ``u_capture2``
     - ``fakeram_256x128``
     - MY
     - 380.970
     - 92.880
   * - ``u_capture3``
     - ``fakeram_256x128``
     - R0
     - 404.730
     - 92.880
   * - ``u_bank0``
     - ``fakeram_256x64``
     - MY
     - 336.474
     - 2.160
   * - ``u_bank1``
     - ``fakeram_256x64``
     - R0
     - 360.234
     - 2.160
   * - ``u_bank2``
     - ``fakeram_256x64``
     - MY
     - 380.970
     - 2.160

Hold repair
~~~~~~~~~~~

Hold is repaired once the routes are global, at SS and FF together, with the kit's hold buffer ``HB4xp67_ASAP7_75t_R``
alone. It gives 52.9 ps at FF for 0.102 um\ :sup:`2`, 2.2 times a ``BUFx2``'s delay for each um\ :sup:`2`, and a third
of its leakage (run 025). Every input gets its port buffer first, so repair counts its delay. Repair then pads each end
to a margin past its hold check, and pads no end that already meets it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Ends
     - Margin
     - Basis
   * - Register inputs, outputs and tile pins
     - 10 ps
     - Ends repaired near the margin lost at most 5 ps to sign-off in release 1.0 (run 025).
   * - Memory inputs
     - 20 ps
     - They lost up to 16 ps, because the global routes overprice the long wires into the macros.
   * - Paths from ``clk`` into ``axi_clk``
     - 20 ps
     - They lost up to 9 ps in a trial of this release (run 026).
   * - Chain hops in the tile
     - 5 ps
     - They lost at most 4.2 ps.
   * - Chain hops at the top
     - 15 ps
     - They lost up to 16.7 ps, on long hops.

The margins of the memory inputs and the crossings stand in the flow's own margins file as a larger hold uncertainty,
which sign-off does not read. At the top, repair may not take any path's setup below 15 ps at SS, which keeps the
crossings from ``axi_clk`` into ``clk`` clear of the routing's share (run 026). The top's chains are regrouped by clock leaf once its tree is built (section Scan in the
Integration chapter), so that few hops join leaves that part high in the tree.

The ports that pay most are the inputs. Their delay outside counts from the reference register's early clock, and the
capture register takes its late one, so the 5% derates open about 10% of the insertion delay between the two (about
23 ps at FF at the top and 10 ps in the tile). The uncertainty, the flop's hold time and the margin come on top. The
tile's pin registers get the least delays of its port budgets. The top's ports have none. Behind its port buffer each
observation input takes two hold buffers, because one leaves it about 9.5 ps past the check at FF, short of the 10 ps
margin, and each pass-through input takes one or two (run 027). Those ends lost at most 5 ps to sign-off in release 1.0,
so the margin there is larger than the measurement needs (see the README's open items).

Spare cells
~~~~~~~~~~~

Both levels hold spare cells, so that a late change can be made in metal alone. They stand in clusters of 27 cells, which
the floorplan script of each level places and fixes in the rows before placement (``flow/lib/spares.tcl``), so that
placement builds the logic around them. A cluster's cells are named ``spare_CLUSTER_CELL_INDEX`` and its tie nets
``spare_CLUSTER_tieINDEX``. Every input is tied low through the cluster's own tie cells, at most 14 inputs to a tie cell,
and every output is left open. The flops' clock pins are tied too, so no spare loads a clock tree or switches. Every spare
is RVT, the lower-leakage of the two flavours that timing repair may use, and none is SLVT.

The count follows the usual rule of 1 to 2% of a level's cells. The tile has 17,967 cells and the top 20,496 (sign-off
count of release 1.1, run 027). Nine clusters in the tile give 243 spares (1.35%) and ten at the top give 270 (1.32%).
A cluster takes 3.08 um\ :sup:`2`, so the spares add 27.7 um\ :sup:`2` to each tile and 30.8 um\ :sup:`2` to the top.
The tile's outline does not change, because the core is sized from the synthesized cells alone.

The mix of a cluster covers the fixes that a block like this one usually needs: a register added or moved, a gate of
either polarity in a decode or an enable, a buffer for a long wire or a large load, and hold padding. The first change
planned for the block, the capture-done interrupt of the ECO revision (section ECO revision), takes one scan flop and seven
gates (one ``AO22x1``, one ``NOR2x1``, two ``NOR3x1``, one ``OR2x2``, one ``NAND3x1`` and one ``AO21x1``), and every
cluster holds all of them. The signals that a change needs are at hand in both polarities, because every flop drives its
inverted output and most drive an inverter behind it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Per cluster
     - Serves
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a register or a pipeline stage, with scan
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - a missing polarity
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - a long wire or a large load
   * - ``HB4xp67_ASAP7_75t_R``
     - 2
     - hold padding, the cell that hold repair uses
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - two-input decode, inverting
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - two-input decode, inverting, and a synchronous reset
   * - ``NAND3x1_ASAP7_75t_R``
     - 1
     - three-input decode, inverting
   * - ``NOR3x1_ASAP7_75t_R``
     - 2
     - three-input decode with a synchronous reset
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - two-input decode
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - a second term in an output
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - a term added to a mux or a read path
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-way select, such as a register's load or hold
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - a two-way select, inverting
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - a product of sums, inverting
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a compare or a parity
   * - ``TIELOx1_ASAP7_75t_R``
     - 4
     - ties the cluster's 52 inputs low
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - a constant 1 for a change

The clusters follow the data flow. In the tile the accumulators of the eight slices fill the whole core, so the nine
clusters stand on a three by three grid over it, and any change to an accumulator finds one within 12 um. The tile's eight
copies share one fix, because they share one layout. At the top the bank row is centred on a row of VSS bumps
(section Power and IR drop), so the control logic stands around it: the LMS sequencer and the register unit south and
east of the banks, the drain and the capture read between the banks and the capture macros, the AXI slave east of the
banks and the feeder in the west strip. Three clusters stand south of the banks and three north of them, one stands east
of the banks beside the AXI pins, one at the east end of the spine beside the capture control, and two in the west strip
beside the feeder.
The centres below are those of the placed clusters, measured on the floorplan, and the CI layout check holds each cluster
to its cells and to within 2 um of its centre. The tile's are those of the 1.125 GHz grade; the 1.2 GHz tile's core is
1.62 um taller (section Tile), so its clusters stand up to 1.35 um further north.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - Level
     - Cluster
     - Centre (x, y) in um
     - Beside
   * - ``adccal_tile``
     - c0
     - 12.4, 12.0
     - slices' S0 to S2 sums, south-west
   * - ``adccal_tile``
     - c1
     - 36.1, 12.0
     - slices' S0 to S2 sums, south
   * - ``adccal_tile``
     - c2
     - 59.9, 12.0
     - slices' S0 to S2 sums, south-east
   * - ``adccal_tile``
     - c3
     - 12.4, 34.8
     - lag sums, west
   * - ``adccal_tile``
     - c4
     - 36.1, 34.8
     - lag sums and the slices' clock gates
   * - ``adccal_tile``
     - c5
     - 59.9, 34.8
     - lag sums, east
   * - ``adccal_tile``
     - c6
     - 12.4, 57.7
     - lag sums and the pin registers, north-west
   * - ``adccal_tile``
     - c7
     - 36.1, 57.7
     - lag sums, north
   * - ``adccal_tile``
     - c8
     - 59.9, 57.7
     - lag sums, north-east
   * - ``adccal``
     - c0
     - 353.5, 13.2
     - LMS sequencer and the result bank read, south of the banks
   * - ``adccal``
     - c1
     - 391.5, 13.2
     - LMS sequencer, south of the banks
   * - ``adccal``
     - c2
     - 429.4, 13.2
     - LMS sequencer and register unit, south-east
   * - ``adccal``
     - c3
     - 353.5, 79.9
     - drain, capture read
   * - ``adccal``
     - c4
     - 391.5, 79.9
     - LMS sequencer, capture read
   * - ``adccal``
     - c5
     - 429.5, 79.9
     - LMS sequencer
   * - ``adccal``
     - c6
     - 424.0, 49.1
     - AXI slave, register unit and reset synchronizers, east of the banks
   * - ``adccal``
     - c7
     - 313.5, 89.9
     - capture control, east end of the spine
   * - ``adccal``
     - c8
     - 10.1, 59.9
     - feeder, south half
   * - ``adccal``
     - c9
     - 10.1, 119.9
     - feeder, north half

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Level
     - Signals
     - Power
     - Pins
   * - ``adccal_tile``
     - M2 to M6, clock on M4 to M6
     - Straps on M5 and M6, supply pins on M6
     - M5, spine-facing edge
   * - ``adccal``
     - M2 to M7, clock on M4 to M7. Only M7 crosses a tile.
     - Mesh on M8 and M9, supply pins on M9 only. M7 straps down to the tiles' M6 pins and the top's M6 straps. Straps
       on M5 and M6 over the top's rows and the macros.
     - M4 and M6 on the west and east edges, M7 on the north edge, M5 and M7 on the south edge
   * - Macros
     - Obstruct M1 to M4
     - Supply stripes on M4
     - M4, one long edge

Pins
~~~~

The top has 1,403 signal pins. Their edges, layers and positions are listed in the Integration chapter. Pins on M7 keep
0.6 um from the M7 straps, because the router counts a global-routing cell that holds a strap as full (run 005). Each edge
has ample room:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Edge
     - Pins
     - Room
   * - West
     - 641
     - Alternately on M4 and M6 along the whole 179.82 um edge. The 321 M4 pins are 0.528 to 0.576 um apart, one in
       every 11 or 12 tracks, and the 320 M6 pins stand between the top's M6 straps.
   * - North
     - 257
     - On M7 over 263 um centred over the array, 1.024 um a pin on average, on the tracks clear of the M7 straps.
   * - South
     - 372
     - ``pass_out`` is on M7 below the ``pass_in`` pins. ``clk``, ``rst_n`` and ``scan_en`` are on M5 in the middle
       channel. Each of the tiles' 96 scan pins is on the free M7 track nearest below the tile's own pin, between the
       ``pass_out`` pins (run 003), and the top's sixteen chain pins are on M5 below the east region.
   * - East
     - 133
     - On M4 and M6 below the capture band, from y = 0.5 to 90.88 um, beside the AXI and LMS logic, about 1.5 pins
       per um.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Tile
     - 72.306 by 72.360 um, sized for 60%, starting at 59.9% (run 001)
   * - Tile array
     - 308.18 by 144.72 um, 6.318 um channels (run 017)
   * - Spine
     - 308.18 by 35.10 um
   * - West strip
     - 20.30 by 179.82 um
   * - East region
     - 120.04 by 179.82 um, a 5.99 um channel beside the array, capture band 89 by 88 um (run 017)
   * - Outline
     - 448.52 by 179.82 um, 80,654 um\ :sup:`2`, 2.49:1 (run 017)

ECO revision
------------

From release 1.5 on, the tops of both grades are built from the ECO revision's sources through the normal flow, so the
capture-done interrupt is logic rather than metal, and the base-RTL top and its metal-only ECO have left the build.
This section describes that ECO as release 1.3 made it; releases 1.3 and 1.4 rebuild it from their commits. The spare
cells in both levels and the ECO library (``flow/lib/eco.tcl``) stay for the next metal change.

In releases 1.3 and 1.4 the block came in two revisions of one base. The base revision is the RTL, layout and testbench of the repository. The
ECO revision adds an interrupt at the end of a capture, as the Interface chapter gives it, and is made from the base's
routed top by reconnecting spare cells and routing again. No cell is added, moved, removed or resized, the tile is the
same in both, and the ECO revision's layout differs from the base's in metal alone.

The change in the register unit is one register and three terms of logic. ``CTRL[2]`` (``CAPTURE_IRQ_EN``) is a new
core-domain register with the synchronous core reset of ``CTRL[1:0]``, ``irq_level`` gains the term of ``CAPTURE_DONE``
and ``CAPTURE_IRQ_EN``, and a read of ``CTRL`` returns the new bit. ``eco/capture_irq_rtl.patch`` holds the change, and the
testbench's and model's changes stand beside it. ``make`` applies them to a copy of the base (``build/eco/``). The
interrupt leaves the block through the ``axi_clk`` flop that already registers ``irq_level``, so no crossing changes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Spare cells
     - Connection
   * - ``capture_irq_enable``
     - ``SDFHx1``
     - ``D`` from the next-state gates below, ``CLK`` on the nearest ungated leaf of ``clk``, ``SE`` on the scan-enable
       branch of its chain neighbour, ``SI`` and ``QN`` in the shortest chain
   * - Next state
     - ``AO22x1``, ``NOR2x1``
     - NOR of the core reset and AO22 (CTRL write decode and ``command_data[2]`` inverted, write decode inverted and the
       register's own ``QN``)
   * - ``irq_level``
     - ``NOR3x1``, ``OR2x2``
     - OR of the base's term and NOR3 (``capture_done_flag`` inverted, ``QN`` of the new register, core reset)
   * - Read of ``CTRL[2]``
     - ``NAND3x1``, ``NOR3x1``, ``AO21x1``
     - AO21 (NOR3 (NAND3 of the ``CTRL`` address decodes, ``command_write``, ``QN`` of the new register) and
       ``command_valid``, or the base's next state of ``axi_response_data[2]``)

All eight cells come from one cluster, the one nearest the register unit's ``CTRL`` flops. Any later repair of timing
is made from spares as well. The base's next state of ``axi_response_data[2]`` is 0 whenever the new term is 1, because
the base reads ``CTRL[2]`` as 0 and the response register loads in that cycle, so the OR leaves every other read as it was.

The new flop joins the shortest of the top's eight chains, between the two neighbours that add the least wire, so the
chains stay within one flop of each other. The chain definitions, the scan shift simulation and the hand-off chain files
are traced from the ECO's netlist. Its clock pin joins the nearest leaf of ``clk`` that reaches its flops through buffers
alone, as the RTL register has no clock gate. In run 031 that is a leaf beside the cluster rather than the one of
``CTRL[1]``, and the skew against ``CTRL[1:0]`` stays within 1.2 ps at SS and FF. The script places no new cell, so the new loads ride on the base's
drivers: the leaf buffer, a decode gate and the flags' outputs each take one more pin.

The ECO is a stage of its own on the base's routed top (``flow/adccal/eco_capture_irq.tcl``, ``make adccal_eco``). It
reads the base's final database, finds the signals it needs by their logic function over named registers, connects the
cells above, removes the wires of every net whose pins changed, routes those nets again, and writes the ECO revision's
database, netlist, DEF, parasitics and GDS under ``build/adccal_eco/``. The router may also move the wires of neighbouring
nets while it clears its violations, so the count of rerouted nets that sign-off reports can exceed the count of changed
nets. Sign-off judges it
with its own configuration (``signoff/adccal_eco.toml``), which includes the top's limits unchanged, compares the final
netlist with the patched RTL synthesized again, and holds the layout to the base's in ``[frozen]``: ports, placement,
base layers, pins, pin order and outline. Its goals are no cell added, removed, moved or resized, and the number of
nets rerouted.


Speed grade
-----------

The block comes in two speed grades with the same function, outline and pins, so that the chip takes either in the same
slot. The 1.125 GHz grade is the one described above, released in 1.3 with its base and ECO revisions. The 1.2 GHz grade
runs ``clk`` at 833.3 ps (0.8333 ns in its limits) and ``axi_clk``, still ``clk`` divided by two outside the block, at
1666.6 ps. Scan shift stays at 10 ns. Clock, mode, port and instance names are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - Levels and sign-off configurations
     - ``adccal_tile``, ``adccal``, each including its own locked limits
     - ``adccal_tile_1200``, ``adccal_1200``, each including its own locked limits
   * - Core and AXI period
     - 888.8 and 1777.6 ps
     - 833.3 and 1666.6 ps
   * - Uncertainty, setup and hold; on-chip variation
     - 27 and 8 ps; 5% (10% on the macros)
     - the same, as jitter and skew do not scale with the period
   * - Port budgets outside the block
     - ``obs_*`` 355 ps in, ``trim_*`` 445 ps out, ``pass_*`` 445 ps in and out, ``s_axi_*`` and ``irq`` 890 ps
     - the same, as the neighbours' clock to output, offsets and wires do not shrink; 451, 361 and 750 ps stay inside
   * - Tile boundary
     - 620 ps outside each tile pin, 241.8 ps for the tile's pin-to-register hop
     - 565 ps outside, 241.3 ps for the tile
   * - Macro power for the drop analysis
     - 4.0 and 2.5 mW per 256x128 and 256x64 macro
     - 4.27 and 2.67 mW, as dynamic power scales with the clock
   * - Outline
     - 448.52 x 179.82 um, tiles 72.306 x 72.360 um
     - the same, held by goals on die area, width and height at both levels
   * - IR drop, SLVT share, layers, cells, scan chains, throughput
     - 1% tile and 2% top; at most 35% per level; M6 and M7; six chains per tile and eight in the top; 1000 beats per
       1000 cycles
     - the same

Sources. In both grades the tile is the tile's RTL and is judged by the base testbench, and the top is built from the
ECO revision's sources, the base RTL with ``eco/capture_irq_rtl.patch`` applied to a copy (``build/eco/``), and judged by
the ECO's patched testbench. The 1.2 GHz grade's design files (``build/grade_1200/``) are written by
``scripts/grade_design.py`` from the tile's and the ECO's, with the grade's clocks. Neither grade needs RTL of its own.

Constraints. Both grades read the same constraint files. Each takes its period from ``::grade``, which the grade's
setup sets for the flow and ``constraints/grade_1200.sdc`` sets ahead of the others for sign-off; with no grade set the
files give the 1.125 GHz grade. The grade sets only the period, the reset wires' one-cycle bound and the tile's split of
the cycle at its pins. The top keeps 565 ps outside each tile pin in place of 620, so the tile keeps the same 268 ps
behind its pins. In release 1.3's layouts the top's side of that boundary keeps over 235 ps at 833.3 ps, while the tile's
side would have failed its own budgets by 26.5 ps with the 620 ps split (run 033).

Flow. The grades share every flow file but the setup: ``flow/adccal_1200/setup.tcl`` and
``flow/adccal_tile_1200/setup.tcl`` source the 1.125 GHz setup and set the grade and, at the top, the grade's tile. The
floorplan, clock and repair files of ``flow/adccal/`` and ``flow/adccal_tile/`` serve both grades, with the library under
``flow/lib/``. The tile's die is release 1.4's, 72.306 by 72.360 um, in both grades, so the top's floorplan, outline and
pins stay where they are; its core spans the die's width and is as high as its cells need at 60% (section Tile). The
1.2 GHz grade's sign-off holds its ports, pin shapes, pin order and outline to the 1.125 GHz routed top in ``[frozen]``,
and ``make layout-digest`` holds both tops' die, row grid and pins to release 1.4's routed 1.125 GHz top
(``runs/layout_digest_1.4.txt``, cut by ``scripts/layout_digest.py``). Both grades keep the same margins: hold repair
aims 10 ps past the hold check on functional ends, 5 ps (tile) and 15 ps (top) on chain hops and 20 ps at the macro
inputs, the top's hold cells keep 15 ps of setup at SS, the trees are bounded at 25 ps (tile) and 30 ps (top) of skew,
and leakage recovery keeps 25 ps of setup on global routes. The hold stage sizes up the scan enable tree's inverters as
well as its buffers, because a first 1.2 GHz trial left an ``INVx1`` driving eleven clock-gate ``SE`` pins at 349 ps
against the 320 ps slew limit (run 034).

Closure. Synthesis, placement and repair aimed at 833.3 ps chose the Vt mix and sizes within the cap, and no useful skew,
register move or RTL change was needed (run 034). Both levels hold the spare cells of section Spare cells, in the same
clusters at the same centres, which the layout check counts from the tables of ``adccal_tile`` and ``adccal``.

IR drop. At the grade's clock the block draws about 137 mW, and the top's VSS drop reaches its 2% at about 143 mW. The
drop was estimated on the grade's first placed top, before any closure spent power (``make ir-estimate``, scaled by the
1.125 GHz top's sign-off figure): 1.91% on VSS at 138.9 mW. Sign-off gives 1.92% on VSS at 137.4 mW on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, 1.2 GHz grade
     - ``adccal_tile_1200``
     - ``adccal_1200``
     - flat
   * - Worst setup slack at SS
     - +25.1 ps
     - +13.9 ps
     - +16.5 ps
   * - Worst hold slack at FF
     - +3.6 ps
     - +9.3 ps
     - +3.8 ps
   * - Accumulator loops
     -
     -
     - 384 of 384, worst +37.8 ps
   * - Cells added by hold repair
     - 124
     - 2,403
     -
   * - SLVT share after routing
     - 10.5%
     - 5.5%
     -
   * - Power, sustained workload; leakage
     - 8.61 mW; 29.9 uW
     - 137.42 mW for the block; 0.948 mW
     -
   * - Static IR drop, VDD and VSS
     - 0.14% (worst rail)
     - 0.94% and 1.92%
     -

The figures are those of run 034, whose layouts run 035 rebuilt file for file. Against the 1.125 GHz grade (release 1.3) the tile's setup slack is 1.3 ps smaller and
the top's flat setup 6.0 ps smaller at a period 55.5 ps shorter.
