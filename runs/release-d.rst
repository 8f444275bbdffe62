Release run release-d: 1.1 at 9177e57, SIGNOFF PASS
==================================================

A clean clone of 9177e57, with an empty build folder, ran ``make gds
THREADS=8`` from 20:13:19 UTC (447 s), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (5,159 s, exit 2) and ``make handoff`` (exit 0).
The RTL is 545ae74, the reverse map's third design with the dead lists in
flops, and the bench is a30c52b's. The layer RC table of 9177e57 was
refitted on rc-r3's layout and extraction, and a developer's build of the
same commit gave a byte-identical final DEF, on which a fresh fit lay
within 2% of the table in all 12 values (``build/signoff/s8-rc1``) and
sign-off's slack check read +7.08 ps at SS (``build/signoff/s8-slack1``)
before the release run started.

Sign-off
--------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=1.0325e+05 ... power_mw=120.76 period_ns=0.8695 setup_slack_ns=0.00708 hold_slack_ns=0.01019 ... miss_occupancy_cycles=638.38

The sign-off command's last check ended at 3,751 s. The lock check reads
N/A outside the project's own folder; ``signoff lock`` in the checkout
passes. Its figures are in runs/signoff.csv (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release-d (1.1)
     - rc-r3
     - release-c (1.0.1)
   * - setup, func SS
     - +7.1 ps
     - +21.5 ps
     - +25.6 ps
   * - setup, shift SS
     - +263.0 ps
     - +329.5 ps
     - +300.5 ps
   * - hold, FF
     - +10.2 ps
     - +9.7 ps
     - +9.1 ps
   * - synthesized cells, registers
     - 103,250, 29,911
     - 103,250, 29,911
     - 91,503, 26,202
   * - IR drop, VDD and VSS
     - 1.31%, 1.11%
     - 1.31%, 1.11%
     - 1.40%, 1.07%
   * - power on ``workload``
     - 120.8 mW (78.6 mW in macros)
     - 120.5 mW
     - 115.9 mW
   * - clock skew, port skew
     - 31.3 ps, 16.8 ps
     - 29.9 ps, 11.8 ps
     - 36.3 ps, 22.1 ps
   * - register clock slew at TT
     - 36 ps
     -
     - 33.9 ps
   * - worst signal slew at SS
     - 317.1 ps (limit 320)
     -
     -
   * - coverage, lines and branches
     - 98.83%, 98.48%
     - failed in ``steady``
     - 99.37%, 98.72%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - SLVT share
     - 5.26%
     -
     - 3.20%
   * - global-route overflow, tracks
     - 571
     - 483
     - 175

The worst setup path runs from the read data of one reverse-map macro to
the write enable of another (``u_inval.g_way[6].u_rmap.u_macro/rd_out[55]``
to ``g_way[2]``'s ``we_in``). It is the walk's read issued from the word
that it has just read, the one path into a macro that the specification
leaves without a register, since that read also holds off a waiting write
of the macro that it takes. The flow's own timer read it at +3.2 ps on its
extraction after the ECO stage. The reverse-map engine's state no longer
reaches a macro's address.

The bench of this commit catches 26 of 30 mutants. Later bench commits
catch survivors 2, 98 and 22 on copies of the RTL, and a draw with the bench
of 5d858b2 caught 27 of 30 and 17 of 20 (runs/bench-mutants.rst); they are
not part of 1.1.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - scan shift simulation
     - pass
     - 16 chains (7 of 1,961 flops, inverted, 8 of 1,962, 464 on
       ``fab_clk``), 2,062 edges at 10 ns
   * - four-state reset
     - pass
     - no control output unknown in 600 cycles
   * - RC fit
     - pass
     - the committed table within 2% of a fresh fit in all 12 values
   * - correlation
     - fail (listed)
     - median ratio 1.0087; 75.7% of nets within 10%; 14 of 500 endpoints
       over 30 ps (11 once the timers' own difference is taken out), worst
       -157.1 ps at ``u_lookup.c4_pairs[10]$_DFF_P_/D``; the two timers
       within 15.8 ps on the same parasitics
   * - SLVT share
     - pass
     - 5.26% of instances (6,344 of 120,564)
   * - outline and utilization
     - pass
     - die 282.96 x 217.62 um; starting utilization 67.58%
   * - clock-path slew, func and shift at SS and FF
     - pass
     - worst 54.4 ps at SS and 45.3 ps at FF (``clk``), 43.9 and 34.9 ps
       (``fab_clk``), in both modes, against 60 ps

``make signoff`` exited 2, because the correlation script failed on its
open targets. Every other script passed. This record first gave the
worst endpoint's capture clock as 361.7 ps early and its setup as 390.2 ps
late in the estimate. Those are the minima of the check's table of parts,
which belong to the output ``scan_out[0]``, not to the worst endpoint. The
worst endpoint's error lay in a fresh global route of its last net, as
runs/correlation-r4.rst traces.

Hand-off
--------

``make handoff`` was first started in the release checkout at 21:23, once
sign-off's extraction was written, and the run's own ``make handoff``
started at 21:46 beside it in the same build folder, so the two wrote some
views at once. The hand-off folder was therefore moved aside and ``make
handoff -j3 HANDOFF_THREADS=3`` was run again alone from 22:11 to 22:27.
Every view and every read-back of that run is byte-identical to those of
the overlapping ones. Every view was written and read back
(``build/iru/handoff/readback.txt``, 10 views)::

    layout: abstract iru of 282.96 x 217.62 um, 702 signal pins on their edges, supply pins on M9, ...; GDS top iru, 364 cells, 702 pins matched; keep-out open on M1,M2,M3,M4 in both
    netlist: 245477 instances, 124879 of them physical-only, supply ports VDD,VSS; the layout has 245477
    iru_func.sdc at SS: 1230 port slacks compared, within 0.002 ps, ...

Model slack less flat slack on the release layout, in ps:

.. list-table::
   :header-rows: 1

   * - model
     - input setup or hold
     - clock to output
     - recovery or removal
   * - SS, setup and recovery
     - -18.8 to 0.0
     - -12.2 to -7.4
     - -6.6 to -5.7
   * - FF, hold and removal
     - -12.1 to 0.0
     - -10.1 to -8.4
     - -10.7 to -10.4

Each model is within 40 ps of the flat netlist and never optimistic on its
own check.

Not checked
-----------

The DRC deck ran on 128 of the die's 638 windows, as sign-off draws them,
and 93,384 markers in 16 rules that stock blocks break were not judged.
ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. Every figure through an SRAM rests on its typical-only
Liberty. Starting utilization is 67.58% at the frozen outline, over the
62% that sized it at the freeze.

Earlier releases rebuilt
------------------------

On the same machine after release-d, clean clones of the two earlier
releases ran ``make gds THREADS=8`` with empty build folders. Release
1.0.1 (3a35dc1) took 571 s and gave a final DEF byte-identical to
release-c's (sha256 d7a22a02...). Release 1.0 (eb75d7b) took 442 s. Its
release run's DEF was not kept, but its ECO stage printed the same lines
as in release-b (msi_did[3] and msi_did[9] buffered, 56 hold cells, hold
-27.4 ps before and +10.2 ps after on the flow's estimate). Neither
rebuild was signed off again.
