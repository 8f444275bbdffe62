Bench cases for the survivors of the mutant draw
================================================

The draw on RTL 545ae74 with bench a30c52b (``build/signoff/h9-tb-mut-2``)
caught 26 of 30 mutants and 16 of 20 in control logic, against the 26 and
14 required. Eight survived. Each was judged from the RTL lines that the
draw names, and its line was changed in a copy of the RTL outside the
repository (``build/h10-mut/rtl-NN``). Where the draw's netlist applies the
change to part of an expression only, the copy does the same. Bench cases
were then written from the specification for the three survivors that
change an outcome the specification fixes, and the bench was built against
each copy and against the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - case
     - caught on its copy
   * - 2
     - the pipeline kill's exclusion of the way that an install writes
       while the lookup is in cycle 2 loses way 2
     - ``parity``, the install one cycle behind the lookup of a bad tag,
       placed by the two interrupts, with the tag in each way
     - yes: the new key in way 2 killed, 2 reads of its guest entry
       against 1
   * - 98
     - a second-stage broadcast is not announced a cycle ahead to the
       install's drop
     - ``sweep``, installs around the broadcast of a guest-page and a
       second-stage invalidation of their page, the latest interrupt of
       old data held to 3 cycles after the guest page's
     - yes: old data 11 cycles after the acceptance against 7
   * - 22
     - replay entry 2, while ready, takes the fault reason of a later walk
       on its tracker entry
     - ``order``, followers made ready while a tag sweep holds cycle 0,
       each behind a walk that ends with fault reason 2 on the entry that
       it waited for
     - yes: a fault record of reason 2 for a follower owed an interrupt
   * - 23
     - bits 3 and 4 of the neighbour positions reloaded in every cycle
     - none
     - no port event moves
   * - 26
     - the merge into the page chain's previous slot ignores the next
       slot's update when both are one word
     - none
     - equivalent for chains without a cycle
   * - 93
     - the walk context's read of its upper half enabled in every cycle
     - none
     - equivalent
   * - 104
     - an early read's returning word taken without its address compared
     - none
     - no port event moves
   * - 109
     - the early read of the next job made while a walk falls due first
     - none
     - no port event moves

The cases of 2 and 98 came first (5d858b2), and the case of 22 after the
draw below (609acfa). Each passes against the unchanged RTL, and all twelve runs pass
there with them, built by the simulator at ``-O1``. Against the copies, the
cases fail with::

    [49424000] ERROR: an install 1 cycles behind the lookup of a bad tag in way 2: 2 reads of 8100002619f0, expected 1
    [34438000] ERROR: an install of old data left 11 cycles after a second-stage invalidation of its page, more than 3 after the latest for a guest page (7)
    [20995000] ERROR: unexpected fault record reason 2 did=0131 index=050a rid=46b8 (versions 29..33)

The D13 case had not caught survivor 2 because it meets each way at one
offset, and the offsets cross the lookup's read at different ways. The
interrupts show the install's distance from the lookup, which the new case
steers to 1 for each way. Against 545ae74 the lookup's interrupt moves by
one cycle from try to try with the install's fixed, so the 8 ways took 13
tries. Survivor 98 keeps an install that is written in the broadcast cycle
of a second-stage invalidation. The walk kills that entry before the
completion, so the interface's rule on old data is kept, but the
specification drops such an install, and the interrupt of old data leaves
one cycle later than any that it allows.

Survivor 22 needs a ready follower left unserved while a new walk on its
tracker entry ends with a fault. The draw's netlist applies it to replay
entry 2 alone, as the signal that it names shows. The case fills all
tracker entries but one with walks held at their descriptor reads, so that
a miss of a domain without a slot takes the entry freed by the follower's
walk, and times the release of that walk's install and the miss from the
start of a tag sweep, which it learns from hits held back by the sweep.
One more follower of a held walk is parked before each of the 15 tries,
and a copy with the change in an entry chosen at run time failed at one
try for each of entries 0 to 14, while the unchanged RTL passed.

Survivors left
--------------

