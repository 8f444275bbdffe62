Reverse map of doubly linked chains
===================================

The reverse map of the frozen RTL linked each install at the head of its
chains and left stale links behind, so that a walk that met a reused slot
fell back to a sweep of 256 rows (review case C5). The bench's ``sweep``
run failed on it: a chain through a reused slot took 273 cycles for 8
kills. Commit f829a59 replaces it with the doubly linked chains and the
link engine of the specification's Reverse map section, 1e1a7fa drops the
MSI data bits that the interface ignores, and 1247436 holds tag sweeps for
interrupt room.

The bench was first built from commit 27a24c9's testbench and reference
model, which still expected the old reverse map, and then from e7b8fab's,
which follows the new one, both against the RTL of 1247436. The figures of
564586a are those of the testbench's description and of sign-off's run
final-g.

.. list-table::
   :header-rows: 1

   * - run
     - RTL at 564586a
     - bench 27a24c9
     - bench e7b8fab
   * - ``sweep``, chain through a reused slot
     - 273 cycles, 8 kills, fail
     - 17 cycles, 8 kills, pass
     - 17 cycles, 8 kills, pass
   * - ``sweep``, fresh chain
     - 17 cycles, 8 kills
     - 17 cycles, 8 kills
     - 17 cycles, 8 kills
   * - ``workload``
     - 10.82 cycles a miss, 59 walks
     - 10.82 cycles a miss, 59 walks
     - 10.82 cycles a miss, 59 walks
   * - ``steady``
     -
     -
     - pass, 10.87 cycles a miss, 4.11 cycles a kill, 0.062 extra kills
   * - ``parity``
     - pass
     - fail (see below)
     - pass
   * - every other run
     - pass
     - pass
     - pass

The ``parity`` run of 27a24c9 injects a reverse-map error into a word of
way 5, 6 or 7 and expects its report (``model.expect_parity(5, high_set, 8,
high_way)``). A second injection goes into the word of key 1300's slot, and
the walk of the following invalidation meets it and flushes. The flush
rewrites every word empty, the first one unread, so that report never
comes, and the run reports "outcomes still owed" at each later drain, where
the owed item is that expectation. Every MSI got its interrupt, which a run
with printouts in the RTL showed. The run of e7b8fab expects the flush.

Synthesis at 59 walk entries, ``build/h-rtl``::

    Note: [FLOW-040] 92379 cells, 26202 of them registers, area 35254.3;
    the clock of 870 ps is missed by 127 ps, at clk, fab_clk by 53 ps, by an
    estimate of the layout

.. list-table::
   :header-rows: 1

   * - figure
     - route-g's synthesis
     - 1e1a7fa
   * - cells
     - 87,505
     - 92,379
   * - registers
     - 24,431
     - 26,236
   * - estimated clock miss
     - 120 ps (reset to ``axi_arvalid``)
     - 127 ps (the same path)

The cells are 7,379 over the plan of 85,000 and 20,621 under the limit of
113,000. Layout, sign-off timing, coverage and mutants were not run on the
new RTL.
