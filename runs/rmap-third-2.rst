Third reverse map with dead lists in flops
==========================================

The first build of the third reverse map (ff23883, with its engine restored
at 1248809) failed four bench runs, for the causes that the design review
lists as B1 to B4. Four commits change ``iru_inval`` to the specification's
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
specification's sixth review gives it. b63bc4f lets the early read of the
next operation's own word leave in the last cycle of the operation before
it, and 545ae74 keeps the walk's raw next address out of the selects of the
write registers.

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

On 52b7d3f ``workload`` still missed its bound, at 10.93 cycles a miss
against 10.82 and the 10.928 that 1% allows (release 1.0 gives 10.92). With
printouts in the engine the link queue was full for 256 cycles of the miss
phase, so installs waited for room. The gap from the end of one job to the
start of the next was one cycle in most cases, but 3 or 5 cycles in about
170 of 1,260, where the early read of the next job's own word had found no
free cycle of its macro before the job ended. b63bc4f also lets that read
leave in the job's last cycle when a job or drain step follows, and the
misses take 10.91 cycles.

Synthesis's timing of its own netlist showed that a register beside a macro
still took a new walk write when the walk did not read that macro in the
same cycle, which put the walk's raw next address into the select of all 72
data and address bits. The latest path through a macro's output ran from
the macro of way 4 through the next field's valid bit to ``addr_q`` of way 2
and was 27 ps short on b63bc4f (84 ps on 52b7d3f). In 545ae74 a register
takes a write only when it is empty or no walk read can come in that cycle
(a stall, no next link, or a full kill queue), all known from registers, and
the same report gives 118 ps to spare, to a macro's address pin.

Bench
-----

The bench was built at -O0 from the committed testbench (8fac2c0, sha256
31114387 of ``tb/iru_tb.sv``) and model (bedfc72, sha256 31a46fa2) for
545ae74, and from the testbench and model before them (2d8a082d, b4f3279e)
for ff23883. The model's change judges only outcomes taken at the edge at
which ``rst_n`` falls. The times are wall-clock seconds of the -O0 build
with four runs in parallel, so they are about three times sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - ff23883
     - 545ae74
     - time, s
   * - ``lookup``, ``inval``, ``order``, ``stress``, ``parity``
     - pass
     - pass
     - 18.6, 60.6, 21.3, 28.8, 37.6
   * - ``reset_fab``, ``reset_min``, ``reset_sweep``
     - pass
     - pass
     - 5.4, 33.1, 29.4
   * - ``reset_core``
     - fail, 1,392 cycles for 128 invalidations, an old interrupt
     - pass, 1,280 cycles against 1,289, longest 10
     - 11.1
   * - ``sweep``
     - fail, 21 cycles for each chain of 8 kills
     - pass, 17 and 17
     - 14.1
   * - ``steady``
     - fail, 7 of 48 over 9 + L
     - pass
     - 85.2
   * - ``workload``
     - fail, 10.96 cycles a miss
     - pass, 10.91 cycles a miss
     - 39.3

From ``steady`` on 545ae74::

    all classes: 48 invalidations, 1334 cycles, 854 of walk against 854 slots, 479 kills of which 1 extra, 376 of other keys in the chains
    back to back: 16 page invalidations, 422 cycles to the wait, 235 kills, bound 2035
    host entry 0123 and its aliases: 19 slots, 28 cycles, 4 kills, 3 extra

.. list-table::
   :header-rows: 1

   * - figure
     - ff23883
     - 545ae74
   * - ``inval_cycles_per_kill``
     - 2.70
     - 2.78
   * - ``inval_page_cycles_per_kill``, host, second-stage
     - 1.86, 22.78, 2.00
     - 1.74, 25.06, 2.20
   * - ``inval_backtoback_cycles_per_kill``
     - 7.31
     - 1.80
   * - ``miss_interval_inval_cycles`` (``workload``, 10.82 without)
     - 10.96
     - 10.91

The timed invalidations are drawn anew whenever the engine's timing moves
the fill, so the per-kill figures of the classes move with the draw. Every
timed walk of 545ae74 takes one cycle a slot (854 for 854).

The host entry 0x0123 case passes on 545ae74 by its draw, not by design.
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
the write back by the registered failure, was run on top of 52b7d3f and of
b63bc4f. Drain steps fell from 4.2 to 2.8 cycles and jobs from 5.9 to 5.6
(measured on 8ccf262 with and without the change), and 600 registers went.
On 52b7d3f the misses did not speed up (10.97 cycles in ``workload``), and
gaps of 3 or 5 cycles before a job came about 310 times against 167, since
the shorter operations left the next job's early read fewer free cycles. On
b63bc4f they took 10.89 cycles. Both times ``steady`` failed on the
host entry 0x0123 case above (33 and 31 cycles against 29), so the change
was not committed. Synthesis of the change on 8ccf262 gives 100,701 cells and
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
   * - 545ae74
     - 103,284
     - 29,911
     - 29,423
     - -133 ps

The scanned counts are the registers less the 488 that are not on a ``clk``
chain in ff23883, which the change does not touch, so 545ae74 needs 1,962
flops on each of 15 chains, within 1,980. The scan stitch itself was not
run. The worst path of the estimate lies outside the engine in each build
(from the core reset's synchronizer to ``axi_arvalid`` for 545ae74). The
slack of the estimate moves by about 20 ps between builds that differ in a
few gates.

Synthesis's own timing of its netlist, which estimates wires from the area
and leaves high-fanout buffers to layout, still finds the engine's schedule
short. Its latest path into the registers beside the macros starts at
``op_live`` and runs through the choice of the operation's first accesses
and the write data select to ``wd_q``, 107 ps short on 545ae74 (126 ps to
``addr_q`` on 52b7d3f). That path was not changed here.

Not checked
-----------

The flow beyond synthesis and the scan stitch, equivalence, the reset
check, coverage and mutants, and the sign-off bench. The bench's bound for
the host entry 0x0123 case counts only valid entries, while the slots that
back-to-back invalidations leave linked lengthen its walk, so that case can
fail on another draw.
