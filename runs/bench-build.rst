Bench build time and the core reset's edge
==========================================

Both changes were checked on the RTL of 1248809 (the engine of ff23883),
with the bench built by ``make -f tools/sim.mk bench-build`` at
``BENCH_JOBS`` = 4 from copies outside the repository.

Build time
----------

Verilator copies every task and function into each call. With all twelve
runs called from one process, the C++ of the runs was one coroutine of
396,765 lines in a file of 27 MB. 8fac2c0 keeps the functions that use no
bench state out of line and forks each run as a process of its own. The
largest function is then ``inval`` with 45,297 lines. Verilator refused
the same comment on tasks, which use the bench's variables
(``Unsupported: External variable referenced by non-inlined
function/task``).

.. list-table::
   :header-rows: 1

   * - bench
     - wall time
     - processor time
     - memory
   * - 749b623
     - 35.7 min
     - 2,294 s
     - 3.1 GB
   * - 8fac2c0
     - 3.7 min
     - 649 s
     - 0.75 GB
   * - bedfc72
     - 3.3 min
     - 526 s
     - 0.75 GB

Other builds shared the machine in both. Every line that each of the
twelve runs printed was the same before and after, but for Verilator's
closing report. Eight runs pass, and ``reset_core``, ``workload``,
``sweep`` and ``steady`` fail as before::

    reset_core             FAIL    3.43 s
    workload               FAIL   12.49 s
    sweep                  FAIL    4.60 s
    steady                 FAIL   25.50 s
    FIGURE miss_interval_inval_cycles 10.96

The core reset's edge
---------------------

``reset_core`` reported an interrupt of old data at 2.2 us. A copy of the
bench with printouts gave::

    2220.0050 ns TRACE posedge, cycle 2551, rst_n=1 irq_valid=0 irq_ready=1
    2220.8750 ns TRACE rst_n asserted, clk=1, cycle 2552, floor 0, cur 5
    2220.8750 ns TRACE model floor moved to 6
    2220.8750 ns TRACE posedge, cycle 2552, rst_n=0 irq_valid=1 irq_ready=1
    2220.8750 ns TRACE irq taken at posedge, cycle 2552, rst_n=0, floor 6, cur 6, did=0131 dest=421a0013
    2221.7450 ns TRACE posedge, cycle 2553, rst_n=0 irq_valid=0 irq_ready=1

The bench lowers ``rst_n`` in the time step of the edge of cycle 2,552,
after that edge, and the model moved its floor to the reset's empty
configuration before the interrupt sink handled the transfer sampled at
the same edge. The interrupt left before the pin fell, and its data was of
a page whose invalidation was still walking, with its wait not completed,
which the interface allows. bedfc72 judges an outcome taken at that edge by
the floor and versions from before the reset, and every later edge by the
reset's floor.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_core`` before
     - ``reset_core`` after
   * - 1248809
     - unexpected interrupt, and 1,392 cycles against 1,289
     - 1,392 cycles against 1,289
   * - 6a70b5a
     - two unexpected interrupts
     - pass
   * - RTL copy with ``irq_valid`` not forced by ``rst_n``, bench copy
       lowering it half a cycle after an edge
     -
     - unexpected interrupt at the first edge after the pin (2,239 ns)
   * - RTL copy whose clear sweep writes only set 0 after the first
     -
     - unexpected interrupt of the first MSI after the reset (2,246 ns)

The other eleven runs print the same lines with the corrected model. The
first bad input gave no failure on the unchanged bench, because no
interrupt was waiting at the one edge after the pin at which it could be
taken, so the bench copy holds ``irq_ready`` low before the reset.

On 8ccf262, committed meanwhile, the bench at bedfc72 passes ten runs.
``workload`` gives 10.93 cycles a miss against 10.82, and ``steady`` has
two host invalidations one and two cycles over ``9 + L``.

Not checked
-----------

Sign-off's bench check was not run, so its own build time is not measured.
The build was not timed on a quiet machine. Coverage and mutants were not
drawn.
