Carnelian-IRU release notes
===========================

Release 1.5
-----------

Release 1.5 of the block ``iru`` is commit 8cdee61. It mends two faults of
the walker's second-stage fill, and it lists as a miss, at both grades,
the specification's claim that misses slow by at most 1% under a page
invalidation of 16 entries every 240 cycles. Its layout was built for the
1.25 GHz grade from a clean checkout of 052ca13 with an empty build folder
(release-h in the runs folder); the commits after it up to 8cdee61 change
documents, run records, the bench's make include, sign-off's time-out and
a measurement script. Neither grade is signed off: both meet every layout,
timing and logic check that sign-off makes (setup +84.4 ps at 1.15 GHz
and +19.9 ps at 1.25 GHz at SS, hold +10.1 ps at FF), and the bench's
``workload`` run fails its 1% check at both, on the RTL as well as on the
netlists, so power, drop, coverage and mutants were not judged.

Changes
~~~~~~~

* A second-stage fill carries its own stale flag. Its walk's stale bit
  sets it in the cycle after the request, and a drop that covers the
  fill's slot or page sets it while the fill waits for the cache port, so
  a fill is never written after a drop or broadcast that covers it,
  whatever has become of its walk. In 1.4 a fill that waited through a
  domain slot configuration was written after the drop, and the next walk
  of the page read its guest entry through the old second-stage table.
* A descriptor beat waits while the walker's fill register is taken. In
  1.4 a beat taken 0 to 2 cycles after another of the same set lost its
  fill, and the next walk of that page read the descriptor again.
* The bench's ``order`` run ends with those cases; they fail on the walker
  of 1.4. The ``inval_load`` run measures the claim's stream and is kept in
  a list of its own (tb/runs_claims.txt), which ``make signoff`` runs.
* After each hold repair, a delay cell left driving a net over its slew
  limit gets a buffer on its output.
* The 1.15 GHz grade is named ``iru-1150`` in sign-off, so that a pending
  row can name that grade alone.

The pins keep their names, directions, clocks and edges. The outline by the
62% rule is 290.14 by 223.29 um (1.4: 289.93 by 223.02 um), so a top must
take the new views.

Figures
~~~~~~~

.. list-table:: Release 1.5 (release-h) against release 1.4 (release-g)
   :header-rows: 1

   * - figure
     - 1.5 at 1.15 GHz
     - 1.5 at 1.25 GHz
     - 1.4 at 1.15 GHz
   * - setup at SS, hold at FF
     - +84.4 ps, +10.1 ps
     - +19.9 ps, +10.1 ps
     - +99.1 ps, +10.1 ps
   * - sign-off
     - SIGNOFF OPEN (20 checks pass)
     - the same, clocks and timing audit passed in a run of their own
     - SIGNOFF PASS (27 checks)
   * - power on the bench's workload
     - not measured by sign-off; 104.45 mW, the flow's estimate
     - not measured by sign-off; 108.04 mW, the flow's estimate
     - 106.3 mW, sign-off
   * - static IR drop, VDD and VSS
     - not measured
     - not measured
     - 1.02%, 0.91%
   * - clock skew, port skew, register clock slew at TT
     - 26.9, 6.0, 35.6 ps
     - the same layout
     - 22.4, 8.1, 35.8 ps
   * - cells after synthesis, registers, placed cells
     - 86,761, 29,853, 103,833
     - the same layout
     - 85,951, 29,911, 105,142
   * - standard-cell area, SLVT share
     - 19,089 um2, 7.70%
     - the same layout
     - 19,157 um2, 12.05%
   * - wire length, global-route overflow
     - 1,014,329 um, 140 tracks
     - the same layout
     - 1,053,543 um, 108 tracks
   * - misses alone, with page invalidations (the workload run)
     - 10.65, 11.17 cycles (fails its 1%)
     - 10.65, 11.19 cycles (fails)
     - 10.82, 10.91 cycles (passed)

Power and drop are the flow's own estimate (``make power``, TT, on the
final layout and its extraction, with the activity of the ``workload`` run
on the final netlist, which ends on its one listed error). On release-e
the same estimate read 1.04 mW above sign-off's figure (runs/power-flow.rst).

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* Both grades: the ``workload`` run's 1% check, and with it gate-level
  simulation of that run, coverage, mutants, power, drop and the
  hit-acceptance and occupancy goals; at 1.15 GHz the power goal too.
  Misses run at 10.65 cycles alone and 11.17 with the invalidations at
  869.5 ps (11.19 at 800 ps); over whole rounds of 59 walks 10.80 and
  11.07, 2.5% slower.
