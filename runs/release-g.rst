Release run release-g: 1.4 at 7f248bc, both grades on one layout
================================================================

A clean clone of 9d3d92b, with an empty build folder, ran ``make gds
THREADS=8`` from 11:32:21 UTC (438 s), built for the 1.25 GHz grade. Its
outputs from synthesis to the ECO are byte-equal to those of a developer's
build of the same commit (runs/reproducibility.rst). The clone then ran:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
     - result
   * - ``make signoff SIGNOFF_GRADE=1250 SIGNOFF_SCRIPTS= SIGNOFF_ARGS=--record``
     - 9d3d92b
     - 1,810 s
     - SIGNOFF FAIL: goals, because the pending list lacked the
       hit-acceptance goal; bench, coverage, mutants, gate-level
       simulation, power and drop open
   * - ``make handoff SIGNOFF_OUT=build/signoff/iru-1250`` (1.25 GHz views)
     - 9d3d92b
     - 2,036 s
     - exit 0, every view read back
   * - ``make signoff SIGNOFF_ARGS=--record`` (1.15 GHz)
     - 7f248bc
     - 3,086 s
     - SIGNOFF PASS, 27 checks; exit 2 on the RC fit and correlation
       scripts
   * - ``make signoff SIGNOFF_GRADE=1250 SIGNOFF_SCRIPTS= SIGNOFF_ARGS=--record``
     - 7f248bc
     - 2,256 s
     - SIGNOFF OPEN: 20 checks passed; bench, coverage, mutants, gate-level
       simulation, power, drop and two goals open on the workload run
   * - ``make handoff HANDOFF_GRADE=1150`` (1.15 GHz views), beside the run above
     - 7f248bc
     - 2,160 s
     - exit 0, every view read back
   * - ``make picture``
     - 7f248bc
     - 13 s
     - runs/layout.png

7f248bc differs from 9d3d92b only in documents, run records and
signoff/pending, so the layout is the same; the clone was moved to it in
place. The first 1.15 GHz sign-off, started beside the 1.25 GHz hand-off,
stopped at once: both make runs rewrote the same stage stamp
(``build/tech/tech.sum``) at the same moment. Two make runs must not start
together in one build folder.

Sign-off at 1.15 GHz
--------------------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +99.1 ps at SS (func), +355.1 ps in shift; hold +10.1 ps at FF;
power 106.30 mW (internal 36.08, switching 9.60, leakage 4.62; clock 13.37,
sequential 11.21, combinational 3.20, macro 78.51); static drop 1.02% on
VDD and 0.91% on VSS; clock skew 22.4 ps, port skew 8.1 ps, register clock
slew 35.8 ps at TT; coverage 98.83% of lines and 98.48% of branches;
mutants 28 of 30 and 17 of 20; bench miss interval 10.82 cycles, 10.91 with
page invalidations. The project's scripts: scan shift, reset X, SLVT share
(12.05%), utilization (61.99%) and clock slew (55.4 ps worst) pass; RC fit
fails (the table 2.2 to 3.0% above the fit in five capacitances) and
correlation fails (74.3% of nets within 10%, 17 of the 500 worst endpoints
over 30 ps, with the constraints at 800 ps as make gives them).

Sign-off at 1.25 GHz
--------------------

The first run, at 9d3d92b, passed 20 checks, among them every timing check
at 800 ps (setup +33.8 ps at SS from ``axi_rdata[40]``, hold +10.1 ps at
FF), LVS, DRC, equivalence and the layout checks.

The second run, at 7f248bc with the hit-acceptance goal in the pending
list, ended::

    SIGNOFF OPEN iru-1250 (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  bench        15 of 16 items passed
        fail run/test=workload: BENCH FAIL (1 errors), after: [30647000] ERROR: page invalidations every 240 cycles
             slowed misses from 10.65 to 10.92 cycles

Its figures are those of the first run: setup +33.8 ps at SS (func) and
+285.6 ps in shift, hold +10.1 ps at FF, clock skew 22.4 ps, port skew
8.1 ps. Both grades' figures were written to runs/signoff.csv with
--record, under the names ``iru`` and ``iru-1250``.

Hand-off
--------

The two sets of views differ in the constraints' core period (800 and
869.5 ps). GDS, LEF and netlists are byte-equal, the extractions differ in
their date line, and the Liberty models within 0.001 ps. On the 1.25 GHz
views the SS model reads setup and recovery -18.9 to 0.0 ps against the
flat netlist and the FF model hold and removal -11.8 to 0.0 ps, within the
40 ps bound and never optimistic; the hand-off constraints give every slack
of the committed ones within 0.002 ps.

Also made on this layout
------------------------

``make correlation BUILD_GRADE=1150 FIGURES=build/figures-1150`` (538 s)
gave the 1.15 GHz grade's correlation: median ratio 1.0203, 74.3% of nets
within 10%, 17 of the 500 worst endpoints more than 30 ps apart, worst
-43.0 ps at ``u_tracker.bcast_match_ahead[40]``. ``make power-groups
BUILD_GRADE=1150`` (295 s) split the 1.15 GHz power and passed. ``make
power POWER_PERIOD_NS=0.8`` on a developer's build of the same layout
stopped, as it must, when the workload run failed at 800 ps, so the flow
has no power estimate of the 1.25 GHz grade either.