To look for an effect at the ports, the bench was built with every transfer
at the ports printed with its cycle (commands, interrupts, events, AXI
addresses and beats), against the unchanged RTL and the copies of 23, 104
and 109, and the twelve runs were compared line by line. No transfer moves
by a cycle in any run, 96,895 lines in all.

* 23: the draw's mutant reloads bits 3 and 4 alone, which come from the
  operation's own word and do not change until the next operation starts.
  A first copy that reloaded the whole register lost the old head's update
  and flushed in eleven runs, which is not the drawn mutant.
* 26: the two positions name one word only when the previous and the next
  slot of one page chain are the same slot, a chain of two slots linked to
  each other both ways, which no sequence of operations makes. A corrupt
  word that made it would fail parity first.
* 93: the composer takes the context word only in the cycle after its
  request, whose read is enabled anyway.
* 104: the compare matters only when an early read returns after a later
  early read of another slot has left. A walk discards the early copy, and
  the drain step after it reads the same slot again, whose word the walk
  does not write, so no such pair was found.
* 109: the extra early read is discarded when the walk starts and costs no
  cycle of any operation that the ports see, the ``workload`` run with
  jobs queued at its broadcasts included.

Draw and coverage
-----------------

One draw and one coverage run were made with the bench of 5d858b2 on RTL
545ae74, each after ``free -g`` showed at least 16 GB available::

    PASS  mutants      2 of 2 items passed, 659 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 191 s

.. list-table::
   :header-rows: 1

   * - bench
     - mutants, all
     - mutants, control
     - lines
     - branches
     - folders
   * - a30c52b
     - 26 of 30
     - 16 of 20
     - 98.83%
     - 98.48%
     - ``h9-tb-mut-2``, ``h9-tb-cov-2``
   * - 5d858b2
     - 27 of 30
     - 17 of 20
     - 98.83%
     - 98.48%
     - ``h10-mut-1``, ``h10-cov-1``

The draw names the same mutants, and 2 and 98 are now caught by
``parity`` and ``sweep``. It was made before the case of survivor 22, and
no second draw was made, so that case is shown on its copy alone. The new cases reach no line that the runs did
not reach before. The two cases add about 9,200 cycles to ``parity`` and
3,000 to ``sweep``. The draw's runs of the mutated netlist took 55 s of
wall time for the twelve on a machine loaded by a whole sign-off run, with
``parity`` at 6.8 s and ``sweep`` at 5.7 s. Sign-off's bench check of
5d858b2 (``build/signoff/h10-bench-1``) passed all twelve runs in 34.7 s
of processor time on the same loaded machine, ``parity`` 4.7 s and
``sweep`` 3.8 s, within the 40 s allowed. The case of survivor 22 adds
about 8,000 cycles to ``order``. The same check of 609acfa
(``build/signoff/h10-bench-2``) passed all twelve runs in 44.6 s and noted
them over 40 s. ``order`` took 2.6 s against 1.7 s, but every other run
took 20% to 50% longer than an hour before with no change to it, at a load
average near 4 from other work, so the share of the three cases is taken
from their cycles instead: about 20,400 of the 444,411 that the twelve
runs simulate, under 5%. No run was shortened to make room for them.

A later draw with the bench of 4e6d9ee (which has the case of survivor 22),
made by CI's mutant run in a clean clone (``ci-mutants``, 457 s), names the
same mutants and leaves survivors 23 and 26 among all mutants and 93, 104
and 109 in control logic, so 28 of 30 and 17 of 20 are caught::

    PASS  mutants      2 of 2 items passed, 457 s
        note: survivor 23 (all): rtl/iru_inval.v:1131: u_inval.op_start stuck at 1 ...
        note: survivor 26 (all): rtl/iru_inval.v:677: u_inval.pos_valid[1] stuck at 0 ...
        note: survivor 93 (control): rtl/iru_walker.v:999: u_walker.sel_r2 stuck at 1 ...
        note: survivor 104 (control): rtl/iru_inval.v:1029: ... == ahead_slot' stuck at 1 ...
        note: survivor 109 (control): rtl/iru_inval.v:799: u_inval.walk_wanted stuck at 0 ...

Its percentage lines were not printed in that log, so the counts above are
taken from the survivors that it lists against the 30 and 20 drawn.