* ``inval_load_1150`` and ``inval_load_1250``: on the claim's stream
  misses run 19.39% slower at both grades.
* ``kill_rate``: unchanged in design.
* ``rc_fit`` and ``correlation``: the layer RC table lies 2 to 3% above a fresh fit of the release layout, against the 2% bar, and a refit rebuilds the layout; the correlation's median target is met, but 75.8% of nets lie within 10% and 11 of the 500 worst endpoints are more than 30 ps apart, worst 40.4 ps.

Release 1.4
-----------

Release 1.4 of the block ``iru`` is commit 7f248bc. It adds the block's
1.25 GHz speed grade: the same RTL, bench, pins, interfaces and latencies,
with the flow building one layout for a core clock of 800 ps, which is
signed off at both grades. The layout was built from a clean checkout of
9d3d92b with an empty build folder (release-g in the runs folder; 7f248bc
changes only documents, run records and the pending list). At 1.15 GHz the
layout signs off: SIGNOFF PASS in both modes, 27 checks, setup +99.1 ps at
SS, hold +10.1 ps at FF and 106.3 mW on the bench's workload. At 1.25 GHz
it meets every layout, timing and logic check, with setup +33.8 ps at SS
and hold +10.1 ps at FF, but the grade is not signed off, because the
bench's ``workload`` run fails its check that page invalidations slow
misses by at most 1% (2.5% at 800 ps), on the RTL as well as on the
netlists.

Changes
~~~~~~~

* The constraints take the core period of the grade (869.5 or 800 ps) from
  the build or from sign-off's configuration. Setup uncertainty stays
  26.1 ps, the specification's floor, which is 3.26% of 800 ps. The scan
  ports' and the reset's half-period budgets and the crossings' one-period
  bound follow the period; every other budget is unchanged in ps.
* Sign-off reads the grade as a variant (``-D grade=1150`` or ``1250``),
  each with its own period, design description and goals; the 1.15 GHz
  grade keeps the power goal of at most 117.0 mW.
* Placement repairs setup a second time on the legal placement. Input-port
  paths get their hold delay at the pin nearest the capture register where
  setup has room, ahead of the general hold repair. The ECO repairs hold on
  OpenROAD's extraction, made as sign-off makes it. Every stage's stamp
  carries the layer RC table and the kit set-up, so the same inputs give
  the same layout in any build folder (flow library, Stage margins).
* The hand-off views carry one grade's constraints, 1.25 GHz by default
  (``HANDOFF_GRADE``).

The pins keep their names, directions, clocks and edges. The outline by the
62% rule is 289.93 by 223.02 um (1.3: 290.20 by 223.29 um), so a top must
take the new views.

Figures
~~~~~~~

.. list-table:: Release 1.4 (release-g) against release 1.3 (release-f)
   :header-rows: 1

   * - figure
     - 1.4 at 1.15 GHz
     - 1.4 at 1.25 GHz
     - 1.3 at 1.15 GHz
   * - setup at SS, hold at FF
     - +99.1 ps, +10.1 ps
     - +33.8 ps, +10.1 ps
     - +43.8 ps, +7.9 ps
   * - power on the bench's workload
     - 106.3 mW
     - not measured (about 110.3 mW derived)
     - 104.6 mW
   * - clock, sequential, combinational, macro
     - 13.4, 11.2, 3.2, 78.5 mW
     -
     - 12.1, 11.0, 3.0, 78.5 mW
   * - internal, switching, leakage, macro adders
     - 36.1, 9.6, 4.6, 56.0 mW
     -
     - 34.9, 9.2, 4.5, 56.0 mW
   * - clock-tree buffers (mW), clock gates
     - 1,418 (11.9), 1,758
     - the same layout
     - 1,067 (10.5), 1,758
   * - hold delay cells
     - 6,797
     - the same layout
     - 5,951
   * - other logic, LVT, RVT, SLVT cells
     - 11,998, 42,126, 10,603
     - the same layout
     - 8,478, 49,879, 4,687
   * - SLVT share
     - 12.05%
     - the same layout
     - 6.15%
   * - placed cells, standard-cell area
     - 105,142, 19,157 um2
     - the same layout
     - 102,155, 19,048 um2
   * - static IR drop, VDD and VSS
     - 1.02%, 0.91%
     - not measured
     - 1.01%, 0.86%
   * - wire length, global-route overflow
     - 1,053,543 um, 108 tracks
     - the same layout
     - 1,016,140 um, 126 tracks

