Interface
=========

Briarwood-ADCCAL observes the 64-slice ADC of one receive lane through the receive DSP, accumulates per-slice statistics over
windows of beats, and trims each slice's offset, gain and sampling skew through the trim write port. This chapter gives what is
seen at the ports and registers of the top level ``adccal``, in enough detail to verify the block from it. The statistics tile
``adccal_tile`` is described at the end, because the top's testbench also verifies it where it stands.

All times are in cycles of ``clk`` (core cycles) unless stated otherwise. Edges are rising edges.

The block comes in two revisions with the same ports. The ECO revision adds an interrupt at the end of a capture, enabled by
``CTRL.CAPTURE_IRQ_EN``, and the base revision has none. Firmware tells them apart by writing 1 to ``CTRL[2]`` and reading it
back, which gives 1 in the ECO revision and 0 in the base, so ``ID`` is the same in both. Nothing else differs.

The block also comes in two speed grades with the same ports, pins and outline: ``clk`` at up to 1.125 GHz (888.8 ps) or
at up to 1.2 GHz (833.3 ps), with ``axi_clk`` at half of it in both. The 1.2 GHz grade holds the ECO revision's logic, so
it has the capture-done interrupt and reads ``CTRL[2]`` back as the ECO revision does. Its registers, reset timing and
every cycle count in this chapter are those of the 1.125 GHz ECO revision: a count of core cycles is the same in both
grades, and only the length of a cycle differs. Firmware cannot tell the grades apart from the block, since ``ID`` and
every register read the same in both. The grade is a property of the chip's clocking, and firmware takes it from the
chip's own identification and clock settings, as it takes the lane's rate. Running the 1.125 GHz grade above 1.125 GHz
is outside its sign-off.

Release 1.5, a power recovery of both grades, changes neither: in both grades the top is the ECO revision, and every port,
register, reset and cycle count in this chapter is unchanged, so firmware and the chip's wiring take it as they took
release 1.4. Only the block's power and its drop on the supplies differ (Integration chapter, section Power).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz, or 1.2 GHz in the 1.2 GHz grade
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to ``clk``
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two outside the block, edge-aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous to ``axi_clk``
   * - ``obs_valid``
     - in
     - 1
     - ``clk``
     - a beat is present
   * - ``obs_sample``
     - in
     - 512
     - ``clk``
     - ``obs_sample[8s+7:8s]`` is the sample of slice s, two's complement, slice 0 oldest
   * - ``obs_decision``
     - in
     - 128
     - ``clk``
     - ``obs_decision[2s+1:2s]`` is the PAM3 decision of slice s
   * - ``pass_in``
     - in
     - 257
     - ``clk``
     - neighbouring lane's sample bus, north edge
   * - ``pass_out``
     - out
     - 257
     - ``clk``
     - ``pass_in`` delayed by exactly two cycles in functional operation, south edge
   * - ``trim_strobe``
     - out
     - 1
     - ``clk``
     - one trim write in this cycle
   * - ``trim_slice``
     - out
     - 6
     - ``clk``
     - slice of the trim write
   * - ``trim_kind``
     - out
     - 2
     - ``clk``
     - 0 offset, 1 gain, 2 skew
   * - ``trim_code``
     - out
     - 7
     - ``clk``
     - new code, two's complement; 6-bit codes are sign-extended
   * - ``s_axi_*``
     - both
     -
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (see below)
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - window interrupt, and in the ECO revision capture interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 56
     -
     - chain inputs; bits 7 to 0 are the top's chains, bit 8+6t+c is chain c of tile t
   * - ``scan_out``
     - out
     - 56
     -
     - chain outputs, numbered as ``scan_in``; not defined in functional operation

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.
There are no protection ports.

Clocks and resets
-----------------

