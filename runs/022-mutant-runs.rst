Run 022: a directed run at the top's surviving mutants
======================================================

The sign-off command's mutant check was first run on the top as it stood
(``signoff run signoff/adccal.toml --only bench,mutants``, 4 jobs). Two of the three
survivors of run 014 were left. The load of slice 40's codes with its write enable stuck at
1 is now caught by the ``axi_reset`` run::

   PASS  mutants      2 of 2 items passed, 400 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 11 (all): rtl/adccal_sram_256x128.sv:26: u_capture3.read_pending stuck at 1
           note: survivor 101 (control): rtl/adccal_regs.sv:302: u_regs.capture_wait stuck at 1 in 'capture_wait & capture_read_done', in the logic of u_regs.capture_finish

The bench gained one run, ``meet``, built from the interface chapter's requests that meet.
The bench may hold twelve runs at most and had eleven, so the cases for the three mutants
share this run. It checks against the reference model and the bench's own records of beats
and captures, and it fails when a case did not happen as planned.

- Back-to-back capture reads that alternate macro 3 with the other three macros and with
  other entries, first during a capture with gaps and then after it (mutant 11).
- A capture read waiting behind a full-rate capture when ``axi_rst_n`` falls. The first read
  after the reset is ``STATUS``, which must still show ``CAPTURE_BUSY`` and ``DRAIN_BUSY``.
  A read of S4[50] is then made while the drain holds bank 2, so that it waits across the
  capture's last write, and it must return its own sum. The cancelled entry is read last
  (mutant 101).
- Writes of slice 40's three codes with unchanged and changed values ahead of the walk, as
  the walk comes to them, after it, and while a refresh comes to them (mutant 12). Under
  Verilator two of them met the walk's update of the same code and three were corrected by
  the walk.

The run takes 0.6 s under Verilator. It passes in the simulator (``make bench-meet``) and
in the command's bench check on both levels. After it was added the check reported the same
two survivors::

   PASS  bench        16 of 16 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 465 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

==============================  ===================  ===================
Figure                          Before (11 runs)     After (12 runs)
==============================  ===================  ===================
Top, caught of 30 (all)         29                   29
Top, caught of 20 (control)     19                   19
Tile, caught of 30 and of 20    30 and 20 (run 014)  30 and 20
Top mutant check                400 s                465 s
Bench, all runs in Verilator    6.4 s                9.8 s
==============================  ===================  ===================

The two checks of the top ran while a sign-off run shared the machine, so their times
differ by more than the new run's share.

Each case was seen to fail on a copy of the RTL with a fault, simulated by the simulator.
The copy with mutant 12 fails in its first walk, before any of the run's code writes,
because the refresh after reset has already loaded slice 40's codes from an unknown queue
head::

   BENCH FAIL trim_strobe is unknown (edge 2460, 2184000)
   BENCH FAIL trim port: trim write at edge 2463 slice 41 kind 0 code 11, expected [walk of window 0 at slice 40 kind 0, next walk 1, refresh pending 0: slice 40 kind 0 code -10] (edge 2463, 2187000)

Under Verilator, the check's own build with mutant 12 fails the ``meet`` run with
``trim write at edge 2472 slice 40 kind 1 code 17, expected ... code 18``. The copies with
mutant 11 or 101 alone pass, in the simulator and in the check's own build. Each survivor removes one of two guards, so each was also paired
with a fault that removes the other. The capture unit that keeps a waiting read through the
AXI reset passes alone, and with mutant 101 the sum read returns capture data::

   BENCH FAIL bench: the sum read did not wait across the end of the capture (edge 3293, 2924000)
   BENCH FAIL S4[50] read 00000000_dd0bc5d5 after the AXI reset, expected window at beat 0: 000000000004fb81 (edge 3303, 2933000)

A capture unit that takes the read word one cycle later passes alone, and with mutant 11 the
reads during the capture return another entry's data::

   BENCH FAIL capture entry 9 read 3325ec2c during the capture, expected feebcde9 or the old ccec3425 (edge 397, 352000)

Why the two mutants still survive is argued here from the RTL. This is an argument, not a
proof, and the command's proof did not settle either of them.

- Mutant 11 makes ``u_capture3``'s read register load the macro's output in every cycle. The
  macro's output changes only on an edge where its chip enable is high. The capture unit
  loads ``capture_read_data`` two edges after the macro's read edge, and the wrapper's
  register then holds what it loaded on the edge after the read, which is the read's word
  with or without the mutant. ``read_macro`` changes only with a new request, which the
  slave sends only after the response, and a reset clears a read in flight. Nothing else uses
  the wrappers' outputs.
- Mutant 101 makes ``capture_finish`` equal ``capture_read_done``. The capture unit raises
  ``capture_read_done`` only for a read that it was given by ``capture_read_request``, which
  follows the same ``capture_fetch`` that sets ``capture_wait``. Both sides are cleared by
  the same ``core_reset | axi_clear``, and no new fetch can come before the response, so
  ``capture_wait`` is 1 in every cycle in which ``capture_read_done`` is 1.

Not run for this record: the gate-level and coverage checks with the new run.