The 1.25 GHz figure of power is derived, not measured: the Liberty's
dynamic power at 1.15 GHz scaled by 869.5/800, with the macros' adders and
leakage kept. The speed costs 1.7 mW (1.7%) at 1.15 GHz, of which 1.4 mW
in the clock tree's 351 more buffers, 109 um2 (0.6%) of standard cells and
2,987 more placed cells (among them 846 hold delay cells, 351 clock-tree buffers and
1,683 other logic cells more), and twice the SLVT share, still far under
the 28% limit. The cell groups are those of ``make power-groups`` on each
release's sign-off output.

Use
~~~

The timing models and SDC of ``make handoff`` are those of the 1.25 GHz
grade; ``make handoff HANDOFF_GRADE=1150`` writes the 1.15 GHz grade's. On
the release layout the SS model reads setup and recovery 0.0 to 18.9 ps
more pessimistic than the flat netlist, and the FF model hold and removal
0.0 to 11.8 ps more pessimistic (1.25 GHz views).

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* The 1.25 GHz grade's workload-bound items (bench, gate-level
  simulation, coverage, mutants, power, drop, hit-acceptance and occupancy
  goals): the ``workload`` run's second miss phase runs at 10.92 cycles a
  miss against 10.65 in the first (runs/grade-1250.rst). Release 1.5 gives
  the cause, the link engine's time against installs that come in rounds.
* ``kill_rate``: unchanged, 2.78 cycles a kill in ``steady``.
* ``rc_fit``: the layer RC table lies 2.2 to 3.0% above a fresh fit of the
  release layout, against the 2% bar; a refit rebuilds the layout.
* ``correlation``: the median target is met, but 74.3% of nets lie within
  10% and 17 of the 500 worst endpoints are more than 30 ps apart, worst
  43.0 ps pessimistic (60 on 1.3). A clock capacitance factor of the
  estimate was tried and not taken (runs/correlation-r14.rst).

Known limits
~~~~~~~~~~~~

* The 1.15 GHz grade passes the bench's invalidation check only near its
  own period: the same RTL fails it at 865 ps and at 1,000 ps.
* Placement ends 17 ps under its 40 ps margin at 800 ps and the clock tree
  0.8 ps under its 25 ps margin; the later stages meet theirs.
* Where a port path is both the short and the long path to its register,
  it carries its hold delay; the worst setup path at 800 ps, from
  ``axi_rdata[40]``, carries 114.5 ps of delay cells at SS.

Release 1.3
-----------

Release 1.3 of the block ``iru`` is commit f250079. It is the power
recovery of release 1.2: the same RTL, bench, pins and outline rule, with
clock gates that synthesis infers, and less power for the same work. Its
layout was built and signed off from a clean checkout with an empty build
folder (release-f in the runs folder): SIGNOFF PASS in both modes, 27
checks, 104.6 mW on the bench's workload against 121.4 mW in 1.2, setup
+43.8 ps at SS and hold +7.9 ps at FF.

Changes
~~~~~~~

* Synthesis turns every enable shared by 8 or more register bits into a
  kit clock gate (ICGx2), beside the gates that the RTL places. Registers
  that drive SRAM pins, the port skid buffers and the invalidation key
  ``u_inval.fields`` stay ungated (specification, Clocks and modes). The
  floorplan joins each inferred gate's test enable to ``scan_en``. 1,119
  gates hold 11,819 register bits, and the multiplexers in front of them
  are gone: 85,939 cells after synthesis against 103,250.
* The die follows the 62% rule for the smaller netlist: 290.20 by
  223.29 um (64,798 um2), 819 rows of 5,334 sites. The floorplan's rules
  are unchanged, so the interfaces keep their edges and stretches, and the
  pins move within them.
