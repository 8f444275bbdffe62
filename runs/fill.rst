Second-stage fills: fill-a and fill-b
=====================================

Two faults of the walker's fill request were found on release 1.4. A fill
that waited for the cache port through a domain slot configuration was
written after the configuration had dropped the slot's lines, because only
the start of a drop cancelled a waiting fill and the write cycle judged the
fill by the tracker's stale bit of its walk, which had by then installed
and freed its entry. The next walk of the page then read its guest entry
through the old second-stage table. And a descriptor beat taken while an
earlier fill still waited lost its fill, so the next walk of that page read
the descriptor again.

d9773d4 gives the fill its own stale flag: the walk's stale bit sets it in
the cycle after the request, while the walk waits for its guest entry, and
any drop that covers the fill's slot or page sets it while the fill waits.
A stale fill is discarded at once. A descriptor beat waits while the fill
register is taken.

Bench
-----

The ``order`` run ends with the fill cases (a3c2d2b, 977ee9d). On the walker
of 458dc1d they fail at 869.5 and 800 ps alike::

    slot configuration, new second-stage base: 40 of 57 beat offsets fail, A+1 to A+40
    slot configuration to another domain:      40 of 57 beat offsets fail, A+1 to A+40
    two fills of one set, 0, 1 and 2 cycles apart: 3 descriptor reads instead of 2, in one slot and in two

With d9773d4 every offset and every fill case passes. The change moved the
timing of other runs, and three of them failed on the bench, not on the
design:

.. list-table::
   :header-rows: 1

   * - run
     - failure with d9773d4
     - cause
     - fix
   * - ``parity``, 869.5 ps
     - no install one cycle behind the lookup of a bad tag in ways 1 to 3
     - the bench took the clock's phase from a grid of the nominal period,
       which drifts half a period in about 870 cycles at 869.5 ps, since
       each half period runs as 435 ps
     - cf345ba: the phase from the last real edge of ``clk``
   * - ``steady``, 800 ps
     - a chain counted as 20 slots walked in 22 cycles (31 against 29)
     - the bound counted valid entries only, not killed slots that an
       earlier walk had left linked when its kills overflowed the dead list
     - 7d0ea15: the shadow of the reverse map records which kills each
       timed walk leaves linked
   * - ``order``, both periods
     - the fill cases' self-check: two beats due together came out of order
     - ``test_order`` left the AXI slave returning beats in random order
     - 977ee9d: the fill cases restore every bench setting first

The ``workload`` run's check on misses under page invalidations now fails
at both grades: 10.65 cycles a miss alone and 11.17 with the invalidations
at 869.5 ps (the walker of 458dc1d: 10.82 and 10.91, with 87 more memory
reads, the lost fills' descriptor reads). Run record Misses under page
invalidations gives the cause.

Layout
------

Both layouts were built at 800 ps in a developer's build folder with
``make gds THREADS=8``. fill-a, the flow of 458dc1d on d9773d4, went to GDS
in 15 minutes. Sign-off's slack and electrical checks at 800 ps::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hold61869/Y 0.4252 ns (at most 0.32), hold61870/Y 0.4149 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.8 setup_slack_ns=0.020203 hold_slack_ns=0.010045

Global route's hold repair had put one ``HB1xp67`` on each of two bits of
the second-stage write data, which feed the pins of four macros. The flow's
own extraction read the same two pins at 433 and 421 ps: hold repair does
not judge slew, and no later step repaired it. f90b4ea buffers every delay
cell over its limit after each hold repair (two at global route, none at
the ECO on fill-b)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.8 setup_slack_ns=0.019903 hold_slack_ns=0.010079

.. list-table::
   :header-rows: 1

   * - figure
     - release-g (1.4)
     - fill-a
     - fill-b
   * - setup at 800 ps, sign-off
     - +33.8 ps
     - +20.2 ps
     - +19.9 ps
   * - hold at FF, sign-off
     - +10.1 ps
     - +10.0 ps
     - +10.1 ps
   * - flow: global route, ECO (setup at SS)
     - +18.4, +28.8 ps
     - +15.0, +18.1 ps
     - +14.9, +17.6 ps
   * - global-route overflow
     - 108 tracks
     - 140 tracks
     - 140 tracks
   * - cells and macros at the floorplan
     - 38,457 um2
     - 38,524 um2
     - 38,524 um2
   * - die
     - 289.93 x 223.02 um
     - 290.14 x 223.29 um
     - 290.14 x 223.29 um

The setup margin fell by 14 ps with the new netlist. Its worst path was not
traced for this record; the slack check passes at 800 ps.
