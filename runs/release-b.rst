Release run release-b: 1.0 at eb75d7b, SIGNOFF PASS
===================================================

A clean checkout of eb75d7b, with an empty build folder, ran ``make gds
THREADS=8`` from 03:07 UTC (653 s), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. The ``make gds`` step went first so that the run
could wait for the end of release-a's sign-off, which was stopped instead;
``make signoff`` found the layout built and started sign-off at 03:18.
``make handoff THREADS=8`` was started beside sign-off at 03:32, once
sign-off's extraction was written, and ended with exit 0 at 04:14
(2,467 s). The netlist is route-h1's; the ECO stage also buffered
``msi_did[3]`` and ``msi_did[9]`` (release-a.rst), and 56 delay cells went
in for hold.

Sign-off
--------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off command ran 4,472 s. The lock check reads N/A outside the
project's own folder; ``signoff lock`` in the checkout passes. Its figures
are in runs/signoff.csv (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release-b
     - final-g (route-g, the frozen RTL)
   * - setup, func SS
     - +20.8 ps
     - +57.9 ps
   * - setup, shift SS
     - +195.1 ps
     - +276.3 ps
   * - hold, FF
     - +6.8 ps
     - +6.4 ps
   * - synthesized cells
     - 91,503
     - 87,471
   * - IR drop, VDD and VSS
     - 1.41%, 1.08%
     - 1.37%, 1.09%
   * - power
     - 118.5 mW
     - 115.9 mW
   * - clock skew, port skew
     - 18.5 ps, 6.2 ps
     - 16.9 ps, 7.6 ps
   * - coverage, lines and branches
     - 99.37%, 98.58%
     - 99.10%, 98.05%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 28 of 30, 15 of 20

Setup fell by 37 ps from final-g. The tree now holds the 60 ps clock-path
slew limit, which took sign-off setup from +57.9 to +28.4 ps on the frozen
netlist (clock-slew.rst), and the new link engine adds its own paths.

Project scripts
---------------

``make signoff`` then ran the project's scripts on the same layout and
exited 2, because the correlation script failed on its open targets. Every
other script passed.

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - scan shift simulation
     - pass
     - 16 chains (11 of 1,714 flops, 4 of 1,715, 464 on ``fab_clk``)
   * - four-state reset
     - pass
     - no control output unknown in 600 cycles; ``cmd_ready`` first high at
       cycle 261
   * - RC fit
     - pass
     - the committed table within 2% of a fresh fit in all 12 values
   * - correlation
     - fail (listed)
     - median ratio 1.0022; 76.5% of nets within 10%; 111 of 500 endpoints
       over 30 ps (11 without the timers' own difference), worst -83.2 ps
       at ``u_inval.fields[57]``
   * - SLVT share
     - pass
     - 5.32% of instances
   * - outline and utilization
     - pass
     - die 282.96 x 217.62 um; starting utilization 63.80%
   * - clock-path slew, func and shift at SS and FF
     - pass
     - worst 51.1 ps at SS and 43.0 ps at FF, against 60 ps

``make signoff`` took 5,840 s with the scripts. The second ``make
handoff`` of the run found every view up to date (3 s).

Hand-off
--------

Every view was written and read back (``build/iru/handoff/readback.txt``):
the abstract of 282.96 x 217.62 um with 702 signal pins on their edges,
supply pins on M9 and the keep-out open on M1 to M4 in both LEF and GDS;
237,213 instances in the physical netlist, 126,802 of them physical-only;
both stand-alone SDC files within 0.001 ps of the committed constraints on
all 1,226 port slacks at SS and FF. The timing models stay within 40 ps of
the flat netlist on setup at the clocked ports (largest +34.6 ps at SS),
while output hold reads up to 177.7 ps (SS) and 105.9 ps (FF) optimistic
and the unclocked reset paths up to 339.9 ps, as the integration notes
warn.

Not checked
-----------

The GDS is merged and read back by the same program (KLayout). The run
took about 3 hours of machine time beside other work, so its check times
are not those of a quiet machine.
