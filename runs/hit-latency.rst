Hit latency from the FIFO read
==============================

The requirement holds a hit to the output at most 7 core cycles after it
leaves the intake FIFO, without contention. The bench's ``lookup`` run
measured 10.5 core cycles for one hit, counted from the intake transfer on
``fab_clk`` and so including the clock crossing, and held it to 11 cycles.
That figure cannot be set against the limit, because the crossing is not
part of it.

The figure is now measured as the requirement states it, by the check
``iru_hit_latency`` in ``tb/iru_bounds.sv``, which is bound into ``iru`` and
runs in every run of the bench that CI builds with the bound checks
(``make ci-bounds``). It counts from the core cycle of the FIFO read that
released the MSI (``head_valid`` and ``head_ready`` high) to the first cycle
in which its interrupt is valid at ``irq_valid``, and asserts at most 7.

Judged hits
-----------

Items leave the pipeline in the order in which they entered cycle 0, and
interrupts leave the port in the order in which cycle 5 composed them, so
the check pairs reads with interrupts by order and needs no tag on the
data. A hit is judged when all of these hold:

* it was read from the FIFO and hit on its first pass, not from the replay
  buffer (a follower, a miss parked for a full tracker or a lookup marked by
  an install);
* the interrupt queue behind the output register was empty in every cycle
  from the read to the cycle before its interrupt;
* in those cycles ``irq_ready`` was never low while ``irq_valid`` was high.

The pipeline never stops once an item has entered cycle 0 (specification,
section Hit pipeline), so the output is the only place where a hit can wait
after its read. Waits before the read (room in the queues, kills, installs
and replays ahead of the FIFO head) come before cycle 0 and are not part of
the figure. A run in which no hit is judged fails.

Results
-------

.. list-table:: ``make ci-bounds BOUNDS_DIR=build/h11-lat/ci-bounds``, bench 41c5414, RTL 545ae74
   :header-rows: 1

   * - run
     - hits judged
     - left out
     - latency
   * - ``lookup``
     - 14
     - 0
     - 6
   * - ``inval``
     - 379
     - 0
     - 6
   * - ``order``
     - 176
     - 29
     - 6
   * - ``stress +seed=1``
     - 331
     - 404
     - 6
   * - ``parity``
     - 93
     - 0
     - 6
   * - ``reset_core``
     - 5
     - 2
     - 6
   * - ``reset_fab``
     - 282
     - 0
     - 6
   * - ``reset_min +seed=3``
     - 76
     - 34
     - 6
   * - ``reset_sweep``
     - 43
     - 0
     - 6
   * - ``workload``
     - 3,000
     - 0
     - 6
   * - ``sweep``
     - 528
     - 0
     - 6
   * - ``steady``
     - 1,172
     - 0
     - 6

All twelve runs pass, and every one of the 6,099 judged hits took 6
cycles, as the specification's pipeline puts ``irq_valid`` in cycle 6. The
469 hits left out waited behind older interrupts, at most 895 cycles in
``order``, where ``irq_ready`` is held low across an invalidation. The
workload run prints::

    hit latency from the FIFO read: 3000 hits judged, 0 left out for a wait at the output (at most 0 cycles)
      6 cycles: 3000 hits
    FIGURE hit_latency_fifo_cycles max 6
    FIGURE hit_latency_fifo_cycles typical 6
    FIGURE hit_latency_fifo_hits 3000

The cycles are those of the specification's hit pipeline. The bench's
10.5 cycles for the hit of ``lookup`` were split by a copy of the bench
that printed the times of its read and interrupt
(``build/h11-lat/bench-trace``). The MSI was taken at the fabric edge of
1990.758 ns, the FIFO read closed at the core edge of 1993.805 ns and the
interrupt was valid and taken at the edge of 1999.025 ns, while the bench's wait loop counted it
one edge later, at 1999.895 ns.

