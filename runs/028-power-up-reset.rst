Run 028: the power-up reset in the testbench, and the top's two surviving mutants
=================================================================================

Release 1.1's top failed its gate-level simulation from the third random start (run 027). The testbench set
``core_fall_edge`` and ``axi_fall_edge`` to 0 at power-up, while ``rst_n`` and ``axi_rst_n``, low from time 0, are
first sampled at edge 1. A reset applied later is counted from the first edge that samples it (``assert_core_reset``,
``assert_axi_reset``), so only the power-up reset was counted one edge early. The bench now counts it in the same way.
The RTL and the layouts are unchanged.

Changed lines
-------------

Every changed line of ``tb/`` is in ``tb/adccal_bench.sv``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Where
     - Change
     - Reason
   * - ``power_up``
     - ``core_fall_edge = 0`` becomes ``core_fall_edge = bus.cycle + 1``
     - ``rst_n`` is first sampled at edge 1, as in ``assert_core_reset``.
   * - ``power_up``
     - ``axi_fall_edge = 0`` becomes ``axi_fall_edge = bus.cycle + 1``
     - ``axi_rst_n`` is first sampled at edge 1, which is a rising edge of ``axi_clk``, as in ``assert_axi_reset``.
   * - ``power_up``
     - ``irq_quiet_from = 10`` becomes ``irq_quiet_from = core_fall_edge + 10``
     - the same count as ``assert_core_reset``
   * - ``power_up``, declarations, ``irq_process``
     - new ``irq_counted_from``, set to ``irq_quiet_from`` at power-up, in place of the literal 10 in the test that
       leaves a rise of ``irq`` from its start state uncounted
     - the literal counted from edge 0
   * - ``power_up``
     - a blank line and the comment ``counted from the first edge that samples them, as a later reset is``
     - none

Checks anchored on a fall edge
------------------------------

The Interface chapter (Clocks and resets) counts the first edge that samples ``rst_n`` high as edge 1 and has the core
logic leave reset after edge 4. Entry takes the same four edges: ``rst_n`` sampled low at edge F passes the two
synchronizer stages, ``core_reset_ahead`` and ``core_reset``, and the core logic is in reset from edge F + 4. A
registered output such as ``trim_strobe`` is then low from edge F + 5. At power-up F is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Check
     - First edge judged at power-up, before
     - After
     - Note
   * - ``trim_strobe`` high while the core logic is in reset (``trim_quiet``), every ``clk`` edge
     - 5
     - 6
     - moved; edge 6 is the first at which the Interface chapter has ``trim_strobe`` low
   * - AXI handshake while the core logic is in reset (``core_reset_zone``), ``axi_clk`` edges
     - 5 (zone from 4)
     - 5 (zone from 5)
     - ``axi_clk`` rises on odd edges, so the first edge judged is the same
   * - ``irq`` high before a window of this core epoch can have been walked (``irq_quiet_from``), ``axi_clk`` edges
     - 11 (from 10)
     - 11 (from 11)
     - not moved
   * - ``irq`` high during the AXI reset (``axi_fall_edge + 6``), ``axi_clk`` edges
     - 7 (from 6)
     - 7 (from 7)
     - not moved
   * - response outcome around a core reset (``reset_outcome``)
     - zone from 4
     - zone from 5
     - no transaction is made before the power-up reset ends, so it is not exercised there
   * - rises of ``irq`` that count (``irq_counted_from``), ``axi_clk`` edges
     - 11 (from 10)
     - 11 (from 11)
     - not moved

Only the ``trim_strobe`` check judges a different edge, so only it has a new fault. The ``irq`` checks sample on
``axi_clk`` alone and judge the same edges as before, so no ``irq`` fault was added.

The corrected check is exact
----------------------------

A copy of the LMS sequencer with ``tests/cases/late_trim_clear.patch`` (its first lines say 'deliberate test bug')
clears ``trim_strobe`` one edge after the core logic enters reset and leaves its release as it was. The RTL bench runs
from random starts of the design's registers in the simulator (``make power-up-starts late-trim-fault``, run on commit
``22c5eb7``)::

   bench config from start 1: exit 0, BENCH PASS            (and starts 2 to 6)
   bench config from start 1: exit 1, BENCH FAIL trim_strobe is high while the core logic is in reset (edge 6, 5000)
   late trim clear from start 1: found at edge 6
   bench config from start 5: exit 1, BENCH FAIL trim_strobe is high while the core logic is in reset (edge 6, 5000)
   late trim clear from start 5: found at edge 6

