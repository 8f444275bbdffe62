Reads past the end of arrays
============================

Synthesis at 59 walk entries warns of twelve reads that can pass the end of
an array, where simulation gives x and the netlist any value. Ten arrays
hold 59 walk entries and are read with 6-bit indices, ``trk_stale`` holds 96
bits and is read with 7-bit walk numbers, and ``words`` is the lookup's event
queue of ten 64-bit words with a 4-bit index. Synthesis names
each array once, at its first read, so the other reads of the same arrays
were found in the source (``walk_key`` for a read beat, and four more of
``trk_stale``). Release 1.0.1 keeps the RTL's function, so the reads were
shown safe without changing it.

The warnings are listed, with the first as synthesis prints it, in the
tools' notes on reads past the end. The first in release 1.0's synthesis log
is the event queue's ``words`` (``rtl/iru_lookup_queue.v``, line 81), and
the last are ``arq_walk`` and ``arq_addr`` (``rtl/iru_walker.v``, line 1116,
now 1108).

Cause
-----

Three indices are ring pointers (``start_read``, ``arq_read`` and the event
queue's ``read_index``) that reset to 0 and wrap at the last entry, and
three are walk numbers made inside the design from vectors of 59 bits
(``head_walk``, ``write_walk``, ``l1_walk``). None can pass the end while
its value is used, but synthesis cannot follow that across registers. The
reads of ``trk_stale`` are already masked by a compare of the index with the
last entry. The reads indexed by a beat's ID (``walk_out``, ``walk_phase``,
``walk_slot``, ``walk_key``) can pass the end, but only for a beat with an ID
that no read has, and every use of their values then waits for ``r2_out``,
which the range compare holds at 0.

Fix
---

The ruled comment lines of the top, the invalidation engine and the walker
were removed (26b93f7), and nothing else in the RTL changed. The bench gained
bound checks, bound into the tracker, the walker and the output queues
(daf97b6), which assert each index below its array's size wherever the value
read is used. The tools' notes list the twelve warnings with the reason for
each (a44fe6a). Sign-off's bench does not compile the checks, because they
reach inside the design and the gate-level runs have no such modules.

Synthesis of the RTL without the ruled lines (``build/h6-rtlfix``, 4
threads, 77 s) gives the same twelve warnings, at the walker's new line
numbers, and a netlist equal byte for byte to release 1.0's ``synth.v``
(sha256 4c5d0619e567...), so the flow would rebuild the same layout.
Equivalence was not run, since no logic changed.

Results
-------

The twelve runs were built with the checks and run by the make target of
the bench (``build/h6-rtlfix/bounds/bench``, on a machine at a load of 13).
Each check was then made to fail once: a module bound into the top for this
record only, and not committed, forced the index past the end 20 cycles
after the first walk start of the ``lookup`` run (1,645 ns)::

    force iru_tb.dut.u_tracker.start_read = 7'd60;   // one line per index

.. list-table::
   :header-rows: 1

   * - index forced
     - first failure
   * - ``start_read`` = 60
     - 1,645 ns, start queue read pointer 60 past its 59 entries
   * - ``head_walk`` = 60
     - 1,907 ns, walk start of walk 60, past the 59 tracker entries
   * - ``write_walk`` = 60
     - 1,754 ns, install of walk 60 after a drop read of entry 60, past 59
   * - ``l1_walk`` = 60
     - 1,909 ns, key read of walk 60, past the 59 walk entries
   * - ``r2_walk`` = 60
     - 1,704 ns, beat of walk 60 taken as outstanding, past the 59 walk
       entries
   * - ``arq_read`` = 60
     - 1,645 ns, read queue pointer 60 past its 59 entries
   * - ``read_index`` = 12, event queue
     - 1,645 ns, queue read index 12 past its 10 entries

Each ended with ``Assertion failed`` and exit 1 before any other error.

Sign-off's bench check on the RTL without the ruled lines
(``build/signoff/h6-rtlfix-1``) passed all sixteen items, with the same
figures as before (10.82 cycles a miss, 17 cycles for 8 kills through a
reused slot)::

    PASS  bench        16 of 16 items passed, 1414 s

The twelve runs took 31.0 s of processor time together, within the 40 s
aimed at. Most of the 1,414 s was the build on a loaded machine. Sign-off's
design check (``build/signoff/h6-rtlfix-2``) passed 14 of 14 items.

.. list-table::
   :header-rows: 1

   * - run
     - before (release 1.0)
     - after
   * - synthesis warnings of reads past the end
     - 12
     - 12, each with its reason in the tools' notes
   * - synthesized netlist
     - sha256 4c5d0619e567
     - the same
   * - bound checks
     - none
     - 7, all passing in the twelve runs, each seen to fail
   * - twelve runs with the checks, make target
     -
     - all pass, 91.6 s wall time at a load of 13
   * - sign-off's bench check, processor time of the twelve runs
     - pass, 28.7 s
     - pass, 31.0 s (49 s of wall time at a load of 10 to 15)

Not checked
-----------

No beat with an ID of 59 or more is sent by the bench, so the mask on such a
beat is argued from the RTL, not seen in simulation. The checks run only at
the default 59 walk entries. The forced runs prove only that each assertion
fires on its index; that no index reaches the end otherwise rests on the
twelve runs. The layout was not rebuilt, because the netlist did not change.
