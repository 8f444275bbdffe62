Release run release-c: 1.0.1 at 3a35dc1, SIGNOFF PASS
=====================================================

A clean clone of 3a35dc1, with an empty build folder, ran ``make gds
THREADS=8`` from 10:06:52 UTC (1,462 s), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` and ``make handoff``. The netlist is release 1.0's
(the same synthesized netlist, byte for byte). The flow differs from 1.0 in
the ECO stage, which repairs hold on the routed layout's extraction and
mended 4 ends (msi_did[9] buffered, 3 delay cells), and in the router's
timer, which now reads port budgets and gates with several inputs as
sign-off's timer does (runs/eco-extraction.rst, runs/correlation.rst). A
developer's build of the same commit's flow (build folder ``h6-dev``) gave a
byte-identical final DEF.

The machine was shared throughout: with a CI run until 10:47 and a second
one from 12:05, so the check times below are not those of a quiet machine.
``make handoff -j3 HANDOFF_THREADS=3`` was started in the release checkout
at 11:39, once sign-off's extraction was written, and ended with exit 0 at
11:59 (1,181 s); the ``make handoff`` at the end of the run found every view
up to date.

Sign-off
--------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=91503 ... power_mw=115.9 period_ns=0.8695 setup_slack_ns=0.025592 hold_slack_ns=0.009142 ...

The sign-off command's last check ended at 5,391 s. The lock check reads
N/A outside the project's own folder; ``signoff lock`` in the checkout
passes. Its figures are in runs/signoff.csv (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release-c (1.0.1)
     - release-b (1.0)
   * - setup, func SS
     - +25.6 ps
     - +20.8 ps
   * - setup, shift SS
     - +300.5 ps
     - +195.1 ps
   * - hold, FF
     - +9.1 ps
     - +6.8 ps
   * - synthesized cells
     - 91,503
     - 91,503
   * - IR drop, VDD and VSS
     - 1.40%, 1.07%
     - 1.41%, 1.08%
   * - power
     - 115.9 mW
     - 118.5 mW
   * - clock skew, port skew
     - 36.3 ps, 22.1 ps
     - 18.5 ps, 6.2 ps
   * - coverage, lines and branches
     - 99.37%, 98.72%
     - 99.37%, 98.58%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - SLVT share
     - 3.20%
     - 5.32%

The worst setup path is no longer the invalidation engine's state into a
reverse-map macro through a hold buffer. It now runs within the walker
(``u_walker.need_lookup[46]`` to ``need_lookup[51]``). Port skew rose from
6.2 to 22.1 ps against a limit of 43.5 ps, and the clock skew figure from
18.5 to 36.3 ps: with the output budgets read as sign-off reads them, the
flow no longer holds the port registers' arrivals as close to the
reference. Both pass and were not looked into further.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - scan shift simulation
     - pass
     - 16 chains (11 of 1,714 flops, 4 of 1,715, 464 on ``fab_clk``), 1,815
       edges at 10 ns
   * - four-state reset
     - pass
     - no control output unknown in 600 cycles
   * - RC fit
     - pass
     - the committed table within 2% of a fresh fit in all 12 values
   * - correlation
     - fail (listed)
     - median ratio 1.0076; 75.4% of nets within 10%; 57 of 500 endpoints
       over 30 ps, all on parasitics (the timers within -3.4 and +0.2 ps on
       the same parasitics), worst -57.1 ps at
       ``u_inval.g_way[7].u_rmap.u_macro/wd_in[49]``
   * - SLVT share
     - pass
     - 3.20% of instances (3,396 of 105,969)
   * - outline and utilization
     - pass
     - die 282.96 x 217.62 um; starting utilization 63.80%
   * - clock-path slew, func and shift at SS and FF
     - pass
     - worst 53.8 ps at SS and 46.0 ps at FF (``clk``), 47.1 and 32.2 ps
       (``fab_clk``), in both modes, against 60 ps

``make signoff`` took 6,831 s with the scripts and exited 2, because the
correlation script failed on its open targets. Every other script passed.
``make handoff`` at the end of the run took 2 s.

Hand-off
--------

Every view was written and read back (``build/iru/handoff/readback.txt``,
10 views). The timing models are now made for their own checks: the SS
model for setup and recovery, the FF model for hold and removal, each held
within 40 ps of the flat netlist and never optimistic on its own check
(runs/handoff-hold.rst gives the figures of the same method on release-b's
layout). Model slack less flat slack on the release layout, in ps:

.. list-table::
   :header-rows: 1

   * - model
     - input setup or hold
     - clock to output
     - recovery or removal
   * - SS, setup and recovery
     - -18.3 to 0.0
     - -11.8 to -7.1
     - -12.1 to -6.6
   * - FF, hold and removal
     - -12.2 to 0.0
     - -10.4 to -8.5
     - -10.4 to -8.6

The resets' bound without the tree's latency (434.75 ps from the pin) is
only reported (+115.0 to +272.3 ps at SS).

Not checked
-----------

The GDS is merged and read back by the same program (KLayout). The timing
models' 10 ps margin was shown only with the constraints' drivers and loads.
The clock skew rise was not traced.
