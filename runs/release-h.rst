Release run release-h: 1.5, both grades on one layout
=====================================================

A clean clone of 052ca13, with an empty build folder, ran ``make gds
THREADS=8`` from 04:43 UTC (870 s), built for the 1.25 GHz grade. Its DEFs
at every stage and its final netlist are byte-equal to those of fill-b, a
developer's build of the same flow inputs (f90b4ea); the GDS files differ
in their date fields. The clone then ran:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
     - result
   * - ``make signoff SIGNOFF_GRADE=1250 SIGNOFF_SCRIPTS= SIGNOFF_ARGS=--record``
     - 052ca13
     - 5,246 s
     - SIGNOFF FAIL: 16 checks passed; bench, coverage, mutants, gate-level
       simulation, power, drop and goals open as listed; clocks, sdc,
       constrained and exceptions stopped when the timing audit ran past
       its 60-minute time-out
   * - ``make signoff SIGNOFF_ARGS=--record`` (1.15 GHz)
     - 052ca13
     - 6,957 s
     - SIGNOFF OPEN: 20 checks passed; bench, coverage, mutants, gate-level
       simulation, power, drop and goals open as listed; exit 2 on the RC fit, correlation and claims scripts
   * - ``make picture``
     - 052ca13
     - 30 s
     - runs/layout.png

The 1.25 GHz run's timing audit ran beside the run's own DRC, gate-level
simulation and mutants, the flow's power estimate of the same layout and,
in its last minutes, a CI run, and did not end within three times its
time-out; alone it takes about 27 minutes. With patience 4 (8cdee61),
``signoff run signoff/iru.toml -D grade=1250 --only
clocks,sdc,constrained,exceptions`` on fill-b's byte-equal layout, in the
developer's folder, passed all four (4,660 s, beside the 1.15 GHz run)::

    PASS  exceptions   3 of 3 items passed, 4655 s
    PASS  constrained  19 of 19 items passed, 4658 s
    PASS  clocks       16 of 16 items passed, 4658 s
    PASS  sdc          21 of 21 items passed, 4660 s

So at 1.25 GHz, too, all that fails is on the pending list.

Sign-off at 1.15 GHz
--------------------

::

    SIGNOFF OPEN iru-1150 (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  bench        15 of 16 items passed
        fail run/test=workload: BENCH FAIL (1 errors), after: [33328000] ERROR: page invalidations every 240 cycles
             slowed misses from 10.65 to 11.17 cycles

Setup +84.4 ps at SS (func), +341.6 ps in shift; hold +10.1 ps at FF;
clock skew 26.9 ps, port skew 6.0 ps, register clock slew 35.6 ps at TT,
mean ``clk`` arrival 363.4 ps at SS; 86,761 cells after synthesis, 29,853
registers, 103,833 placed cells, 19,089 um2 of standard cells, die 290.142
x 223.290 um. Coverage and mutants stop on the workload run (coverage's
build reads 11.23 cycles there), and power and drop are not measured. The
project's scripts: scan shift (16 chains, 2,058 edges at 10 ns) and reset
X pass; SLVT share 7.70% (7,990 of 103,833),
starting utilization 61.97% and clock-path slew (58.3 ps worst, ``clk`` in
func at SS) pass. RC fit fails (the table 2 to 3% above the fit in M2 to
M7), correlation fails (median ratio 1.0180, 75.8% of nets within 10%, 11
of the 500 worst endpoints over 30 ps, worst 40.4 ps at
``u_inval.kill_push``, with the constraints at 800 ps as make gives them),
and the claims list fails (``inval_load``: 10.80 and 12.89 cycles, 19.39%
slower). Both runs wrote their figures to runs/signoff.csv with
--record, under the names ``iru-1150`` and ``iru-1250``.

Sign-off at 1.25 GHz
--------------------

Setup +19.9 ps at SS (func), +272.1 ps in shift; hold +10.1 ps at FF; the
clock figures are those of the 1.15 GHz run. The workload run fails at
800 ps with 10.65 and 11.19 cycles.

Power
-----

Sign-off's power check reads the workload run and so did not run. ``make
power`` in the developer's folder, on fill-b's layout, the same as the
release's, with ``POWER_ACCEPT_ERROR`` set to the workload's 1% error, took
the activity of the run on the final netlist, which ended on that error
alone (10.65 and 11.17 cycles at 869.5 ps, 10.65 and 11.19 at 800 ps), and
gave at TT:

.. list-table:: mW
   :header-rows: 1

   * - grade
     - total
     - internal, switching, leakage
     - macro
     - clock
     - sequential
     - combinational
   * - 1.15 GHz (``BUILD_GRADE=1150``)
     - 104.45
     - 34.67, 9.22, 4.55
     - 78.04
     - 12.25
     - 11.26
     - 2.89
   * - 1.25 GHz (``POWER_PERIOD_NS=0.8``)
     - 108.04
     - 37.47, 10.02, 4.55
     - 79.39
     - 13.30
     - 12.23
     - 3.13

On release-e this estimate read 1.04 mW above sign-off's (power-flow.rst).

Also measured on this layout
----------------------------

``checks/reset_outputs.tcl`` on sign-off's SS extraction of fill-b (the
1.25 GHz slack run): ``rst_n`` to ``axi_arvalid`` 445.6 ps, ``axi_rready``
444.8, ``cmd_ready`` 496.7, ``evt_valid`` 504.9, ``irq_valid`` 521.5,
``msi_ready`` 979.6; ``fab_rst_n`` to ``msi_ready`` 389.9 ps. ``make
handoff`` was not run for this release, so no timing models or views were
made or read back.