* Global route repairs setup only where an end is under its margin, and
  then only the cells of failing paths. Hold repair at the tree and at
  global route keeps the stage's setup margin. The ECO repairs setup on its
  own extraction up to the global-route margin, on failing paths alone.
  The margins themselves are unchanged (flow library, Stage margins).
* The layer RC table was refitted on a layout of the gated netlist.
* ``make power-groups`` splits sign-off's power by kind, class, unit and
  cell group, and ``make hold-causes`` counts the hold delay cells by
  cause. ``make power``, the flow's own power estimate of a layout on the
  bench's workload, came on the main branch after the release commit; it
  changes no input of the layout or of sign-off.

The pins keep their names, directions and clocks. Their positions, the
outline and the abstract change, so a top that placed release 1.2 must take
the new views.

Figures
~~~~~~~

.. list-table:: Release 1.3 (release-f) against release 1.2 (release-e)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.2
   * - power on the bench's workload
     - 104.6 mW
     - 121.4 mW
   * - internal, switching, leakage, macro adders
     - 34.9, 9.2, 4.5, 56.0 mW
     - 49.1, 11.7, 4.5, 56.0 mW
   * - clock, sequential, combinational, macro
     - 12.1, 11.0, 3.0, 78.5 mW
     - 13.7, 25.9, 3.3, 78.5 mW
   * - clock-tree buffers, clock gates
     - 1,067, 1,758
     - 1,287, 639
   * - hold delay cells
     - 5,951
     - 5,301
   * - other logic, LVT, RVT, SLVT cells
     - 8,478, 49,879, 4,687
     - 8,262, 68,358, 7,694
   * - SLVT share
     - 6.15%
     - 6.96%
   * - setup at SS, hold at FF
     - +43.8 ps, +7.9 ps
     - +38.2 ps, +7.0 ps
   * - static IR drop, VDD and VSS
     - 1.01%, 0.86%
     - 1.02%, 1.01%
   * - standard-cell area
     - 19,048 um2
     - 20,580 um2
   * - wire length
     - 1,016,140 um
     - 1,070,667 um
   * - die
     - 290.20 x 223.29 um
     - 294.95 x 226.80 um
   * - global-route overflow
     - 126 tracks
     - 64 tracks

The macros' 78.5 mW rests on typical-only Liberty and the specification's
adders, so it is an estimate, and it did not change. The bench figures are
those of 1.2.

Use
~~~

The timing models, SDC and the rules for their use are those of 1.2, on
the new layout. On the release layout the SS model reads setup and
recovery 0.0 to 15.6 ps more pessimistic than the flat netlist, and the FF
model hold and removal 0.0 to 12.1 ps more pessimistic.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: unchanged from 1.1, 2.78 cycles a kill in ``steady``.
* ``correlation``: the median target is met, but 74.5% of nets lie within
  10% (target 95%) and 60 of the 500 worst endpoints are more than 30 ps
  apart, worst 54.9 ps pessimistic. The two timers agree within 5.4 ps.

Known limits
~~~~~~~~~~~~

* Hold at FF is 2.4 ps thinner in sign-off than in the ECO stage at the
  entry macros' write data, because the router's extraction spreads the
  clock trunks' delay differently along their resistance
  (runs/review-findings.rst).
* Inputs with a minimum delay of 0 carry hold delay cells. On release-e
  the two on ``axi_arready`` were shown not to be needed by sign-off: the
  global-route stage read that hold some 4.5 ps worse than sign-off, and
  the smallest delay cell adds 18.6 ps at FF (runs/review-findings.rst).
  The worst setup path of 1.3, from ``cmd_valid``, passes two such cells
  (111 ps at SS) and meets by 43.8 ps.

Release 1.2
-----------

Release 1.2 of the block ``iru`` is commit 0105c48. It lays out the RTL,
netlist and bench of 1.1 in the outline that the requirement's starting
utilization of 62% gives that netlist, with a floorplan designed for it,
and keeps the rest of 1.1. Its layout was built and signed off from a clean
checkout with an empty build folder (release-e in the runs folder):
SIGNOFF PASS in both modes, 27 checks, setup +38.2 ps at SS and hold
+7.0 ps at FF.

Changes
~~~~~~~

