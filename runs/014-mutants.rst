Run 014: mutants of both levels
===============================

The sign-off command's mutant check was run on both levels with the ten bench runs
(``signoff run signoff/NAME.toml --only bench,mutants``, 8 jobs). The tile is tested where
it stands, as ``dut.u_tile0`` to ``u_tile7`` of the top's bench.

The first tile run gave the tile's bench only the workload run, and 23 of the 30 mutants
over all modules were caught (76.7%, against 85%). Six survivors changed lag sums or their
snapshots and three held a slice's valid at 1. The workload reads about 40 of the 384 sums
of each window, and only every fourth sum had its high word read, so most lag sums were
never compared. The tile's bench now has all ten runs, and the gaps run reads both words of
every sum of every window. The tile then caught 30 of 30 and 20 of 20.

::

   PASS  mutants      2 of 2 items passed, 142 s      (tile)
   PASS  mutants      2 of 2 items passed, 288 s      (top)

Two mutants of the top survive. Each is argued below to change no output, but the
command's proof did not settle them, so they stay listed. A third, the load of slice 40's
codes in ``u_lms.u_codes`` with its write enable stuck at 1, was first listed here with the
argument that it loads only a code's own value. That was wrong. The load then also fires
while the walk or a refresh stands at slice 40 without writing, and takes the code plus the
head of the correction queue, which is left over from an earlier walk and is not reset. The
check now reports it caught by the ``axi_reset`` run (run 022).

===================================================  ===========================================
Survivor                                             Why no run can see it
===================================================  ===========================================
``u_capture3.read_pending`` stuck at 1               the wrapper's read register then also loads
                                                     in the cycles after a read, but the capture
                                                     unit takes the word on the edge after the
                                                     register's first load, before any later one
``u_regs.capture_wait`` stuck at 1 in                the capture unit returns a done pulse only
``capture_wait & capture_read_done``                 for a request that regs is waiting for, and
                                                     an AXI or core reset clears both sides in
                                                     the same cycle
===================================================  ===========================================

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Tile, caught of 30 (all)        23            30
Tile, caught of 20 (control)    not reported  20
Top, caught of 30 and of 20     passed        passed, 2 survivors
==============================  ============  ============

Not run: the command's coverage check, which comes with the RTL freeze.
