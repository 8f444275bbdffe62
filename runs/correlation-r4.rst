Correlation on release 1.1: a fresh global route and the port reference
========================================================================

``make correlation`` failed on release-d, the release run of 1.1 at
9177e57, with 14 of the 500 worst endpoints more than 30 ps from
extraction, the worst 157.1 ps pessimistic at
``u_lookup.c4_pairs[10]$_DFF_P_/D``. The router's timer and the check's own
timer also lay up to 15.8 ps apart on the same estimated parasitics,
against 3.4 ps on release-c (1.0.1). Both were traced on copies of
release-d's final database and DEF (``build/h11-corr-d``) and of sign-off's
SS extraction of it (``build/h11-corr-so``), so every figure below is of the
release layout, except those of the trial in the last section. Release 1.0.1 was built again from a clean clone of
3a35dc1 for comparison. Its final DEF is byte-identical to release-c's, and
its correlation check on a new sign-off extraction gave release-c's figures
again (57 endpoints over 30 ps, worst -57.1 ps, timers -3.4 to +0.2 ps).

Between 3a35dc1 and 9177e57 no flow script, check, constraint or stage
setting changed. Only the layer RC table did. Both faults below lie in how
the estimate and the check were made, and the new layout only brought them
out.

The worst endpoint
------------------

release-d's record read the check's table of parts as if its minima, a
capture clock 361.7 ps early and a setup time 390.2 ps late, belonged to the
worst endpoint. They belong to the output ``scan_out[0]``. The router counts
an output's reference arrival inside the output delay, as network latency
(flow library, timing as sign-off reads it), and the check's timer counts it
as the capture clock, so the two parts traded 361.7 ps, and together they
differed by 28.5 ps. The reset inputs' delay bound, which ignores clock
latency, gave the check's timer a capture clock of 312.9 ps that its slack
does not count. The check now moves an output's reference arrival into the
setup part in both timers and gives a reset bound no capture clock in
either.

At ``u_lookup.c4_pairs[10]`` itself the estimate lost 129.9 ps in the data
path and 26.4 ps in setup time. Both come from the last net of the path,
``net16560``, from ``rebuffer16576`` (INVx1) to the register, whose pins lie
65 um apart along the south pin rows. The estimate routed the final netlist
globally afresh, and that route took the net up to y = 73 um and back down,
round the congested gcells along the south edge (capacity 21 to 24 tracks,
usage up to 26). The global-route stage itself had routed the same net along
the edge, and that route is stored with the database (the ECO keeps it
through its incremental routing)::

    fresh route   net16560   34.81 fF  387.21 slew  60.20 wire  417.31 at D   library setup time -89.44   slack 66.73
    stored route  net16560   15.96 fF  178.98 slew  13.83 wire  182.17 at D   library setup time -61.97   slack 200.79
    extraction    net16560   16.43 fF  184.46 slew  15.62 wire  188.38 at D   library setup time -63.01   slack 223.80

.. list-table:: ``u_lookup.c4_pairs[10]$_DFF_P_/D`` on release-d, ps
   :header-rows: 1

   * - part
     - estimate, fresh route
     - estimate, stored routes
     - extraction
   * - launch clock
     - 380.2
     - 379.4
     - 364.8
   * - data path
     - 665.3
     - 559.4
     - 535.4
   * - capture clock
     - 337.1
     - 337.0
     - 323.8
   * - reconvergence credit
     - 21.2
     - 21.1
     - 19.8
   * - setup time
     - 89.4
     - 62.0
     - 63.0
   * - slack
     - 66.7
     - 200.8
     - 223.8
   * - ``net16560`` length, um
     - 228.8 (193.4 on M6 and M7)
     - 93.4
     - 75.7 routed

A fresh route is another draw of the same router on a crowded die. Six nets
of release-d are more than twice as long in the fresh route as in the
stored one, plus 20 um, and seven the other way. The estimate must time the
routes that the stage repaired on, not another draw, so
``tools/grt_estimate.tcl`` now prices the global routes stored in
``5_3_eco.odb`` and routes afresh only for the length notes. It stops when a
net of two pins or more has no stored route. On release-d every one of the
123,296 signal and clock nets of two pins or more has one. With the stored
routes the endpoint reads 200.8 ps, 23.0 ps pessimistic, and ranks 7,171st.