.. list-table::
   :header-rows: 1

   * - part
     - core cycles
   * - intake transfer to the edge that closes the FIFO read (phase
       between the clocks, two synchronizer stages, one more stage ahead of
       ``head_valid``)
     - 3.5
   * - FIFO read to ``irq_valid`` (cycles 0 to 6 below)
     - 6
   * - the bench's loop, which sees the transfer counted at the next edge
     - 1
   * - bench figure
     - 10.5

.. list-table::
   :header-rows: 1

   * - cycle
     - registers loaded at its end
   * - 0, FIFO read
     - ``c1_op``, ``c1_set``, ``c1_key``
   * - 1
     - tag and entry macros read
   * - 2
     - per-way hit, tag parity and entry word beside the macros
   * - 3
     - ``c4_pairs``, ``c4_hit``
   * - 4
     - ``c5_fields``, ``c5_hit``, ``c5_source_ok``
   * - 5
     - output register of ``u_port``
   * - 6
     - ``irq_valid`` high

Made to fail
------------

Two copies of the RTL were made outside the repository, with one register
stage (``build/h11-lat/rtl-stage1``) and two (``build/h11-lat/rtl-stage2``)
between the interrupt composed in cycle 5 and the interrupt queue and
output register, valid and data alike. The credits are unchanged, since an
interrupt in the new registers still holds its credit. Each was built with
the bench and the bound checks::

    make -f tools/sim.mk bench BENCH_DIR=build/h11-lat/bench-stage2 \
      BENCH_RTL="$(echo build/h11-lat/rtl-stage2/*.v models/*.v)" \
      BENCH_SRC="model/iru_model.sv tb/iru_tb.sv tb/iru_bounds.sv"

With two stages the check stops every
one of the twelve runs at its first judged hit, for example in ``lookup``::

    %Error: iru_bounds.sv:201: Assertion failed in iru_tb.dut.u_hit_latency.unnamedblk4: hit of key 01310005
      left the FIFO in cycle 2258 and was valid at irq_valid in cycle 2266, 8 cycles, over 7

With one stage every judged hit takes 7 cycles and the check passes, which
is the one cycle that the specification keeps for a register stage on the
set address. The bench's own bound fails there instead, in ``lookup``::

    hit latency 11.5 core cycles from the intake transfer
    ERROR: hit took 11.5 core cycles from the intake transfer

.. list-table::
   :header-rows: 1

   * - RTL
     - hit latency from the FIFO read
     - check
     - from the intake transfer (bench bound 11)
   * - 545ae74
     - 6
     - pass, 12 runs
     - 10.5, pass
   * - one more stage
     - 7
     - pass, 12 runs
     - 11.5, ``lookup`` fails
   * - two more stages
     - 8
     - fails in all 12 runs
     - not reached

The bench without the checks, as sign-off builds it, was run on the same
RTL after the event ``run_end`` was added to it (``build/h11-lat/bench``).
All twelve runs pass, and every line that they print is the same as in a
build of the bench before the change (``build/h10-tb/full3``), but for the
simulator's closing report.

A run that judges no hit was made by a copy of the checks whose queue
input was tied high, so that every hit counts as waiting
(``build/h11-lat/bench-none``, ``lookup`` only). The run fails at its end::

    hit latency from the FIFO read: 0 hits judged, 14 left out for a wait at the output (at most 6 cycles)
    %Error: iru_bounds.sv:243: Assertion failed in iru_tb.dut.u_hit_latency.unnamedblk7: no hit was judged for its latency from the FIFO read

The bench's bound of 11 cycles from the intake transfer is kept as it is.
Since its loop adds a cycle, it holds the design to 10 cycles from the
transfer, and a design with the specification's spare register stage
fails it although it meets the requirement.

Not checked
-----------

The check runs at the default 59 walk entries and on the RTL only, since
sign-off's bench and the netlists hold no bound checks. The copies move the
output, not the set address. The crossing is not part of the requirement's
figure and has no bound of its own besides the bench's.
