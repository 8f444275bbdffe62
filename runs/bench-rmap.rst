Bench on the doubly linked chains
=================================

The bench was brought to the reverse map of the specification's Reverse
map section and given a ``steady`` run, then checked in sign-off against
the RTL of 1247436 with the testbench of 21ee978. The ``sweep`` run, kept
out of sign-off while it failed, now passes and joins it, and the two
``stress`` runs became one, so the sign-off bench holds twelve runs.

The first mutant draw (``build/signoff/h-tb-mut-1``, bench 4f0d8eb)
failed::

    FAIL  mutants  1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught

Two survivors changed outcomes that the ports can reach. The table base
register of a domain slot that takes the GTB field of every command was
never read, since no run walked through slots 7 to 14, and tracker entry 46,
which never clears its stale bit on a restart, was never made stale. The
``lookup`` run now walks through slots 7 to 14 after later commands, and
the ``order`` run invalidates a host entry that a walk on every tracker
entry holds. The third draw added three second-stage reports behind six
fault records that fill the event queue, for a control mutant that sent a
walker report over a waiting one.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all drawn
     - control
     - result
   * - ``h-tb-mut-1``
     - 4f0d8eb
     - 24 of 30
     - 16 of 20
     - fail
   * - ``h-tb-mut-2``
     - b3779b2
     - 26 of 30
     - 16 of 20
     - pass
   * - ``h-tb-mut-3``
     - 21ee978
     - 26 of 30
     - 17 of 20
     - pass

Coverage (``build/signoff/h-tb-cov-1``, b3779b2) passes at 99.4% of lines
and 98.6% of branches. Design and bench (``build/signoff/h-tb-bench-1``,
21ee978) pass, the twelve runs taking 28.7 s against the 40 s aimed at::

    PASS  bench  16 of 16 items passed
    figures: bench_fresh_chain_cycles=17 bench_reused_chain_cycles=17
    bench_steady_miss_interval_cycles=10.87 bench_inval_cycles_per_kill=3.96
    bench_inval_host_extra_kills=0.125 bench_inval_fixed_cycles=12

The ``steady`` run was seen to fail twice on purpose: against the RTL of
564586a (339 errors, sweeps of about 300 cycles and kills outside the
invalidated bucket), and with a temporary line that armed a reverse-map
injection before its eleventh timed invalidation (670 errors, the flush's
unexpected report and kills of other buckets).

Not run: gate-level simulation of the new runs, which the whole sign-off
run does. The seven survivors and the reasons for each are in the
testbench's description.
