Third reverse map with dead lists in flops
==========================================

The first build of the third reverse map (ff23883, with its engine restored
at 1248809) failed four bench runs, for the causes that the design review
lists as B1 to B4. Two commits change ``iru_inval`` to the specification's
answer. 8ccf262 holds each class's dead list in a queue of 16 slot numbers
in flops, so a walk no longer writes the word of a slot that it cuts out of
its chain, and each macro has one write register again in place of the
queue of three. A kill that finds its dead list full leaves its slot linked
and is passed over as a kept slot. The drain pops the queue in order, checks
only parity and linked, and unlinks the slot from its other chain. It gives
way to a walk of its own class, so back-to-back invalidations run walk after
walk. 52b7d3f adds the walk's two spare write registers, decides the stall
from registers alone, and holds the drain only while no job is queued and
the earliest pending walk or command is of the drain's class, as the
specification's sixth review gives it.

Cause and fix
-------------

In ``sweep`` every killed slot lies in way 0, and in ff23883 each one was
written beside the macro that the walk read in every cycle, so the write
queue filled and a chain of 8 kills took 21 cycles. With the killed words
left unwritten, both of the run's chains take 17 cycles, the bound of 9 + 8.
In ``reset_core`` each of the 128 back-to-back page invalidations waited for
the drain of the one before it. Now the drain waits behind them, and the
longest takes 10 cycles against 9 + 2. The interrupt of old data that
``reset_core`` reported on ff23883 came from a walk that stalled on 64 kills
in one macro when the reset arrived. The run passes on 8ccf262 with the
bench and model of that time (sha256 2d8a082d of ``tb/iru_tb.sv``), so that
walk is taken to end before the reset now, but no printout confirmed it.

A first version of the single register stalled the walk whenever a write
found its macro's register full, even where the walk read another macro in
that cycle, and 10 of the 48 timed ``steady`` invalidations went over
9 + L by one or two cycles. Deciding the stall on the address of the walk's
next read (8ccf262) left two, in a run whose model was a working copy with
the reset-edge change that the bench's notes describe. One was the shortest
case that the specification describes (a kept slot, a kill, two kept slots
of the same macro, then a read of it again)::

    invalidation 40 class 2: 20 slots, 19 of other keys, 30 cycles, 21 of walk, 1 kills, 0 extra
    [60807000] ERROR: invalidation 40 (class 2, key 0000015d2) of a chain of 20 slots took 30 cycles, over 29

The other walked two slots left linked by a page of 18 valid entries, whose
last two kills had found the dead list full (section below).

The spare registers of 52b7d3f take such a write, and the stall now depends
on registers only, so no address of the walk's loop enters it. No timed
invalidation of ``steady`` stalls on 52b7d3f.

Bench
-----

The bench was built at -O0 from the committed testbench (8fac2c0, sha256
31114387 of ``tb/iru_tb.sv``, model sha256 b4f3279e) for 52b7d3f, and from
the testbench before it (2d8a082d) for ff23883. The times are wall-clock
seconds of the -O0 build with four runs in parallel, so they are about
three times sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - ff23883
     - 52b7d3f
     - time, s
   * - ``lookup``, ``inval``, ``order``, ``stress``, ``parity``
     - pass
     - pass
     - 11.4, 58.5, 18.5, 28.1, 33.4
   * - ``reset_fab``, ``reset_min``, ``reset_sweep``
     - pass
     - pass
     - 4.7, 31.3, 35.2
   * - ``reset_core``
     - fail, 1,392 cycles for 128 invalidations, an old interrupt
     - pass, 1,280 cycles against 1,289, longest 10
     - 8.8
   * - ``sweep``
     - fail, 21 cycles for each chain of 8 kills
     - pass, 17 and 17
     - 32.1
   * - ``steady``
     - fail, 7 of 48 over 9 + L
     - pass
     - 64.9
   * - ``workload``
     - fail, 10.96 cycles a miss
     - fail, 10.93 cycles a miss
     - 32.0

From ``steady`` on 52b7d3f::

    all classes: 48 invalidations, 1295 cycles, 815 of walk against 815 slots, 485 kills of which 1 extra, 331 of other keys in the chains
    back to back: 16 page invalidations, 450 cycles to the wait, 248 kills, bound 2091
    host entry 0123 and its aliases: 17 slots, 26 cycles, 4 kills, 3 extra

.. list-table::
   :header-rows: 1

   * - figure
     - ff23883
     - 52b7d3f
   * - ``inval_cycles_per_kill``
     - 2.70
     - 2.67
   * - ``inval_page_cycles_per_kill``, host, second-stage
     - 1.86, 22.78, 2.00
     - 1.86, 23.12, 2.00
   * - ``inval_backtoback_cycles_per_kill``
     - 7.31
     - 1.81
   * - ``miss_interval_inval_cycles`` (``workload``, 10.82 without)
     - 10.96
     - 10.93

``workload`` still fails by 0.01 cycles over its 1%, where release 1.0 gives
10.92. On 8ccf262 with printouts in the engine, the jobs of that run took
5.9 cycles on average from their own word to their end and the drain steps
4.2. On the B3 build below, the link queue was full for 324 cycles of the
miss phase, with 11 or 12 jobs queued at the broadcasts late in it, so
installs waited for room. The queue was not counted on 52b7d3f itself.

The host entry 0x0123 case passes on 52b7d3f by its draw, not by design.
The 16 back-to-back page invalidations kill about 240 slots with their dead
list full, and these stay linked until reused, as the specification says. A
walk of their host bucket visits them, while the bench's bound of 9 + L
counts only valid entries. On the B3 build below the same case drew a
bucket with four such slots and took 33 cycles against 29. A printout of
that walk showed 24 slots visited for 20 valid, no stall, and six of the
visited slots killed earlier with their dead list full.

Merge on the raw read (B3), not committed
-----------------------------------------

A build that merges and checks each word of a job or drain step as it
leaves its macro, loads it into the write register unconditionally and holds
the write back by the registered failure, was run on top of 52b7d3f. Drain
steps fell from 4.2 to 2.8 cycles and jobs from 5.9 to 5.6, and 600
registers went. The misses did not speed up (10.97 cycles in ``workload``),
and ``steady`` failed on the host entry 0x0123 case above, so it was not
committed. The job and drain figures were measured on 8ccf262 with and
without the change. Synthesis of the change on 8ccf262 gives 100,701 cells and
29,159 registers. Its path from the macro's clock through the merge and the
parity to the write register arrives at 754.6 ps against 813.4 ps required,
with a macro access of 239.8 ps and a parity chain of 11 exclusive ORs
rather than 6. The latest path through a macro's output ends at the
reported slot after the role checks, with 6.0 ps to spare.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - registers
     - scanned ``clk`` flops
     - slack by the estimate
   * - ff23883
     - 108,232
     - 30,570
     - 30,082
     - -136 ps
   * - 8ccf262
     - 104,747
     - 29,759
     - 29,271
     - -136 ps
   * - 52b7d3f
     - 104,707
     - 29,911
     - 29,423
     - -153 ps

The scanned counts are the registers less the 488 that are not on a ``clk``
chain in ff23883, which the change does not touch, so 52b7d3f needs 1,962
flops on each of 15 chains, within 1,980. The scan stitch itself was not
run. The worst path of the estimate lies outside the engine in each build
(from ``msi_addr`` to the intake FIFO for 52b7d3f).

Not checked
-----------

The flow beyond synthesis and the scan stitch, equivalence, the reset
check, coverage and mutants, and the sign-off bench. ``workload`` fails.