``axi_clk`` has half the frequency of ``clk``, and its rising edges coincide with every other rising edge of ``clk`` at the
pins. Both reset pins are synchronized inside the block by two flip-flops in their own domain, so assertion and release both
take effect a few cycles after the pin changes. Either reset must be held low for at least 16 core cycles. Count the first edge
of ``clk`` at which ``rst_n`` is sampled high as edge 1. The core logic leaves reset after edge 4, and a beat is accepted from
edge 5 on. Entry is counted the same way: with the first edge at which ``rst_n`` is sampled low as edge 1, the core logic
enters reset after edge 4, so edge 4 is the last edge at which a beat is accepted, and ``trim_strobe`` is low after edge 5.
With the first edge of ``axi_clk`` at which ``axi_rst_n`` is sampled low as edge 1, the slave's outputs and ``irq`` take the
values of the table below (AXI reset alone) at edge 3, so a response that is being held stays valid until then. Both resets
must be applied after power-up, and the outputs are not defined until the reset has reached the logic behind them. The
two resets may overlap and may be released in either order. The testbench applies each reset alone and both together from
power-up; overlapping resets released in either order are not simulated.

A core reset alone (``rst_n`` low, ``axi_rst_n`` high):

- drops every beat offered on ``obs_*`` and abandons any window, drain, walk, capture or refresh in progress,
- sets every register of the core domain to its reset value, the 192 trim codes to 0 among them,
- keeps ``trim_strobe`` low,
- clears ``STATUS`` and ``CTRL``, so ``irq`` falls within two AXI cycles of the core logic entering reset,
- makes the AXI slave hold ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. The slave sees the reset two core
  cycles before the core logic enters it and releases the ready outputs only after the core logic has left it, so no transfer
  is accepted while the logic behind it is in reset,
- answers with SLVERR and read data 0 every transaction whose answer has not come back from the core logic when the slave
  sees the reset, and every transaction accepted from edge 1 on, edge 1 being the first edge of ``clk`` at which ``rst_n``
  is sampled low. An answer given earlier stands, even if its response first shows after the core logic has entered
  reset, and a presented response never changes. A register read or write accepted at edge 0 or earlier therefore
  completes as in operation. A ``SUM`` low-word read with no drain or walk in its way gets SLVERR if it was accepted six
  edges before edge 1, and returns its data if it was accepted seven edges before edge 1. A high-word read makes no bank
  access and completes like a register read. The slave waits for ``s_axi_bready`` or ``s_axi_rready`` as usual.

When the core logic leaves reset, the block writes every trim code once on the trim port (the refresh below), so that the ADC
and the registers agree.

An AXI reset alone (``axi_rst_n`` low, ``rst_n`` high) clears the AXI slave, the core-side request and return state of the AXI
path and the ``irq`` output flip-flop. A transaction in progress is dropped without a response, as AXI4 requires, and a bank or
capture read that waits behind the drain or the walk is cancelled. Calibration, the registers and the trim port carry on. After
the reset the first access behaves as after power-up and never returns data of a read from before the reset. ``irq`` follows
``STATUS`` and ``CTRL`` again within two AXI cycles of the slave leaving reset.

The pass-through stages have no reset and pass data during either reset. The outputs behave as follows while one reset
is applied alone:

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Outputs
     - Core reset alone
     - AXI reset alone
   * - ``trim_strobe``
     - 0
     - unaffected
   * - ``trim_slice``, ``trim_kind``, ``trim_code``
     - undefined, as whenever ``trim_strobe`` is low
     - unaffected
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0
     - 0
   * - ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rdata``
     - as in operation, with SLVERR and read data 0 for a transaction that the reset answers (see above)
     - 0 (no response, OKAY, data 0)
   * - ``irq``
     - 0
     - 0
   * - ``pass_out``
     - ``pass_in`` delayed by two cycles
     - ``pass_in`` delayed by two cycles
   * - ``scan_out``
     - undefined
     - undefined

Observation input
-----------------

A beat is accepted at every edge of ``clk`` at which ``obs_valid`` is high and the core logic is out of reset. There is no
back-pressure. Accepted beats are numbered from 0 after each core reset, and ``BEAT_COUNT`` holds the number of beats accepted
so far (modulo 2\ :sup:`32`).

Each accepted beat is marked as calibrating if ``CTRL.CAL_EN`` is 1 when it is accepted. A register write (``CTRL``,
``CMD``, the ``STATUS`` clears, ``WINDOW``, ``SHIFT``, ``LOOP_EN``, ``CODE``) acts at one edge between its handshake and the
fourth core cycle after ``s_axi_bvalid`` rises, and a change of ``CAL_EN`` applies to beats accepted from that edge.
``WIN_INFO.FRESH`` and ``WIN_FIRST_BEAT`` tell afterwards which beat opened a window.