* The die is 294.95 by 226.80 um (66,894 um2), 832 rows of 5,422 sites,
  where 1.1 kept the 282.96 by 217.62 um (61,578 um2) frozen with the RTL.
  The netlist's cells and macros start at 62.03% of the core less the
  keep-out, against 67.58% in 1.1. The 40 by 40 um keep-out stays at the
  southeast corner.
* The eight reverse-map macros form one block of two tiers on the south
  edge, with their addresses and enables at a 10.8 um seam of rows between
  the tiers, where 1.1 had them in one row of 232 um in two groups. The
  command pins take the south edge east of the block, and the clock, reset
  and scan pins the 20 um next to the keep-out's clearance.
* The AXI pins lie on the east edge between the keep-out and the north
  row (1.1: up to the north-east corner), and a strip of rows 12 um wide
  separates the second-stage macros from that edge.
* Every macro's pin edge stands on an M5 track, and abutting macros stand
  two tracks apart.
* The layer RC table was refitted on the new layout and is at its fixed
  point.
* The global-route estimate that the correlation and RC-fit scripts use
  prices the stored global routes, and the correlation check picks its
  port reference register as sign-off does (runs/correlation-r4.rst).
* The utilization script and the floorplan targets judge the die against
  the outline that 62% gives the netlist, within one row and one site
  column. Both fail on release 1.1's outline.
* The bench that binds checks into the design measures the hit latency
  from the intake FIFO's read to ``irq_valid``: 6 cycles in every hit
  judged, against the limit of 7 (runs/hit-latency.rst).

The pins keep their names, directions and clocks. Their positions, the
outline and the abstract change, so a top that placed release 1.1 must take
the new views.

Figures
~~~~~~~

.. list-table:: Release 1.2 (release-e) against release 1.1 (release-d)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.1
   * - die
     - 294.95 x 226.80 um
     - 282.96 x 217.62 um
   * - starting utilization
     - 62.03%
     - 67.58%
   * - global-route overflow
     - 64 tracks
     - 571 tracks
   * - setup at SS, hold at FF
     - +38.2 ps, +7.0 ps
     - +7.1 ps, +10.2 ps
   * - SLVT share
     - 6.96%
     - 5.26%
   * - power on the bench's workload
     - 121.4 mW
     - 120.8 mW
   * - static IR drop, VDD and VSS
     - 1.02%, 1.01%
     - 1.31%, 1.11%
   * - clock skew, port skew
     - 29.8 ps, 11.7 ps
     - 31.3 ps, 16.8 ps
   * - worst signal slew at SS
     - 286.5 ps
     - 317.1 ps

The bench figures are those of 1.1. The walk's loop between reverse-map
macros meets by 76.9 ps at SS, where 1.1's worst path, from one macro's
read data to another's write enable, met by 7.1 ps.

Use
~~~

The timing models, SDC and the rules for their use are those of 1.1, on
the new layout, and the abstract's outline and pins change. On the release
layout the SS model reads setup and recovery 0.0 to 13.6 ps more
pessimistic than the flat netlist, and the FF model hold and removal 0.0 to
12.0 ps more pessimistic.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: unchanged from 1.1, 2.78 cycles a kill in ``steady``.
* ``correlation``: the median target is met, but 76.9% of nets lie within
  10% (target 95%) and 6 of the 500 worst endpoints are more than 30 ps
  apart, worst 36.5 ps pessimistic. The two timers agree within 1.6 ps.

Known limits
~~~~~~~~~~~~

* Hold at FF is +7.0 ps at an entry macro's write data, 3.4 ps less than
  the flow's ECO stage read on its own extraction, where the stage keeps a
  margin of 10 ps.
* The SLVT share rose from 5.26% to 6.96%, in the global-route stage's
  sizing of paths that already met.
* The worst setup path, +38.2 ps at SS, runs from the input
  ``axi_arready`` through two HB1xp67 delay cells, the port's input buffer
  and a hold buffer, which take 94 ps of it.

Release 1.1
-----------

Release 1.1 of the block ``iru`` is commit 9177e57. It changes the
invalidation engine's reverse map, for the kill rate, and keeps the rest of
the RTL, the outline, the pins and the flow of 1.0.1. Its layout was built
and signed off from a clean checkout with an empty build folder (release-d
in the runs folder): SIGNOFF PASS in both modes, 27 checks, setup +7.1 ps
at SS and hold +10.2 ps at FF.

