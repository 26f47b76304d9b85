Run 028: the power-up reset in the testbench
============================================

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

Noticed and left alone
----------------------

For a core reset applied later whose first sampled edge F is even, the ``irq`` check first judges edge F + 11. The
latest edge at which ``irq`` may fall under "within two AXI cycles of the core logic entering reset" is then F + 7,
which the bench could see at F + 9, so a fall one AXI cycle late would pass. That check is not a power-up check and was
left as it is. The bench's ``CAL_EN`` predictor is up to three cycles stricter than the Interface chapter allows; the
RTL meets it, and it was left as it is.