Slice s of beat n has sample x[s] and decision d[s]. Indices above 63 continue into beat n+1 (x[64+k] is x[k] of beat n+1),
and d[-1] is d[63] of beat n-1. Decision codes are 01 (+1), 00 (0) and 11 (-1). The code 10 is taken as 0 and sets the
sticky bit ``STATUS.BAD_DECISION``; every accepted beat is checked, calibrating or not.

Windows and statistics
----------------------

A window is 2\ :sup:`W` consecutive calibrating beats. W, the three loop shifts and the three loop enables are copied from
``WINDOW``, ``SHIFT`` and ``LOOP_EN`` when a window opens, and the window is accumulated, drained and walked with these copies.
A later write changes only the windows that open after it.

A calibrating beat opens a window when it is the first beat accepted after a core reset, when the beat before it was not
calibrating, or when the window before it holds 2\ :sup:`W` beats. In the first two cases the window is fresh, and d[-1] of its
first beat is taken as 0. In the third case the window before it is full and closes, and d[-1] is d[63] of the previous beat. A
window is abandoned by a core reset, and, while it holds fewer than 2\ :sup:`W` beats, by a beat accepted while ``CAL_EN``
is 0. Clearing ``CAL_EN`` and setting it again with no beat accepted between leaves the open window running, with its first
beat, ``FRESH`` and copied settings unchanged. An abandoned window never closes, and its sums are lost. A closed window is
always drained, walked and reported, whatever ``CAL_EN`` does afterwards.

A beat is processed when the next beat is accepted, because its products use the samples and decision of the next beat. The
products of beat n belong to the window of beat n. The last beat of a window is therefore processed, and the window closes,
only when another beat is accepted, calibrating or not.

For each slice s of a window, the block forms these sums over the window's beats:

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Sum
     - Term per beat
     - Term range
     - Stored width
   * - S0
     - x[s]
     - -128 to 127
     - 32
   * - S1
     - x[s] d[s]
     - -128 to 128
     - 33
   * - S2
     - x[s] (d[s+1] - d[s-1])
     - -256 to 256
     - 34
   * - S(2+k), k = 1 to L
     - x[s] x[s+k]
     - -16,256 to 16,384
     - 40

L is a design parameter of 1 to 3 (3 in this release), readable in ``ID``. The sums are exact two's complement values and never
overflow at W = 24.

Drain and result banks
----------------------

When a window closes, its sums are copied out of the tiles into the filling half of the result banks, one sum per cycle, in the
order S0 of slices 0 to 63, then S1 of slices 0 to 63, and so on to S(2+L). This drain takes 64(3+L) cycles plus a fixed
pipeline delay. When it ends, the halves swap. The window's sums can then be read over AXI (``SUM`` region) and are walked by
the LMS sequencer. ``WIN_INFO`` and ``WIN_FIRST_BEAT`` describe that window from the swap on, and ``WIN_COUNT`` counts windows
closed since the core reset.

The first window after a core reset drains into half 0. Before the first swap the ``SUM`` region returns undefined data.

Each sum occupies one 64-bit word, sign-extended. A read of the low word of a sum reads the whole word in one bank access,
returns the low 32 bits and holds the high 32 bits. The half is chosen when the request reaches the core side: it is the half
that then holds the newest drained window, and a read that waits across a swap still returns the word of that window. A read of any high word
returns the held high half of the last low-word read, with no bank access, so a sum read low word first is never torn across a
swap. After a core or AXI reset the held half is 0.

Each bank is a single-port memory. The drain has priority over the LMS sequencer, which has priority over AXI. An AXI read of a
bank waits while the drain or the walk uses that bank, at most one drain and one walk, which is at most 1,000 core cycles after
the request reaches the core side at L = 3.

LMS sequencer and trim port
---------------------------

After each swap the sequencer reads S1[0] and S2[0] of the new window as references and then walks slices 0 to 63. For slice s
it forms the errors

