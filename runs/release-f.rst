Release run release-f: 1.3 at f250079, SIGNOFF PASS
===================================================

A clean clone of f250079, with an empty build folder, ran ``make gds
THREADS=8`` from 07:37:59 UTC (321 s), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (2,811 s, exit 2), ``make handoff`` (1,677 s,
exit 0, 10 views each read back) and ``make picture`` (11 s), ending at
08:58:19. The layout picture in runs/layout.png and the figures in
runs/signoff.csv are this run's. The RTL and bench are those of 1.2.
Synthesis now gates the clock of every enable of 8 bits or more, with the
exceptions listed in the specification (Clocks and modes), and the stages
apply their margins as the flow library describes since 1.3
(runs/power-r13.rst). The die is the outline that 62% gives the gated
netlist, and the layer RC table was refitted on a layout of that netlist.

Sign-off
--------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=85939 die_area_um2=64798 ... cell_area_um2=19048 wire_length_um=1.0161e+06
             power_mw=104.55 period_ns=0.8695 setup_slack_ns=0.043794 hold_slack_ns=0.007931 ...

``make signoff`` exits 2 on the correlation script alone; scan shift, reset
X, RC fit, SLVT share, utilization and clock slew pass. The lock check reads
N/A outside the project's own folder; ``signoff lock`` in the checkout
passes. The goal ``power_mw`` of at most 117.0 mW passes among the goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release-e (1.2)
     - release-f (1.3)
   * - power on ``workload``, total
     - 121.4 mW
     - 104.6 mW
   * - by kind: internal, switching, leakage, macro adders
     - 49.1, 11.7, 4.5, 56.0 mW
     - 34.9, 9.2, 4.5, 56.0 mW
   * - by class: clock, sequential, combinational, macro
     - 13.7, 25.9, 3.3, 78.5 mW
     - 12.1, 11.0, 3.0, 78.5 mW
   * - clock-tree buffers
     - 1,287 cells, 13.08 mW
     - 1,067 cells, 10.54 mW
   * - clock gates
     - 639 cells, 0.59 mW
     - 1,758 cells, 1.53 mW
   * - flops
     - 29,911 cells, 25.94 mW
     - 29,911 cells, 10.97 mW
   * - hold delay cells
     - 5,301 cells, 0.13 mW
     - 5,951 cells, 0.17 mW
   * - port buffers
     - 378 cells, 0.05 mW
     - 424 cells, 0.05 mW
   * - other logic, LVT, RVT, SLVT
     - 8,262, 68,358, 7,694 cells; 0.48, 1.73, 0.91 mW
     - 8,478, 49,879, 4,687 cells; 0.49, 1.57, 0.71 mW
   * - SLVT share
     - 6.96% (8,482 of 121,830)
     - 6.15% (6,284 of 102,155)
   * - setup, func SS and shift SS
     - +38.2 ps, +268.7 ps
     - +43.8 ps, +317.1 ps
   * - hold, FF (the ECO stage on its own extraction)
     - +7.0 ps (+10.2 ps)
     - +7.9 ps (+10.2 ps)
   * - static IR drop, VDD and VSS
     - 1.02%, 1.01%
     - 1.01%, 0.86%
   * - cells after synthesis, placed cells
     - 103,250, 121,830
     - 85,939, 102,155
   * - standard-cell area
     - 20,580 um2
     - 19,048 um2
   * - wire length, vias
     - 1,070,667 um, 1,363,445
     - 1,016,140 um, 1,227,090
   * - die, starting utilization
     - 294.95 x 226.80 um (66,894 um2), 62.03%
     - 290.20 x 223.29 um (64,798 um2), 61.98%
   * - global-route overflow
     - 64 tracks
     - 126 tracks
   * - clock skew, port skew, register clock slew at TT
     - 29.8, 11.7, 35.2 ps
     - 24.5, 14.0, 34.5 ps
   * - worst signal slew at SS
     - 286.5 ps
     - 278.5 ps
   * - coverage, mutants
     - 98.83%, 98.48%; 28 of 30, 17 of 20
     - the same

The power figures are sign-off's power check on the bench's ``workload``
run at TT, split into groups by ``checks/power_groups.py`` on each run's
sign-off folder; the groups add up to sign-off's totals. The macros' part
rests on typical-only Liberty and the specification's adders of 2 mW and
0.8 mW, so it is an estimate, and it did not change.

Cost and gain
-------------

The recovery cost no slack in sign-off: setup at SS rose from +38.2 to
+43.8 ps and hold at FF from +7.0 to +7.9 ps. The gated flops' multiplexers
went, so the placed netlist has 19,675 fewer cells and 1,532 um2 (7.4%)
less standard-cell area, and the outline that 62% gives it is 2,096 um2
smaller. Power fell by 16.9 mW (13.9%), 15.0 mW of it in the flops and
1.6 mW in the clock tree with its gates.

Paths
-----

The worst setup path at SS runs from the command input ``cmd_valid`` to
``u_inval.fields[63]`` (+43.8 ps). The flow's stages read +33.6 ps after
placement, +43.4 ps after the tree and +28.3 ps at global route, where
setup met the margin before repair (+39.6 ps) and no cell was resized for
setup, and +40.2 ps after the ECO on its own extraction, which added 5 hold
cells and changed nothing for setup.

Hold at FF is +7.9 ps from ``u_lookup.ins_entry[113]`` to the entry macro
``u_lookup.g_way[7].u_entry``, as in release-e on another bit. The ECO
stage read the same path at +10.3 ps on its own extraction, 2.4 ps more
than sign-off (3.4 ps in release-e; runs/review-findings.rst).

The layer RC table passes its check on this layout: every value lies within
2% of a fresh fit, 1.4 to 1.8% above it. The table was fitted on a layout
of the gated netlist built with the 1.2 table, on which that table lay 2.5
to 2.8% below the fit; a layout built with the new table (trial gate-g)
read 1.1 to 1.7% above. The fixed point lies between the 1.2 table and
the committed one, and a third round was not run.

The correlation script fails as in 1.2, and worse on the endpoints: the
median capacitance ratio is 1.0133 (met), 74.5% of nets over 20 um lie
within 10% (target 95%), and 60 of the 500 worst endpoints read more than
30 ps apart, the worst -54.9 ps at ``scan_out[4]`` (release-e: 6, worst
36.5 ps). The estimate puts the launch clock a median 17.1 ps late, and
the clock nets carry 22% more capacitance in the estimate than extracted,
on a tree that now has 1,758 gated branches. The two timers agree within
5.4 ps on the same parasitics.

Hand-off
--------

The SS timing model reads setup and recovery 0.0 to 15.6 ps more
pessimistic than the flat netlist at the 1,228 port slacks compared, and
the FF model hold and removal 0.0 to 12.1 ps (release-e: 13.6 and
12.0 ps), never optimistic. The flow's own power estimate of the final
layout (``make power``, 1,287 s) reads 104.76 mW on the workload, 0.2 mW
above sign-off's 104.55 mW, with every pin annotated.

Not checked
-----------

The DRC deck ran on the windows that sign-off selects and left 99,554
stock markers unjudged; LVS traces metal only, since the kit has no LVS
deck. The layout differs from a developer's build of the same inputs in
another folder (trial gate-g: global route +33.7 ps, ECO +21.4 ps), as the
timing-driven placement's repair differed between the two build folders.