From starts 2, 3, 4 and 6 the copy passes, because the LMS sequencer's start state leaves ``trim_strobe`` low as the
reset arrives, so the target runs the starts at which it is high. The bench of release 1.1, run once by hand on the
unchanged RTL from the same six starts, failed from start 5 with ``trim_strobe is high while the core logic is in reset
(edge 5, 4000)``, which is the early check of run 027 seen on the RTL. The new bench passes from all six.

Traces of the gate-level runs
-----------------------------

``scripts/reset_probe.py`` (``make reset-probe``) rebuilds a sign-off run's gate-level simulation from the command lines
that the run logged, in a folder of its own, adds a monitor that prints the reset path as the testbench sees it at each
edge, and runs one start. It judges nothing. The registers are read from the cells' own state, since the nets beside
these cells carry the complement. Release 1.0's final top netlist is the one of run 024 (its sign-off run's flattened
netlist equals that of 1.0's release run), in a checkout of ``5c7f542``; 1.1's is that of run 027, in a checkout of
``66a325a``. Both ran ``+test=config`` from the third random start.

Release 1.0, bench of 1.0::

   edge 1: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=0 trim_strobe=1 trim_strobe(pin)=1
   edge 2: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=1 trim_strobe(pin)=1
   edge 3: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=0 trim_strobe(pin)=0
   edge 4: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=0 trim_strobe(pin)=0
   edge 5: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=0 trim_strobe(pin)=0
   BENCH PASS

Release 1.1, bench of 1.1::

   edge 1: rst_n=0 stage[0]=1 stage[1]=1 core_reset_ahead=0 core_reset=0 trim_strobe=0 trim_strobe(pin)=0
   edge 2: rst_n=0 stage[0]=0 stage[1]=1 core_reset_ahead=0 core_reset=0 trim_strobe=1 trim_strobe(pin)=1
   edge 3: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=0 core_reset=0 trim_strobe=1 trim_strobe(pin)=1
   edge 4: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=0 trim_strobe=1 trim_strobe(pin)=1
   BENCH FAIL trim_strobe is high while the core logic is in reset (edge 5, 4000)

Release 1.1, bench of 1.2::

   edge 4: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=0 trim_strobe=1 trim_strobe(pin)=1
   edge 5: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=1 trim_strobe(pin)=1
   edge 6: rst_n=0 stage[0]=0 stage[1]=0 core_reset_ahead=1 core_reset=1 trim_strobe=0 trim_strobe(pin)=0
   BENCH PASS

From that start, release 1.0's netlist began with both synchronizer stages low and ``core_reset_ahead`` high, as if the
reset had already passed them. ``core_reset`` rose after edge 1 and ``trim_strobe`` fell after edge 2, three edges
before the old check at edge 5. Release 1.1's netlist began with the stages high, so the reset took the full four edges
and ``trim_strobe`` was still high at edge 5. Release 1.0 passed by its start state, not by a different design. With the
new bench, release 1.0's netlist gives the same trace and passes.

Gate-level simulation
---------------------

``signoff run ... --only bench,gatesim`` on the layouts of release 1.1 with the new bench::

   adccal_tile  PASS  gatesim      24 of 24 items passed, 516 s
   adccal       PASS  gatesim      24 of 24 items passed, 390 s

The row ``adccal:gatesim:final/test=*`` is taken out of ``signoff/pending``, which is now empty.

The two surviving mutants
-------------------------

Two mutants of the top had survived since release 1.0, each argued in run 022 to change no output. Each removes one
of two guards. Neither was settled by an equivalence proof, and both stay survivors of the sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Before (run 027)
     - After (run 029)
   * - Tile mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Top mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 11 and 101)
   * - Coverage, lines and branches
     - tile 100 / 100%, top 99.71 / 99.28%
     - tile 100 / 100%, top 99.71 / 99.28%