- e_offset = -S0[s]
- e_gain = S1[0] - S1[s]
- e_skew = S2[0] - S2[s]

and updates the three codes of the slice in the order offset, gain, skew. With the window's shift k (0 to 47) for that loop,
the correction is e for k = 0 and (e + 2\ :sup:`k-1`) >> k for k > 0, where >> is an arithmetic shift (the exact quotient,
rounded half up). The new code is the code register's value in the cycle of the update plus the correction, saturated to -64
to 63 (offset) or -32 to 31 (gain, skew). A loop whose enable in the window's copy of ``LOOP_EN`` is 0 leaves its codes alone.
A code whose new value differs from its register is written to the register and on the trim port in the same cycle. An
unchanged code is not written. The walk ends after the skew code of slice 63, and ``STATUS.WINDOW_DONE`` is then set.

The trim port carries one write per cycle at most. Each cycle in which ``trim_strobe`` is high is one write, given by
``trim_slice``, ``trim_kind`` and ``trim_code`` in that cycle, and writes may follow in consecutive cycles. The other
outputs are undefined while ``trim_strobe`` is low. The port has no back-pressure, so the receiver must take every
strobe. Every change of a code register appears on the trim port, in the order in which the registers change.

An AXI write of a code sets the code register and produces a trim write with the new value, even when the value is unchanged.
It takes the port, and the sequencer stalls for that cycle. If the sequencer was about to update the same code in that cycle,
the AXI write wins and the sequencer's update of that code is discarded. Otherwise the sequencer updates the code later from
the value that the AXI write left, so an AXI write made earlier in the walk is kept and corrected.

A refresh writes all 192 codes once, in the order slice 0 offset, slice 0 gain, slice 0 skew, slice 1 offset and so on, each
with its register's value in the cycle of its write. A refresh starts when the core logic leaves reset and when ``CMD.REFRESH``
is written. Refresh and walk never interleave: one that becomes due while the other runs waits for it to end, and a refresh
requested while one is running or waiting is merged with it. AXI code writes stall a refresh like a walk. Without AXI writes a
walk takes at most 3 x 64 + 16 cycles and a refresh 192 + 8 cycles.

Capture buffer
--------------

Writing 1 to ``CMD.CAPTURE_START`` records the samples of the next 256 accepted beats, calibrating or not, in the capture
buffer. ``CAPTURE_BEAT`` gives the number of the first of them, and entry e holds beat ``CAPTURE_BEAT`` + e.
``STATUS.CAPTURE_BUSY`` is 1 from the start until the 256th beat is written, and ``STATUS.CAPTURE_DONE`` is then set. A start
written during a capture is ignored. Decisions are not captured.

The ``CAPTURE`` region reads the buffer. A read is served in a core cycle in which its macro is not written. During a capture at
full rate it therefore waits until the capture ends, at most 256 beats, and with gaps in the traffic it is served in a gap. It
returns what the entry holds when it is served: the new beat if the capture has reached the entry, else the older contents.

Pass-through
------------

``pass_out`` equals ``pass_in`` of exactly two cycles earlier in functional operation (mode ``func``, ``scan_en`` low) and
during either reset. In scan shift (mode ``shift``, ``scan_en`` high) both stages are on the scan chains, so ``pass_out``
carries scan data. The two stages have no reset, so ``pass_out`` is undefined for the first two cycles after power-up.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. It accepts a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high,
by raising ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and a read when ``s_axi_arvalid`` is high, by raising
``s_axi_arready`` for one cycle. When a write and a read are offered together, the write is taken first. Its response is held
until ``s_axi_bready`` or ``s_axi_rready``. The ready outputs are low while the slave is busy and during either reset.

Addresses are byte addresses. Bits 1 and 0 are ignored and ``s_axi_wstrb`` is ignored: every write writes the whole register.
A read or write of an unmapped address, a write to a read-only register and a transaction that a core reset answers
(section Clocks and resets) return SLVERR, and such reads return 0. Writes of reserved bits are ignored, and reserved bits
read 0.

The core logic acts on each request exactly once, in the core cycle that follows an ``axi_clk`` edge. A register read or write
completes within four AXI cycles of its handshake, and a bank or capture read with nothing to wait for within six. A bank
or capture read can wait longer as given above.