Changes
~~~~~~~

* The reverse map's third design. A walk takes each slot that it kills out
  of the chain that it walks and puts it on its class's dead list, 16 slot
  numbers in flops, and a drain then takes the slot out of its other chain
  before any job or walk of the other class. A walk of the same class may
  run ahead of the drain. A kill that finds the dead list full leaves its
  slot linked until an install reuses it.
* The page class has 256 buckets on an 8-bit hash in GF(2^8), the host class
  128, with 7-bit signatures. The link queue holds 16 jobs.
* Each reverse-map macro's inputs come from registers beside it, loaded a
  cycle ahead, but for the walk's read from the word that it has just read.
  The walk writes only the kept slots beside its cuts, through one write
  register a macro and two spare write registers. In 1.0 the worst setup
  path ran from the engine's state through 15 levels to a macro's address.
* Synthesis gives 103,250 cells and 29,911 registers (91,503 and 26,202 in
  1.0), in scan chains of 1,961 and 1,962 flops. The outline is unchanged,
  so the starting utilization is 67.58%.
* The layer RC table was refitted on the new layout and is at its fixed
  point.
* The bench follows the new design: the kill figures of ``steady`` for each
  class, the bound of a run of invalidations back to back, and cases for
  each serious finding of the design reviews of the new reverse map. The
  protocol models follow the dead lists.

Figures
~~~~~~~

In the ``steady`` bench run, invalidations kill at 2.78 cycles a kill on a
quiet engine (guest page 1.74, second-stage page 2.20, host entry 25.06)
and 1.80 back to back, where 1.0 measured 3.96. A chain holds 17.79 slots
on average. Misses under page invalidations every 240 cycles take 10.91
cycles, against 10.82 with none, and the miss goal stays at 59 x 10.82 =
638.38.

Use
~~~

The timing models, SDC and the rules for their use are those of 1.0.1, on
the new layout. On the release layout the SS model reads
setup and recovery 0.0 to 18.8 ps more pessimistic than the flat netlist,
and the FF model hold and removal 0.0 to 12.1 ps more pessimistic.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: 2.78 cycles a kill in ``steady``, the best of the three
  designs. Host entries stay near 25 cycles a kill, since a host walk passes
  about 17 slots of other keys in its bucket for one or two kills.
  Invalidations of the three classes in turn back to back take 4.29 cycles
  a kill in the bench, slower than 1.0's 3.96, since a walk of the other
  class waits for the drain.
* ``correlation``: the median target is met, but 75.7% of nets lie within
  10% (target 95%) and 14 of the 500 worst endpoints are more than 30 ps
  apart, worst 157.1 ps pessimistic.

Known limits
~~~~~~~~~~~~

* Starting utilization is 67.58% at the frozen outline, where 62% sized it
  at the RTL freeze.
* A page invalidation of more than 16 entries, or a second one of its class
  back to back, leaves the kills beyond the dead list's 16 places linked
  until their slots are reused, and later walks of their buckets visit them.
* The worst setup path, +7.1 ps at SS, runs from one reverse-map macro's
  read data to another's write enable, through a macro's typical-only
  timing.

Release 1.0.1
-------------

Release 1.0.1 of the block ``iru`` is commit 3a35dc1. It keeps the RTL and
the synthesized netlist of 1.0, and changes the flow and the hand-off
views. Its layout was rebuilt and signed off from a clean checkout with an
empty build folder (release-c in the runs folder): SIGNOFF PASS in both
modes, 27 checks, setup +25.6 ps at SS and hold +9.1 ps at FF.

Changes
~~~~~~~

* The ECO stage times and repairs hold on the routed layout's extraction,
  written to SPEF and read back ahead of the constraints, and its setup
  check reads the same extraction. In 1.0 the repair ran on a placement
  estimate. The route and ECO stages give their closing figures on the
  extraction, and the hold repair mends only the ends that miss its margin.
* The router's timer reads as sign-off's: output budgets with a reference
  pin count from that pin's late arrival at SS and early arrival at FF, and
  each input of a gate is timed alone. On the same parasitics the two
  timers now agree within 3.4 ps, where 1.0 differed by up to 56 ps.
