The flow's power estimate
=========================

Sign-off judges the block's power on the bench's ``workload`` run,
simulated on the final netlist, at TT with its own extraction. ``make
power`` gives the flow's own figure for the same run, so that a change to
the design or the flow can be judged before a sign-off run. It runs in two
steps:

#. ``make power-activity`` builds the locked testbench with a layout
   netlist (``POWER_NETLIST``, by default ``$(RESULTS)/6_final.v``), the
   kit's cell models and the macro models in ``models/``, runs ``+test=workload
   +period_ns=0.8695`` and writes a SAIF of the whole run. The target fails
   unless the bench ends ``BENCH PASS``. ``scan_en`` and ``scan_in`` are
   held at 0 by the testbench itself.
#. ``flow/power.tcl`` loads the layout's DEF with the kit's LEF, the TT
   Liberty of the three threshold flavours and the macros' Liberty, reads
   the parasitics of the netlist's stage (``6_final.spef`` for the final
   netlist, written by the ECO stage; ``POWER_SPEF`` overrides it, and
   with no SPEF the routed DEF is extracted), the functional SDC and the
   activity. It prints ``report_power``, the specification's macro adders
   and one ``POWER`` line, and fails when fewer than 90% of the cells' pins
   took their activity from the SAIF.

The adders are those of the flow's settings (2.0 mW for each 256-word
macro, 0.8 mW for each ``fakeram_32x46`` and ``fakeregfile_128x64``), 56.0
mW for the 34 macros.

Activity from the nets
----------------------

The simulation traces the netlist's nets (``--trace-depth 2``, the scope
``iru_tb/dut``) and not the pins inside each cell instance. The script
reads the SAIF itself and sets each net's toggle density and duty on every
pin of the net with ``set_power_activity``. In a simulation without delays
a net and its pins switch together, so the pins take the activity that
pin-level traces would give them. Tracing the nets alone also keeps the
build short: 1,068 s, against 3,953 s for a first build that traced every
cell pin (below). Transitions are sampled once a time step, so glitches
are not counted, as in sign-off's check.

The kit's flops do not simulate correctly in Verilator. Their models build
each flop from a table primitive that Verilator evaluates as logic inside
the time step, so a flop can capture the value that another flop launched
at the same clock edge. Two ``DFFHQNx1`` cells in a chain on one clock
showed it: the second took the first's new value. The first build of the
bench on the release netlist, with the kit's flops and every cell pin
traced, took 3,953 s (2,360 s in Verilator's front end, 1,544 s compiling
at 4 jobs). Within its first 8.5 us of simulated time the run reported
unexpected parity reports on array 5 (reverse map, way 0) and unexpected
fault records with reason 7, and it was stopped after 17 minutes.
``tools/power_cells.v`` now replaces the kit's ``DFFHQNx*``, ``SDFHx*``
and ``DFFASRHQNx1`` models with flops that sample at the clock edge. The
combinational cells and the clock gates are the kit's models.

Release-e
---------

The estimate was run on a copy of release-e's final layout (commit
0105c48): ``6_final.v``, ``6_final.def``, ``6_final.spef`` and
``5_2_route.spef`` copied into a folder of its own, ``<copy>`` below::

    make power-activity RESULTS=<copy> POWER_DIR=<power> SIM_CELL_DIR=<cells> TECH_DIR=<tech>
    make power RESULTS=<copy> POWER_DIR=<power> SIM_CELL_DIR=<cells> TECH_DIR=<tech>
    make power RESULTS=<copy> POWER_DIR=<power> SIM_CELL_DIR=<cells> TECH_DIR=<tech> POWER_SPEF=<copy>/5_2_route.spef

The bench passed on the netlist with the same figures as sign-off's
activity run of release-e: 6,108 MSIs and 6,108 interrupts, 37,835 core
cycles, hit acceptance 100.00%, miss interval 10.82 cycles (10.91 with
page invalidations). The SAIF covers 32,917.085 ns, the same length as
sign-off's ``workload_ns``, and holds 125,230 of the layout's 125,295 nets.
Every one of the 531,386 cell pins was annotated, the pin count that
sign-off's check reported as well::

    activity: <power>/workload.saif, scope iru_tb/dut, 32917.1 ns, 125230 of 125295 nets in the layout
    annotated: 531386 of 531386 pins (100.00%)
    POWER total_mw=122.47 internal_mw=49.90 switching_mw=12.02 leakage_mw=4.54 macro_mw=78.41 clock_mw=13.90 sequential_mw=26.79 combinational_mw=3.36 annotated_pct=100.00
    POWER PASS

