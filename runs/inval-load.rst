Misses under page invalidations
===============================

The specification claimed that the link engine, left 39% of its cycles by
installs at one every 10.8 cycles, sustains a page invalidation of 16
entries every 240 cycles with misses at most 1% slower. The ``workload``
run checks that on its own stimulus, and release 1.4 passed the check at
869.5 ps. Two measurements show that the design does not meet the claim,
at either grade.

The claim's stream
------------------

The ``inval_load`` run (52a446b) offers the claim's stream: one domain with
every page's second-stage translation cached, reads answered 300 cycles
after their AR handshake, the intake kept full so that every walk entry
stays busy, keys 16 to a guest page spread over the shadow sets so that
each page keeps its 16 entries, then 24,000 cycles of misses alone and
24,000 cycles with a guest-page invalidation every 240 cycles of the page
whose 16 entries completed last. It reads no descriptor and restarts no
walk. The figures are the same at 869.5 and 800 ps, with the walker of
458dc1d and with that of d9773d4 (the stream makes no fill):

.. list-table::
   :header-rows: 1

   * - stream
     - misses alone
     - with invalidations
     - slower
   * - 16 entries a page (the claim)
     - 10.80 cycles
     - 12.89 cycles, 98 invalidations
     - 19.39%
   * - 20 entries a page
     - 10.80
     - 11.86, 91 invalidations
     - 9.89%
   * - 25 entries a page
     - 10.80
     - 11.59, 81 invalidations
     - 7.39%
   * - 30 entries a page
     - 10.80
     - 11.15, 69 invalidations
     - 3.30%
   * - every invalidation of an empty page
     - 10.80
     - 10.70, 100 invalidations
     - -0.85% (passes)

Pages of 25 and 30 entries take longer than 240 cycles to invalidate, so
fewer fit in the window and the figure falls. With keys laid out page by
page (``page * 256 + j``), 16 pages share 16 sets and entries are evicted
before their page is invalidated; a scratch run of that layout gave 11.43
cycles, 5.91% slower. The run stays out of sign-off's list, in
tb/runs_claims.txt, and ``make signoff`` runs it (``claims-sim``).

The workload run
----------------

A scratch copy of the bench at d9773d4, with counters on the tracker, the
lookup's install register, the composer and the engine, showed why the
``workload`` run fails at 869.5 ps:

* The misses complete in rounds. Every tracker entry is taken again as soon
  as it frees, and installs pass the install register at most one every 7
  cycles, so the 59 installs of a round come 7 cycles apart (about 413
  cycles), followed by about 224 cycles with none; a round every 637
  cycles, 10.80 cycles a miss.
* The run's figure, the interval between its 200th completion and its
  200th from last, cuts 13.5 rounds in the first phase and 6.8 in the
  second, so it reads -1.4% and +1.3% off the rate of whole rounds:

  .. list-table::
     :header-rows: 1

     * - phase
       - the run's figure
       - whole rounds
       - occupancy a walk
     * - misses alone
       - 10.65
       - 10.80
       - 635.8
     * - second phase, invalidations taken out
       - 10.94
       - 10.80
       - 636.4
     * - second phase, with invalidations
       - 11.17
       - 11.07
       - 651.6

* Jobs take 7.1 cycles under misses alone and 7.8 under the invalidations,
  against the 5.8 derived, so during a round the jobs alone keep the engine
  busy (its queue reaches 3 without invalidations). An invalidation of 16
  entries takes 21 cycles of walk and 80 to 87 of drain, about 5.1 cycles a
  drained slot against 4.3. In the second phase's window the engine was
  busy 90% of the cycles (jobs 3,119, drains 705, walks 201 of 4,459), the
  queue of 16 was full for 347 cycles, and installs waited 163 cycles for
  room and 75 behind the engine's kills. A waiting install fills the
  composer's two slots, the walker's read data stage stops on the next
  host entry, and beats of every walk queue behind it. The round is bound
  by installs, so an install slot lost is not recovered.
* Misses that find the tracker full rose from 4% to 26% of allocations,
  but the time from allocation to walk start stayed 2.0 to 2.1 cycles, so
  they cost about 0.02 cycles a miss.

With the walker of 458dc1d the same counts read 10.80, 10.835 and 10.80
over whole rounds: its lost fills' descriptor reads spread about 21 walks a
round out of the 7-cycle run, so installs came more evenly, and the
invalidations cost 0.35%. No small change was found: the cost lies in the
engine's job and drain time against installs at the install path's full
rate. A queue of 32 jobs had given only 10.88 against 10.93 cycles in an
earlier trial on 1.4 at 800 ps.

The run's window was not changed, since the check it makes stays as it is;
measured over whole rounds the second phase is still 2.5% slower.