In the base revision ``irq`` is ``STATUS.WINDOW_DONE`` and ``CTRL.IRQ_EN``, registered in the ``axi_clk`` domain. In the ECO
revision it is (``STATUS.WINDOW_DONE`` and ``CTRL.IRQ_EN``) or (``STATUS.CAPTURE_DONE`` and ``CTRL.CAPTURE_IRQ_EN``), registered
in the ``axi_clk`` domain as before. Writing 1 to a sticky bit, or clearing its enable, takes that term away. ``irq`` follows
a change of these bits within two AXI cycles.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xADCC0103
     - [31:16] 0xADCC, [15:8] 0x01, [7:0] L
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``CAL_EN`` calibration enable, [1] ``IRQ_EN`` interrupt enable, [2] ``CAPTURE_IRQ_EN`` capture interrupt enable
       (ECO revision; reserved and read as 0 in the base revision)
   * - 0x0008
     - ``CMD``
     - WO
     - 0x00000000
     - [0] ``CAPTURE_START``, [1] ``REFRESH``; write 1 to act; reads 0
   * - 0x000C
     - ``STATUS``
     - RW1C, RO
     - 0x00000800
     - [0] ``WINDOW_DONE``, [1] ``BAD_DECISION``, [2] ``CAPTURE_DONE`` (sticky, write 1 to clear); [8] ``CAPTURE_BUSY``,
       [9] ``DRAIN_BUSY``, [10] ``WALK_BUSY``, [11] ``REFRESH_BUSY`` (read-only); ``DRAIN_BUSY`` from the close until the
       swap, ``WALK_BUSY`` from the swap until the walk ends, ``REFRESH_BUSY`` from the request until the refresh ends. A
       walk or refresh that waits for the other is busy. ``REFRESH_BUSY`` stays 1 from a core reset until the refresh
       that follows it ends
   * - 0x0010
     - ``WINDOW``
     - RW
     - 0x0000000A
     - [4:0] W; a write below 10 stores 10 and above 24 stores 24
   * - 0x0014
     - ``SHIFT``
     - RW
     - 0x000C0C0A
     - [5:0] offset shift, [13:8] gain shift, [21:16] skew shift; a field above 47 stores 47
   * - 0x0018
     - ``LOOP_EN``
     - RW
     - 0x00000000
     - [0] offset, [1] gain, [2] skew loop enable
   * - 0x001C
     - ``WIN_COUNT``
     - RO
     - 0x00000000
     - windows closed since the core reset
   * - 0x0020
     - ``BEAT_COUNT``
     - RO
     - 0x00000000
     - beats accepted since the core reset
   * - 0x0024
     - ``WIN_INFO``
     - RO
     - 0x00000000
     - newest drained window: [4:0] its W, [8] ``FRESH``, [16] ``VALID`` (a window has been drained since the core reset)
   * - 0x0028
     - ``WIN_FIRST_BEAT``
     - RO
     - 0x00000000
     - number of the first beat of the newest drained window
   * - 0x002C
     - ``CAPTURE_BEAT``
     - RO
     - 0x00000000
     - number of the first beat of the newest capture
   * - 0x1000 + 16s + 4k
     - ``CODE``
     - RW
     - 0x00000000
     - trim code of slice s (0 to 63) and kind k (0 offset, 1 gain, 2 skew), sign-extended to 32 bits; a write takes bits
       [6:0] (offset) or [5:0] (gain, skew) as the code; k = 3 is unmapped
   * - 0x4000 + 0x200i + 8s + 4w
     - ``SUM``
     - RO
     - undefined
     - sum S\ *i* (i = 0 to 2+L) of slice s, word w (0 low, 1 high); i above 2+L is unmapped
   * - 0x8000 + 64e + 16m + 4w
     - ``CAPTURE``
     - RO
     - undefined
     - capture entry e (0 to 255), samples of slices 16m+4w to 16m+4w+3, the lowest slice in bits [7:0]

All other offsets are unmapped. Every core-domain register returns to its reset value at a core reset, and no register is
affected by an AXI reset.

