Third reverse map in the RTL
============================

Commit ff23883 replaces the reverse map of release 1.0 in ``iru_inval``
with the third design of the specification (Reverse map, Link engine,
Chain walk, Drain, Flush), and the lookup's drop of a kill of a way that an
install writes. The walk's writes wait in a queue of three words beside
each macro, the change decided for this release, whose head register
drives the macro. bf7177c and 6a70b5a shortened jobs and the end of a walk,
and 1248809 takes them back out, because the bench flushed on them (below).

Where the text left a choice, the RTL takes the following.

* Words that a job or a drain step reads are registered beside their
  macro before they are merged and checked, so a neighbour is written three
  cycles after its read rather than two. A job takes 5 cycles from its own
  word to its last write when no two accesses share a macro, a drain step 5.
  A job reads the heads of its new buckets in the cycle of its own word, so
  its two old heads are read a cycle after the other neighbours and its
  last write comes a cycle later, 6 cycles in all.
* The heads of a job's old buckets are read in the cycle after its new
  ones, on the class's one read port. The walk's head read takes the port
  in every other cycle.
* The walk's first read leaves through the walk's own address path from a
  register loaded with the head, not through the address register of its
  macro. It is made in the same cycle as in release 1.0.
* A failed check flushes one cycle after it is found. The failing word is
  never written, and what the cycle between does is rewritten by the flush.
* The own word read ahead is forgotten when a walk starts, and the walk
  gives the drain's first word from its last kill instead.
* The walk keeps its class, bucket and signature in registers of its own,
  since the next command may be decoded before its last writes.

Bench
-----

The bench was built from the working copy of the testbench while it was
being brought to the third design (``tb/iru_tb.sv`` at sha256 02c9fb72 for
ff23883). The array bound bench gave the same results, with no bound
failing.

.. list-table::
   :header-rows: 1

   * - run
     - ff23883
   * - ``lookup``, ``inval``, ``order``, ``stress``, ``parity``
     - pass
   * - ``reset_fab``, ``reset_min``, ``reset_sweep``
     - pass
   * - ``reset_core``
     - fail, an interrupt of old data after the reset, 128 page
       invalidations in 1,392 cycles against 1,289
   * - ``workload``
     - fail, 10.96 cycles a miss with page invalidations every 240 cycles
       against 10.82 without (more than 1%)
   * - ``sweep``
     - fail, 21 cycles for a chain of 8 kills against 9 + 8
   * - ``steady``
     - fail, 7 of 48 timed invalidations over 9 + L

From the ``steady`` run of ff23883::

    all classes: 48 invalidations, 1321 cycles, 841 of walk against 809 slots
    FIGURE inval_walk_cycles_per_kill 1.72
    FIGURE inval_page_walk_cycles_per_kill 1.25
    FIGURE inval_host_walk_cycles_per_kill 14.78
    FIGURE inval_s2_walk_cycles_per_kill 1.18
    back to back: 16 page invalidations, 1726 cycles to the wait, 236 kills, bound 2057
    FIGURE inval_backtoback_cycles_per_kill 7.31

The ``reset_core`` interrupt is old data of a page whose invalidation was
still walking when the core reset was asserted. All 64 entries of that
domain were installed in way 0 of a fresh cache, so the walk stalled on
every slot, and a hit on a slot not yet reached left in the first cycle of
the reset. The reference model moves its floor to the present version at a
core reset, so it takes no old data even in that cycle. Release 1.0's RTL
passes the same bench (``build/h7-rtl/r10``), since its walk had ended
before the reset. A run with printouts in the RTL showed the hit and the
reset::

    2220000 LTRACE hit set=23 way=0 key=01310013
    [2221000] ERROR: unexpected interrupt ... did=0131 (versions 6..6)
    2222000 LTRACE reset

The fixed cycles are those of release 1.0 (9, and 12 for a second-stage
page), and the walk cycles of all 48 exceed their slots by 4.0%. The timed
invalidations over their bound, and the two chains of ``sweep``, hold
killed slots that share one macro. Every killed slot is written during the
walk, and a write waits for a cycle in which the walk reads another macro,
so a chain of L kills in one macro takes about 2L - 3 cycles of walk with a
queue of three. The stall figure of the specification assumes the ways at
random. The ``sweep`` run's eight keys were installed in a fresh cache,
and the fill of ``steady`` appears to place the 16 entries of some pages
in one way.

bf7177c read a job's new heads one cycle earlier and wrote its own word
before its neighbours. Built with the testbench at sha256 fcb6417b, it
flushed the reverse map in ``inval`` (3 reports), ``parity`` and
``steady`` (reverse-map reports with no error injected), where ff23883
flushes in no run, so 1248809 returns to ff23883's engine. The cause was not found in the
time, and the engine-alone test below did not show it.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - registers
     - slack by the estimate
   * - release 1.0 (1e1a7fa)
     - 92,379
     - 26,202
     - -127 ps
   * - ff23883
     - 108,232
     - 30,570
     - -136 ps
   * - 6a70b5a
     - 109,475
     - 30,570
     - -137 ps

The worst path of the estimate is outside the engine in each. The count is
within the limit of 113,000, and about 12,000 cells over the specification's
96,200 with the write queues. A first version that flushed in the cycle of
a failed check missed by 230 ps on the path from the early read's slot
through the check to the write queues.

Engine alone
------------

A scratch testbench of ``iru_inval`` alone, not kept in the repository,
drove random installs and invalidations against a model of the shadow
cache and compared every chain with the heads after each quiet spell. Each
of its 12 runs at ff23883, with up to 1,322 installs and 1,276 kills, ended
without a chain error, a missed kill, a kill of an entry written after its
broadcast or an unexpected flush, and an armed injection flushed each time
it was taken. No walk stalled on a full write queue there, since its
ways are at random.

Not checked
-----------

The layout of the new engine, its walk loop and the head regions of the
floorplan; equivalence and the reset check; coverage and mutants.