Mutant 11, ``u_capture3.read_pending`` stuck at 1, makes the read register of capture macro 3 load on every edge. The
Specification chapter (Memories) has every macro's read data registered in the cycle after a read, and only then, so a
checker bound into both wrapper modules, which failed a run when a wrapper's read data changed on an edge that followed
no read, was tried. The RTL passed all twelve runs with it, and a copy with the mutant in every capture wrapper failed
the ``capture`` and ``meet`` runs in the simulator::

   BENCH FAIL adccal_tb.dut.u_capture0.read_check: read data changed on an edge that follows no read

The sign-off check still reported the mutant as a survivor, because its mutant runs simulate a flattened copy of the top
in which the wrapper modules, and the wrappers' registers by name, are gone, so the checker had no instance there. Its
design check then failed the bench for reaching inside the design (``bench/inside``, at the two ``bind`` lines), so the
checker was taken out again (commit ``311c9d7``). No port of the top differs under the mutant, so no test through the
ports can catch it.

Mutant 101, ``u_regs.capture_wait`` stuck at 1 in ``capture_wait & capture_read_done``, changes nothing that the bench
can see.

Both need a proof. The smallest scope found on which the claims hold is ``scripts/capture_read_scope.sv``: the two
reset synchronizers and the core reset flops, the AXI slave, the register block and the capture unit, wired as in
``rtl/adccal.sv``, with every other input free, and for mutant 11 the wrapper of macro 3 with its macro as a black box
whose read data is free. ``axi_clk`` is made inside it from ``clk`` by a clock gate, with its rising edges on every
other edge of ``clk`` at either phase, as the Interface chapter (Clocks and resets) gives. In scratch runs on copies of
the scope, which are not kept, the invariant of mutant 101 below failed without the AXI slave (step 37) and with
``axi_clk`` free (step 52). The slave is what keeps a second capture read from being sent, and with a free ``axi_clk``
an AXI reset can be shorter than one core cycle.

The equivalence checker was run in its mode that starts from reset (``make mutant-proofs``, jobs and excerpts under
``tools/mutant_proofs/``) on that scope. It found no difference and no proof for either mutant, and ended undecided,
which is no proof::

   mutant 11:  exit 2 after 1191 s, INCONCLUSIVE: budget-exhausted, no-proof
   mutant 101: exit 2 after 718 s, INCONCLUSIVE: no-proof

Scratch runs, not kept, with other settings for registers without a reset (coupled, chosen after reset) and with clock
gates read as enables, with budgets of 600 to 1500 s, also ended undecided. The same jobs on wrong candidates
(``read_pending`` stuck at 0, and ``capture_read_done`` stuck at 1 in the same expression) end as not equivalent, at
``s_axi_rdata[7]`` and ``s_axi_rvalid`` (``make mutant-proofs-fault``).

The invariant on which each argument of run 022 rests is proved from reset on the same scope by SymbiYosys with the PDR
engine (``make invariants``, 8 to 35 s each), and each fails on a fault (``make invariants-fault``):

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Invariant
     - Fault, failed at
   * - 11
     - whenever the capture unit takes macro 3's word, the wrapper's read register loaded on the edge before
     - ``read_pending`` stuck at 0 (``tests/cases/read_pending_low.patch``), step 43
   * - 101
     - ``capture_read_done`` never rises while ``capture_wait`` is low
     - a capture unit whose read in flight survives an AXI reset (``tests/cases/capture_keeps_read.patch``), step 45

Under the first, the capture unit takes the same word whether the register loads on every edge or only after a read,
because the macro's output is the same in both. Under the second, ``capture_wait & capture_read_done`` equals
``capture_read_done`` in every reachable state. So neither mutant changes an output. These proofs are an open tool's on
invariants, not equivalence proofs, so both mutants stay listed as open.

Noticed and left alone
----------------------

For a core reset applied later whose first sampled edge F is even, the ``irq`` check first judges edge F + 11. The
latest edge at which ``irq`` may fall under "within two AXI cycles of the core logic entering reset" is then F + 7,
which the bench could see at F + 9, so a fall one AXI cycle late would pass. That check is not a power-up check and was
left as it is. The bench's ``CAL_EN`` predictor is up to three cycles stricter than the Interface chapter allows; the
RTL meets it, and it was left as it is.