* The timing models are made for their own checks. The SS model carries
  the longest clock-to-output paths with setup and recovery, the FF model
  the shortest with hold and removal, and each is held within 40 ps of the
  flat netlist and never optimistic on its own check. The reset pins have
  recovery and removal arcs that contain the tree's latency.
* The bench has bound checks on the indices of the arrays whose size is
  not a power of two, run beside sign-off's bench in CI. Ruled comment
  lines were removed from the RTL, which leaves the netlist unchanged.
* CI starts from a fresh, empty build folder and runs its source checks
  side by side.

Use
~~~

Time setup and recovery with the SS model and hold and removal with the FF
model, at a cell derate of 1.0, since the arcs hold the block's on-chip
variation. Neither model is safe for the other corner's check. The
integration notes give the figures.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: as in 1.0, about 4 cycles a kill in the steady bench run
  (about 21 for host entries). The reverse map's third design, which
  splices killed slots out of their chains, is specified, reviewed and
  model-checked, and its RTL is not yet written.
* ``correlation``: the median target is met, but 75.4% of nets lie within
  10% (target 95%) and 57 of the 500 worst endpoints are more than 30 ps
  apart, worst 57.1 ps, now all from parasitics rather than the timers.

Release 1.0
-----------

Release 1.0 of the block ``iru`` is commit eb75d7b. Its sign-off run and
hand-off are recorded in the runs folder's release record (release-b), and
the README's targets table gives each figure with its run.

Contents
~~~~~~~~

* RTL of the nested interrupt remapping unit: intake FIFO across
  ``fab_clk`` and ``clk``, the shadow cache of 2,048 entries with a 6-cycle
  hit, 59 walk entries (``WALK_ENTRIES``), the walker with its second-stage
  cache, the composer, and the invalidation engine with the reverse map of
  doubly linked chains, which finds every entry of an invalidated key by its
  chains without a sweep.
* The testbench of twelve runs with its reference model, the two Murphi
  protocol models, and the specification, interface, floorplan, integration
  and flow library documents.
* Constraints for the ``func`` and ``shift`` modes, with a 60 ps clock-path
  slew limit in both.
* The flow from synthesis through placement, clock tree, global and
  detailed routing and a post-route ECO stage to the merged GDS, at the
  frozen outline of 282.96 x 217.62 um, with the layer RC table at its fixed
  point on this layout.
* The sign-off configuration (signoff/iru.toml with the locked limits) and
  the project's own scripts of ``make signoff``: scan shift of all 16 chains,
  four-state reset, RC fit, correlation, SLVT share, outline and
  utilization, and clock-path slew.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes these from the final layout into
``build/iru/handoff``. None is committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``iru.gds``
     - merged layout, as sign-off reads it
   * - ``iru.lef``
     - abstract with pins on their edges and layers, M1 to M7 obstructions
       as routed, supply pins, and the keep-out open on M1 to M4
   * - ``iru_SS.lib``, ``iru_FF.lib``
     - timing models of the functional mode
   * - ``iru.v``, ``iru_physical.v``
     - final netlist without and with the physical-only cells
   * - ``iru_SS.spef``, ``iru_FF.spef``
     - sign-off's extraction of the final layout
   * - ``iru_func.sdc``, ``iru_shift.sdc``
     - stand-alone constraints with the port delays as numbers for the
       final tree
   * - ``flow/``
     - the flow library: technology set-up, cell lists, layer RC table and
       stage margins

Each view is read back by a tool other than its writer, and ``make
handoff`` fails when a read fails. The integration notes describe each view
and what was not checked.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: invalidations find every entry of their key by chain alone,
  one step a cycle, with no sweep, but a chain also holds other keys' slots
  and killed slots until they are reused. The steady bench run measured
  about 4 cycles a kill (about 21 for host entries).
* ``correlation``: the global-route estimate against sign-off's extraction
  meets the median target but not the 95% of nets within 10% or the 500
  worst endpoints within 30 ps.

Known limits
~~~~~~~~~~~~

* The timing models keep only the longest clock-to-output path and no
  derates, so hold at the block's outputs and the reset paths must be timed
  flat at the chip.
* SRAM timing rests on typical-only models, so every figure through a macro
  is an estimate.
* Starting utilization is 63.84% at the frozen outline, where 62% sized it
  at the RTL freeze.