A read returns the registers as they stand at one edge between its handshake and ``s_axi_rvalid``. ``BEAT_COUNT``,
``WIN_COUNT``, the sticky flags and the busy bits follow their events within eight core cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AXI code write and sequencer update of the same code in one cycle
     - The AXI value is kept and written on the port; the sequencer's update of that code is discarded.
   * - AXI code write and sequencer update of another code in one cycle
     - The AXI write takes the port; the sequencer stalls one cycle and then updates its code.
   * - AXI code write during a walk, before the walk reaches that code
     - The sequencer corrects the written value and writes the result if it differs.
   * - AXI code write during a refresh
     - The AXI write takes the port; the refresh stalls and later writes whatever the register then holds.
   * - AXI bank read during a drain or a walk
     - The read waits for a cycle in which its bank is free; at most one drain and one walk.
   * - AXI read of a high word across a swap
     - Returns the high half held at the low-word read, so the two words belong to one window.
   * - AXI capture read during a capture
     - Served in a cycle in which the macro is not written; returns old or new contents of the entry as given above.
   * - Write of W, shifts or loop enables in mid-window or mid-walk
     - Read back at once; used from the next window that opens. The open window and any walk keep their copies.
   * - ``CAL_EN`` cleared in mid-window
     - The open window is abandoned at the next beat accepted while ``CAL_EN`` is 0; no drain, walk or interrupt follows
       for it.
   * - ``CAL_EN`` cleared after the last beat of a full window
     - The window closes when the next beat is accepted, calibrating or not, and is drained, walked and reported.
   * - ``CAL_EN`` cleared and set again during a drain or a walk
     - The closed window's drain, walk and interrupt complete unchanged. The next calibrating beat opens a fresh window if
       a beat was accepted while ``CAL_EN`` was 0; otherwise the window that is open runs on.
   * - ``CMD.CAPTURE_START`` during a capture
     - Ignored.
   * - ``CMD.REFRESH`` during a walk or a refresh
     - Waits for the walk; merged with a refresh that is running or waiting.
   * - Walk and refresh due in the same cycle
     - The walk runs first and the refresh follows it.
   * - Write of 1 to a ``STATUS`` flag in the core cycle in which its event occurs
     - The flag stays set.
   * - Illegal decision code 10
     - Taken as 0 in every sum; ``STATUS.BAD_DECISION`` is set.
   * - Correction beyond the code range
     - The code saturates at -64 or 63 (offset), -32 or 31 (gain, skew).
   * - Core reset with traffic and AXI requests present
     - As in Clocks and resets; the first access after it is accepted only once the core logic is out of reset.
   * - AXI reset with traffic and a read waiting
     - The waiting read is cancelled; calibration carries on; the first read after the reset returns its own data.

Statistics tile
---------------

The tile ``adccal_tile`` has no reset. Tile t serves slices 8t to 8t+7. Every input and output is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``beat_valid``
     - in
     - 1
     - a beat is present
   * - ``beat_restart``
     - in
     - 1
     - this beat starts a window
   * - ``beat_close``
     - in
     - 1
     - with ``beat_restart``: the previous window was full, so the snapshots load
   * - ``beat_sample``
     - in
     - 8(8+L)
     - x[8t] to x[8t+7+L], lowest slice in the low bits
   * - ``beat_decision``
     - in
     - 20
     - d[8t-1] to d[8t+8], lowest in the low bits
   * - ``drain_en``
     - in
     - 1
     - this tile is read; ``drain_sum`` is 0 otherwise
   * - ``drain_sel``
     - in
     - 6
     - sum index [5:3] and slice within the tile [2:0]
   * - ``drain_sum``
     - out
     - 40
     - snapshot sum, sign-extended, two cycles after ``drain_sel`` and ``drain_en``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - six chains

A beat on the pins at edge n is accumulated at edge n+2: the pin registers take it at edge n, the terms are registered at edge
n+1 and the accumulators update at edge n+2. With ``beat_restart`` an accumulator takes the beat's term alone, and with
``beat_close`` as well the snapshot takes the accumulator's value from before that edge, which is the closed window's sum. The
top holds ``beat_valid`` low while the core logic is in reset and sends ``beat_close`` only with a restart that ends a full
window. A sum index above 2+L reads 0.