.. list-table:: Release-e at TT on ``workload``, in mW; the totals and the macro group include the 56.0 mW of adders
   :header-rows: 1

   * - figure
     - sign-off
     - ``make power``
     - difference
   * - total
     - 121.43
     - 122.47
     - +1.04 (+0.9%)
   * - internal
     - 49.14
     - 49.90
     - +0.76 (+1.5%)
   * - switching
     - 11.74
     - 12.02
     - +0.28 (+2.4%)
   * - leakage
     - 4.54
     - 4.54
     - 0.00
   * - clock
     - 13.67
     - 13.90
     - +0.23 (+1.7%)
   * - sequential
     - 25.94
     - 26.79
     - +0.85 (+3.3%)
   * - combinational
     - 3.30
     - 3.36
     - +0.06 (+1.8%)
   * - macro
     - 78.52
     - 78.41
     - -0.11 (-0.1%)

With the route stage's extraction (``5_2_route.spef``, before the ECO
stage's hold cells) every figure of the ``POWER`` line was the same to
0.01 mW. That SPEF left 695 drivers without parasitics and 9 in part,
against 686 and none for ``6_final.spef``.

.. list-table:: Time of each step, on a shared machine
   :header-rows: 1

   * - step
     - time
   * - bench build with the netlist (front end 332 s, C++ at 4 jobs 707 s)
     - 1,068 s
   * - ``workload`` run, one thread, SAIF of 67 MB
     - 293 s
   * - ``flow/power.tcl`` with ``6_final.spef``, 4 threads
     - 353 s
   * - ``flow/power.tcl`` with ``5_2_route.spef``
     - 283 s

What differs from sign-off
--------------------------

The estimate is 1.04 mW (0.9%) above sign-off's figure, most of it in the
flops (+0.85 mW) and the clock tree (+0.23 mW). The two differ in these
inputs, and the share of each was not traced:

* Parasitics. The flow reads the router's own extraction of the layout.
  Sign-off extracts the final layout itself and reads its TT SPEF.
* Activity. Both come from the same ``workload`` run at the same length.
  The flow's is Verilator's count of each net's transitions with the kit's
  combinational models and the flop models above. Sign-off flattens the
  netlist into its own cell models and counts settled values per time
  step. Neither counts glitches.
* Macro views. Sign-off's power check reads copies of the macro Liberty in
  which the read data's arcs from the clock are combinational instead of
  rising-edge. The flow reads the kit's files. The macros' Liberty power
  differs by 0.11 mW.

The leakage is the same to 0.01 mW, so the cells, flavours and Liberty
match.

Annotation check
----------------

The check was run once on a bad input, the SAIF with the scope
``iru_tb/model``, under which no net of the netlist lies. It failed, and
``make power`` exited non-zero::

    activity: <power>/workload.saif, scope iru_tb/model, 32917.1 ns, 0 of 125295 nets in the layout
    annotated: 0 of 531386 pins (0.00%)
    POWER total_mw=254.36 internal_mw=128.27 switching_mw=65.56 leakage_mw=4.53 macro_mw=106.68 clock_mw=16.63 sequential_mw=64.77 combinational_mw=66.29 annotated_pct=0.00
    POWER FAIL: activity on 0.00% of the pins, 90% needed
    make: *** [mk/power.mk:17: power] Error 1

Without annotation the timer's default input activity gave 254.4 mW, about
twice the annotated figure.

Not run
-------

* A netlist of another stage (``POWER_NETLIST``): the flow writes no
  netlist before the ECO stage, so none was tried.
* The script's own extraction when no SPEF exists.
* The figures were not compared net by net or instance by instance with
  sign-off's, so the cause of the +0.85 mW in the flops is open.