The port reference
------------------

Port budgets count from the register nearest the mean clock arrival, which
the constraints' port-budget procedure picks when the constraints are read. The global-route
estimate read them right after the database, and the check right after the
DEF, so both picked a register on a timing without any wire. There the
``clk`` registers arrive within a few picoseconds of each other (206 to 209 ps
early for those below), so the pick is close to chance, and the two timers
took different registers. On the estimate's wires those lay 15.7 ps apart,
which is the whole of the timers' difference: the 112 paths from an input to
a register read 15.7 to 15.8 ps worse in the router, and ``scan_out[0]`` and
``axi_rready`` 15.7 and 15.8 ps better. Sign-off reads its extraction first
and picks on it.

.. list-table:: ``clk`` reference registers of release-d, late arrival at SS in the check's timer, ps
   :header-rows: 1

   * - register
     - picked by
     - without wires
     - fresh-route estimate
     - extraction
   * - ``u_lookup.u_replay.g_entry[10].stored[14]``
     - the router, without wires (estimate and flow stages)
     - 244.0
     - 390.4
     - 372.4
   * - ``u_tracker.g_entry[41].key[0]``
     - the check, without wires
     - 245.5
     - 374.7
     - 361.7
   * - ``u_config.cfg_slot_s2b[260]``
     - sign-off's SS session, and the check now
     - 241.9
     - 380.1
     - 365.2
   * - ``u_inval.g_page_head[56].link[6]``
     - the estimate now, on its stored routes
     - 249.3
     - 381.6
     - 367.9

The mean arrival, midway between early and late, is 225.7 ps without wires,
354.2 ps on the fresh-route estimate and 340.2 ps on the extraction. On
release-c the router picked ``u_lookup.g_way[4].hit`` and the check
``u_composer.page[0][2]`` in the same way, and those happened to lie
2.2 ps apart on its estimate (374.3 and 372.1 ps). Both timers picked the
same ``fab_clk`` register on both layouts.

The check now reads the extraction, then the constraints, then the
extraction again before timing it, which is sign-off's order, and it picks
``u_config.cfg_slot_s2b[260]`` for ``clk`` and
``u_intake.g_word[6].stored[21]`` for ``fab_clk``, the registers of
sign-off's SS session. The estimate reads the constraints again once its
parasitics are in. The two registers then lie 1.8 ps apart on the estimate.

Figures on release-d
--------------------

Each row is the correlation check on release-d's final netlist and sign-off's
SS extraction of it. The middle row used the estimate on stored routes with
the constraints read once, and the check as it was.

.. list-table::
   :header-rows: 1

   * - run
     - median ratio
     - nets within 10%
     - endpoints, median and worst, ps
     - endpoints over 30 ps (on parasitics alone)
     - timers on the same estimate, ps
   * - release-d as built (fresh route, picks without wires)
     - 1.0087
     - 75.7%
     - -14.3, -157.1
     - 14 (11)
     - -15.8 to +15.8
   * - stored routes (``build/h11-corr-fig2``)
     - 1.0080
     - 77.9%
     - -15.8, -50.8
     - 13 (8)
     - -16.4 to +16.3
   * - stored routes, both picks on their own parasitics (``build/h11-corr-fig1``)
     - 1.0080
     - 77.9%
     - -12.7, -50.8
     - 9 (9)
     - -2.0 to +1.9

::

    setup slack, 500 worst endpoints at global route (WNS -2.8 ps estimated, 7.1 ps extracted)
    note  estimate less extracted: min -50.8, median -12.7, max 4.7 ps
    note  9 of them more than 30 ps apart, 9 once the two timers' own difference is taken out
    FAIL  every one within 30 ps of extracted: largest -50.8 ps at u_inval.kill_push$_SDFF_PP0_/D
    note  the router's timer less this one on the same estimated parasitics: min -2.0, median -0.0, max 1.9 ps
    note  clk port budgets count from u_config.cfg_slot_s2b[260]$_SDFFE_PP0P_/CLK here, late arrival 379.8 ps estimated, 365.2 ps extracted

The worst endpoint is now ``u_inval.kill_push``, whose data path reads
76.0 ps slow. The estimate's worst path to it starts at
``u_inval.read_slot[10]`` and crosses ``net7040``, an AND2x6 driving 39
pins, whose wire to ``rebuffer7039`` reads 78.6 ps and 241 ps of slew. The
stored route lays 144 um of that net on M2 and M3, where the detailed router
put 164 of its 205 um on M6 and M7. This was not traced further. Of the nine
endpoints over 30 ps, one is a cut loop at a full adder's ``CON`` pin and
two are the reset synchronizer's clear pins, and all nine miss on
parasitics. The worst estimated slack, -2.8 ps, is on the release's own
worst path (``u_inval.g_way[2].u_rmap.u_macro/we_in``), which extraction
reads at +7.1 ps.

The estimate also feeds the layer RC fit. With the stored routes, ``make
rc-fit``'s check still passes on release-d: the committed table lies within
1% of a fresh fit in every value, and the fit's capacitance has a median
ratio of 1.018 with 59.1% of nets within 10%, against 1.015 and 57.0% on
the fresh route.

The flow's stages
-----------------

The flow's stages pick their register the same way. The clock tree reads
the constraints after building the tree but before any parasitics, and the
global-route stage reads them before routing. On release-d's own
global-route stage (``5_1_grt.odb`` with its routes) the register picked in
that way arrives at 389.9 ps, against 379.7 ps for sign-off's register, so
that stage timed ``clk`` outputs 10.2 ps optimistic and ``clk`` inputs
10.2 ps pessimistic. A change to ``flow/cts.tcl`` and ``flow/grt.tcl``
that reads the constraints on the stage's parasitics was handed over for
the next layout run, and release-d's figures above do not include it.

In a trial of that change from release-d's placement
(``build/h11-corr-p``, routing and ECO unchanged), both stages ran. The
route stage left no router violation. Sign-off's slack check passed on the
trial (``build/signoff/h11-corr-1``)::

    PASS  slack        42 of 42 items passed, 617 s
    figures: period_ns=0.8695 setup_slack_ns=0.045702 hold_slack_ns=0.009564

.. list-table:: Trial from release-d's placement, functional slack, ps
   :header-rows: 1

   * - figure
     - release-d
     - trial
   * - clock tree, setup on the router's estimate
     - +39.7
     - +27.3
   * - global route, setup on the router's estimate
     - +2.2
     - +26.2
   * - ECO, setup and hold on the router's extraction
     - +3.2, +10.2
     - +41.8, +10.1
   * - sign-off, setup at SS and hold
     - +7.1, +10.2
     - +45.7, +9.6
   * - SLVT cells in the ECO's report, fill included
     - 11,854 (4.8%)
     - 9,943 (4.0%)
   * - correlation with the new scripts: nets within 10%, endpoints over 30 ps, worst
     - 77.9%, 9, -50.8
     - 76.9%, 25, -47.7
   * - timers on the same estimate
     - -2.0 to +1.9
     - -3.8 to +4.1

Each stage's repair works on another set of paths once the reference
moves, so the gain in setup slack is not the reference's alone, and one
trial does not show how much of it would stay. On the trial the
check picked ``u_tracker.g_entry[55].key[30]``, the register of sign-off's
SS session, and the estimate a register 3.9 ps earlier on its wires, since
it weighs both corners. The trial's route stage stopped at its drop
analysis for want of the floorplan's source files in the trial folder,
after writing its database, and went on once they were copied in.

Not checked
-----------

``checks/figures_selftest.sh`` was not run whole with the changed check.
Its three correlation cases were run by hand on release-d: an extraction
with every capacitance doubled fails (median ratio 0.6295), an estimate
that reads the extracted slacks passes the slack bar (largest 0.0 ps), and
the same 40 ps late fails it (-40.0 ps). The last two then stopped with an
error on the empty table of parts, after their verdicts and in code that
the change had not touched, and the check now leaves that table empty. The
flow's own figures in the flow library are unchanged, since the change to
the flow's stages is not in release-d's layout. The by-part split was
compared in the functional mode at SS only. The estimate's pessimism on the
worst remaining endpoints, such as the layers of ``net7040``, was not
traced in sign-off's timer, and both targets are still missed.
