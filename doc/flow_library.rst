Carnelian-IRU flow library
==========================

The flow library is the part of the layout flow that stays the same for
every block on ASAP7. It holds the technology set-up taken from the
installed kit, the cell lists, the per-layer RC table and the margins of
each stage. Synthesis reads the set-up and the cell lists, and each layout
stage reads all four files through flow/load.tcl before the block's own
settings in flow/iru/. ``make handoff`` copies the four files, with the
set-up's outputs in build/tech/, into the flow folder of the hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read by
   * - flow/tech.tcl
     - libraries, views, layers, layer RC, extraction rules, tap cell and
       the GDS merge's inputs, written to build/tech/ by ``make tech``
     - synthesis, every layout stage, the GDS merge and the layout figures
   * - flow/cells.tcl
     - barred cells, and the cells of the clock tree, hold repair, scan
       swap, ties and fill
     - synthesis and every layout stage
   * - tech/iru_layer_rc.tcl
     - R and C per um of M2 to M7, fitted to this block's extraction
     - flow/tech.tcl, which copies it into build/tech/rc.tcl
   * - flow/margins.tcl
     - setup margins of placement, clock tree and global route, and the
       hold margin
     - every layout stage

The floorplan, macro and pin placement, routing adjustments and clock-tree
aims belong to the block and are described in Carnelian-IRU floorplan,
clocking and power. Runs are named as in runs/runs.rst. The kit's SRAM
Liberty has a typical view only, so a slack on a path that starts or ends
at a macro is marked as an estimate.

Technology set-up
-----------------

``make tech`` runs flow/tech.tcl. It reads the kit and the platform folder
of the open flow scripts, stops when a folder is missing or a file is not
found exactly once, and writes kit.tcl, rc.tcl, stream.txt and slow_libs.f
to build/tech/. It copies and changes none of the kit's files.

.. list-table::
   :header-rows: 1

   * - item
     - setting
   * - standard cells
     - RVT, LVT and SLVT Liberty (NLDM) of the families AO, INVBUF, OA, SEQ
       and SIMPLE; cell LEFs ``asap7sc7p5t_28_*_1x_220121a``
   * - corners
     - SS for setup and FF for hold; the TT view, the SRAM-threshold
       cells and the FAKE flop libraries are not read
   * - macros
     - the five SRAM types of the block, LEF as shipped; the typical
       Liberty stands in at both corners
   * - technology
     - ``asap7_tech_1x_201209.lef``, site ``asap7sc7p5t`` and the
       platform's track file
   * - routing layers
     - signals on M2 to M7, clocks on M4 to M7, power only on M8 and M9;
       M1 holds the cells' own shapes and the rails
   * - layer RC
     - the platform's setRC.tcl for M1 and the vias, M2 to M7 from the
       fitted table, and resistance for M8 and M9
   * - extraction
     - the kit's ``rcx_patterns.rules``, one set for both corners
   * - taps
     - ``TAPCELL_ASAP7_75t_R`` at 25 um, the platform's cell and distance
   * - GDS merge
     - the kit's layer map ``asap7.lyt``, the LEFs above and the cell
       layouts of the three thresholds

Clocks start at M4 because the kit's table gives M4 20.31 ohm/um against
46.23 on M2 and 36.33 on M3. The macros' typical view is derated by 10%
early and late in the constraints, twice the 5% of the cells.

Every item above chooses from the kit or narrows it, except two, which set
values of their own. The fitted table replaces the kit's R and C on M2 to
M7, as the specification requires, and it is lower than the kit's values
on most layers (see Layer RC). The platform's setRC.tcl gives M8 and M9 no
resistance, which stops the flow's grid analysis, so the set-up adds the
resistance that the kit's extraction rules give at the 40 nm width (8.4
and 8.9 ohm/um) and a token capacitance. Both reach only the flow's own
estimates, which are the parasitics for repair at placement, clock tree and
global route and the flow's drop analysis. The flow extracts the routed
layout with the kit's rules, and sign-off extracts afresh and takes the
kit's resistances for its drop analysis, so no sign-off figure rests on
either.

Timing as sign-off reads it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's timer must see the arcs, checks and port references that
sign-off's timer sees, or repair works on other paths than those that
sign-off judges. Both read the libraries and constraints above, with the
5% derates and the macros' 10% from the constraints, and both infer
clock-gating checks. Two readings of the router differ by default, and the
set-up changes both.

.. list-table::
   :header-rows: 1

   * - item
     - sign-off's timer
     - router, as set up
   * - gates with several inputs
     - each input timed alone
     - the same, by a setting of the router's own (tools/); by default
       the router slows a gate whose other inputs may switch with it
   * - output delay with a reference pin
     - the pin's late arrival for setup and early arrival for hold, with
       no reconvergence credit
     - the same, given as network latency by flow/load.tcl from the slow
       corner's late arrival and the fast corner's early arrival, and set
       again whenever the parasitics change; by default the router takes
       the other arrival less the credit

On release-b's layout, with sign-off's own SS and FF extraction in both
timers, the router's defaults read endpoints up to 56 ps worse at setup
than sign-off (clock-gate enables 56 ps, SRAM inputs 42 ps, outputs 39 ps
and registers 24 ps) and up to 34 ps worse at hold. Set up as above, every
one of the 55,380 endpoints that both timers know lies within 2.3 ps of
sign-off at setup and within 5.0 ps at hold. The worst setup slack reads
20.7 ps in both, and the worst hold slack 9.2 ps against sign-off's 6.8 ps
at FF, at an intake register (see below).

Three differences remain, all small. The router picks one reference
register for both corners, nearest the mean arrival at each, where
sign-off picks one in each corner's session, which leaves up to 2.3 ps at
ports and at the intake registers at setup, and 2.8 ps at hold, where the
flow's hold margin covers it. The router also ends paths at the
CON pins of 622 full adders, where it cuts the cell's CON to SN arc, and
sign-off does not. Those ends have over 110 ps of slack, and the registers
behind them read the same in both timers. Sign-off reads copies of the
sequential libraries in which the clock gates' CLK to GCLK fall arc has no
``when`` condition, whereas the set-up reads the kit's files. In the
functional mode no enable or test enable of a gate is constant there, so
the arc counts either way. With sign-off's copies in place of the kit's, the
router's setup and hold slacks on release-b did not change at any endpoint.
The flow does not time the shift mode, where the condition would count.

The comparison of every endpoint above was made on release-b and was not
repeated on later releases. On release-d the correlation check times its
500 worst endpoints in both timers on the same estimated parasitics. There
the timers first lay up to 15.8 ps apart, against 3.4 ps on release-c, on the
112 paths from an input port to a register, which the router read 15.7 to
15.8 ps worse, and the two paths to an output (``axi_rready`` and
``scan_out[0]``), which it read 15.7 and 15.8 ps better. Each timer had
picked its port reference register when the constraints were read, before
any parasitics, where the ``clk`` registers arrive within a few picoseconds
of each other, and the two picks lay 15.7 ps apart on the estimate's wires.
Sign-off reads its extraction before the constraints and picks on it. The
check now reads the extraction first and picks sign-off's register
(``u_config.cfg_slot_s2b[260]`` on release-d), and the global-route
estimate reads the constraints again on its own parasitics. The timers then
lie within 2.0 ps (runs/correlation-r4.rst). On release-e, the release run
of 1.2 from a clean checkout of 0105c48, the check picks
``u_lookup.u_port.skid_data[39]$_DFFE_PP_/CLK`` for ``clk``, and the two
timers lie within 1.6 ps on all 500 endpoints.

The flow's clock-tree and global-route stages still pick their register
without wires. On release-d's global-route stage that register read
``clk`` outputs 10.2 ps optimistic and ``clk`` inputs 10.2 ps pessimistic
against sign-off's register. A trial that read the constraints again on
each stage's parasitics (r2, on release 1.2's floorplan) routed clean, but
sign-off's timer read setup +14.6 ps at SS on the AXI input
``axi_rdata[44]``, against +33.0 ps without the change. Stage figures move
by up to 40 ps between trials that differ as little, so the trial showed
no gain, and release 1.2 keeps the stages' pick as release 1.1 had it (run
record of release 1.2's floorplan).

Layer RC
--------

``make layer-rc`` writes tech/iru_layer_rc.tcl with checks/rc_fit.tcl. It
reads the routed layout (its DEF), sign-off's extraction of it at SS, and
the flow's own estimate of the same netlist on the global routes stored
with it (``make grt-estimate``). Only nets routed over 20 um are used, since vias and pin
shapes dominate shorter ones. For each net it takes the total capacitance
and resistance from the extraction, and takes off the kit's resistance of
every via cut on the net.

Resistance per um of each layer is fitted by plain least squares to each
net's routed length by layer. Capacitance per um is fitted to each net's
length by layer in the global-route estimate, because the table serves that
estimate, whose routes run longer than the routed wires and put part of a
net on other layers. Two layers of one direction are hard to tell apart in
capacitance (M2 and M4 traded 4% between two builds of one netlist), so each
capacitance is held toward the kit's value times a scale common to all
layers, with a tenth of an average layer's weight. M1 is not fitted and
keeps the kit's value. Weighting each net by its extracted value, to fit
relative error, left the median ratio at 0.94 on route-b, so the fit is
unweighted.

The clock tree and the global route repair timing on this table, so a new
table changes the layout that it was fitted on. ``make layer-rc-round``
does one round: a fresh fit on the last layout, a rebuild from the clock
tree on, sign-off's extraction of the new layout, and ``make rc-fit``,
which fails when the committed table is further than 2% from a fresh fit
on the layout that it built. Rounds go on until it passes, and the rounds
are recorded in runs/rc-fit.rst. The table below is the one committed.

.. list-table:: Committed table, fitted on trial c3 of release 1.2's floorplan with sign-off's extraction of it
   :header-rows: 1

   * - layer
     - R kit ohm/um
     - R fitted ohm/um
     - C kit fF/um
     - C fitted fF/um
   * - M2
     - 46.23
     - 30.75
     - 0.1845
     - 0.1691
   * - M3
     - 36.33
     - 32.36
     - 0.1540
     - 0.1421
   * - M4
     - 20.31
     - 18.49
     - 0.1894
     - 0.1723
   * - M5
     - 19.30
     - 19.15
     - 0.1716
     - 0.1587
   * - M6
     - 11.86
     - 11.96
     - 0.1761
     - 0.1579
   * - M7
     - 12.53
     - 12.71
     - 0.1470
     - 0.1376

The table was fitted on c3, the trial of release 1.2's floorplan in the
outline of the 62% rule that the release took. There the table of release
1.1, which had been fitted on rc-r3 at the frozen outline, lay 2.1% from a
fresh fit in M6 capacitance (0.161 against 0.158 fF/um) and within 2% in
every other value. The layout rebuilt from the clock tree on with the new
table (r1) refit within 2% in all 12 values, so the table is at its fixed
point on the new floorplan (run record of release 1.2's floorplan). Against
release 1.1's table, M6 capacitance fell by 2.0% and no other value moved
by more than 0.9%.

release-e was built with this table, and ``make rc-fit`` passed there. A
fresh fit with sign-off's extraction of release-e lies within 2% of the
table in all 12 values. Every resistance is within 0.4% of it, and every
capacitance of the table lies 1.8% to 2.0% below the fresh fit, the
closest to the limit on M5 (0.1587 against 0.1619 fF/um). On the 15,452
nets of release-e routed over 20 um, the fresh fit's capacitance has a
median ratio of 1.010 to extraction with 58.6% of nets within 10%, and its
resistance less the vias a median ratio of 1.001 with 100.0% of nets within
10%. The 814 clock nets among them get 19.6% more capacitance from the fit
than extraction finds (median ratio 1.196), because a per-layer table
cannot tell clock nets from signal nets. release-d, the release run of 1.1,
was built with the table before it, and a fresh fit on release-d lay within
1.1% of that table in every value.

The specification's target for the table is met at the median only. On
release-e the global-route estimate of the final netlist gives the same
15,452 nets a median capacitance ratio of 0.9959 to sign-off's extraction,
but 76.9% of them lie within 10%, against the 95% required.

Cell lists
----------

Every pattern names all three thresholds unless a threshold is given.

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - used by
     - reason
   * - ``cells_dont_use``
     - ``*x1p*``, ``*xp*``, ``DFFHQx4``, ``DFFLQx4``, ``DFFLQNx*``,
       ``DHLx*``, ``DLLx*``
     - synthesis and every layout stage
     - Weak and fractional drives crowd the pins. ``DFFHQx4`` has no scan
       twin with the same output. The negative-edge flops and the latches
       would stay out of the scan chains, since the swap pairs only the
       rising-edge ``DFFHQN`` flops. The delay cells fall under ``*xp*``
       and are freed only for hold repair.
   * - ``cells_dont_use_synthesis``
     - the above, and ``SDFHx*``, ``SDFLx*``
     - synthesis
     - Scan flops are swapped in after the floorplan.
   * - ``cells_hold``
     - ``HB1xp67`` to ``HB4xp67``, RVT
     - hold repair at clock tree, global route and ECO
     - Every other buffer is barred for the hold step, so delay cells
       alone repair hold. RVT gives the most delay for the area.
   * - ``cells_clock_buffers``, ``cells_clock_inverters``
     - ``BUFx4`` to ``BUFx24`` (10 cells) and ``INVx4`` to ``INVx13`` (6
       cells), LVT
     - clock tree
     - Drive 4 or more, as the specification requires. LVT gives faster
       edges than RVT at the slow corner, and the specification limits
       only SLVT.
   * - ``cells_clock_gates``
     - ``ICGx*``
     - synthesis, clock tree
     - The kit's clock gates, in the wrapper ``iru_clock_gate``.
   * - ``cells_scan_swap``
     - ``DFFHQNx1`` to ``x3`` with ``SDFHx1`` to ``x3``, by threshold
     - floorplan
     - ``SDFH`` has only ``QN``, like the ``DFFHQN`` that synthesis maps
       to, so the swap keeps the output pin.
   * - ``cells_tie_high``, ``cells_tie_low``
     - ``TIEHIx1``, ``TIELOx1``, RVT
     - synthesis
     -
   * - ``cells_fill``
     - ``DECAPx10`` to ``DECAPx1``, ``FILLER``, ``FILLERxp5``
     - routing and ECO
     - Fill in every threshold, since a gap takes the implant of the
       cells beside it.

``cells_scan_enable_buffer`` is set but read by no stage.

The clock tree of release-e, the release run of 1.2 from a clean checkout
of 0105c48, was traced from ``clk`` and ``fab_clk`` through its buffers and
gates in the final netlist. It holds 1,287 buffers, all LVT from ``BUFx4``
to ``BUFx24``, no inverter, and 639 clock gates from ``ICGx1`` to
``ICGx8DC`` in all three thresholds. Hold repair left 5,119 delay cells,
all RVT (4,608 ``HB1xp67``, 459 ``HB2xp67``, 49 ``HB3xp67`` and 3
``HB4xp67``). Release-d, the release run of 1.1, had 1,243 buffers, the
same 639 gates and 5,844 delay cells. No script of the project repeats
this count.

Stage margins
-------------

Placement, clock tree and global route each repair setup until the slack
passes that stage's margin, and the later stages repair hold until it
passes the hold margin. A margin covers what its stage
cannot see yet, so the setup margins shrink from stage to stage. The
values were set when the flow was first written, before any layout of
this block, and have not been fitted to it. The errors they cover belong to
the kit and the flow, so the values are the same for every block.

.. list-table::
   :header-rows: 1

   * - margin
     - ps
     - stage
     - covers
   * - ``margin_setup_place``
     - 40
     - placement
     - Clocks are ideal and wires are estimated without detours. The
       margin covers the skew of the tree beyond the uncertainty, and the
       global router's detours around the macros and through the channels.
   * - ``margin_setup_cts``
     - 25
     - clock tree
     - Clocks are propagated, but wires are still estimated. The margin
       covers the detours and coupling that global routing adds.
   * - ``margin_setup_grt``
     - 15
     - global route
     - The difference between the global-route estimate and extraction,
       which the correlation target bounds at 30 ps on the 500 worst
       endpoints.
   * - ``margin_hold``
     - 10
     - clock tree, global route and ECO
     - Flat timing at a top level reads hold 4 to 6 ps worse than the
       block alone. This figure comes from the sign-off command's notes on
       other blocks and was not measured here, since the block has no top
       level in this project.

The worst functional setup slack at the end of each stage is below, from
the flow's stage reports at SS. Placement, clock tree and global route time
estimated wires. The route stage's own report is left out, because it timed
the routed layout without any wires, and the closing figure of the ECO is
the router's estimate after its incremental global route, not extraction
(runs/gate-hold.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - margin ps
     - route-c
     - route-e
     - route-g
     - route-h1
     - release-d
     - release-e
     - release-f
     - release-g (800 ps)
   * - placement
     - 40
     - +34.3
     - -7.6 (estimate)
     - +64.2
     - +22.6
     - +41.6 (estimate)
     - +62.1
     - +33.6
     - +23.0
   * - clock tree
     - 25
     - +6.4
     - +41.2
     - +34.6
     - +7.1
     - +39.7 (estimate)
     - +31.9
     - +43.4
     - +24.2
   * - global route
     - 15
     - +4.5
     - +45.5
     - +38.2
     - +13.5
     - +2.2 (estimate)
     - +20.4 (estimate)
     - +28.3 (estimate)
     - +18.4
   * - ECO, after hold repair
     - setup 0
     - +27.3
     - +39.0
     - +23.3 (estimate)
     - -2.3 (estimate)
     - +3.2 (estimate)
     - +37.9
     - +40.2
     - +28.8 (OpenROAD's extraction)
   * - flow gate on the extraction
     -
     - not recorded
     - not recorded
     - +57.1
     - +20.7
     - +7.1
     - +36.7
     - +44.2 (ci-g)
     - +34.3 (ci-i)
   * - sign-off, func SS
     -
     - not recorded
     - not recorded
     - +57.9 (final-g)
     - +20.8 (release-b, with two port buffers more)
     - +7.1 (estimate)
     - +38.2
     - +43.8
     - +33.8 (+99.1 at 869.5 ps)

Repair does not always reach the margin. route-e ended placement at
-7.6 ps and route-c ended the clock tree at +6.4 ps, and both closed at the
ECO. route-h1 fell short of the margin at placement, clock tree and global
route, and ended the ECO at -2.3 ps on the router's estimate
(runs/route-h.rst), where the flow gate times its extraction at +20.7 ps.
release-d, the release run of 1.1 from a clean checkout of 9177e57, met
the margin at placement and clock tree. Global route left it at +2.2 ps,
on a path from one reverse-map macro's read data to another's write
enable, and the ECO ended at +3.2 ps on its own extraction, where the
flow gate and sign-off both read +7.1 ps on theirs.
release-e, the release run of 1.2 in its own outline and floorplan, met
every margin. Placement ended at +62.1 ps, the clock tree at +31.9 ps,
global route at +20.4 ps on a path from the set address to a tag macro
(estimate), and the ECO at +37.9 ps on its own extraction, on the AXI
input ``axi_arready``. The flow gate, run in CI (ci-e) on the final layout
that CI's own flow built from the same inputs, read +36.7 ps on OpenROAD's
extraction. Sign-off reads +38.2 ps at SS on the same
input, to ``u_walker.u_arport.main_data[30]``. In the flow's clock report
after the ECO of release-e, the clock arrivals at the ``clk`` registers
spread over 34.3 ps at SS (319.3 to 353.6 ps), and the macros' clock pins
arrive 32.1 to 44.2 ps after the registers' mean (estimate), against
31.7 ps and 30.9 to 45.1 ps on release-d. That is what the placement
margin has to cover beyond the 26.1 ps setup uncertainty.
release-f, the release run of 1.3 with clock gates inferred by synthesis,
ended placement at +33.6 ps, under its margin, and met the later ones.
Global route read +39.6 ps before repair, so no cell was
resized for setup there, and +28.3 ps after its hold repair, which now
keeps the margin. The ECO ended at +40.2 ps on its own extraction with no
setup repair needed, and sign-off reads +43.8 ps at SS, from the command
input ``cmd_valid`` to ``u_inval.fields[63]``.

The global-route margin rests on a correlation target that is not met.
With a fresh global route of OpenROAD, the estimate was pessimistic by a
median of 20.8 ps and by up to 67.4 ps at a reverse-map macro's address pin
on route-b (estimate), and by a median of 50 ps and up to 137.2 ps on
route-f. On the flow's own global route of route-h1 the estimate was
pessimistic by a median of 13.0 ps on the 500 worst endpoints, and 114 of
them read more than 30 ps pessimistic, the worst by 151.3 ps at
``u_inval.fields[83]`` after a few long detours of the global route
(runs/correlation.rst, ``correlation`` in signoff/pending). On release-d
the estimate first routed the final netlist afresh, and that route took
``net16560`` 229 um round the congested south pin rows, where the
global-route stage had routed it in 93 um, so ``u_lookup.c4_pairs[10]``
read 157.1 ps pessimistic. The estimate now prices the global routes stored
with the final database, which are the stage's own and the ECO's. On
release-d it is then pessimistic by a median of 12.7 ps, 9 endpoints read
more than 30 ps apart, the worst 50.8 ps pessimistic at
``u_inval.kill_push``, and the most optimistic reads +4.7 ps, which the
15 ps margin covers. On release-e the estimate is pessimistic by a median
of 1.7 ps, 6 endpoints read more than 30 ps apart, the worst 36.5 ps
pessimistic at ``u_lookup.c4_pairs[27]$_DFF_P_/SI``, and the most
optimistic reads +18.2 ps, at ``u_inval.g_way[7].wd_q[59]$_DFFE_PP_/D``.
That is more than the 15 ps margin, but on an endpoint that sign-off's
extraction gives 88.5 ps of slack.

For hold, the ECO of release-d closes at +10.2 ps on the router's
estimate, the flow gate reads +8.2 ps on the extraction, and sign-off reads
+10.2 ps at FF. The margin therefore covered a difference of up to 2.0 ps
between the flow's last estimate and extraction. On route-h1 and release-b
it covered 3.4 to 4.6 ps (ECO +10.2 ps, flow gate +5.6 ps, sign-off +6.8 ps
at FF), and on route-g 4.0 to 4.8 ps (ECO +10.4 ps, flow gate +5.6 ps,
sign-off +6.4 ps at FF in final-g). On release-e it covered 3.2 ps (ECO
+10.2 ps, sign-off +7.0 ps at FF at the entry macro
``u_lookup.g_way[4].u_entry``, ``wd_in[96]`` from
``u_lookup.ins_entry[96]``). On release-f it covered 2.3 ps (ECO +10.2 ps,
sign-off +7.9 ps at FF at ``u_lookup.g_way[7].u_entry``, ``wd_in[113]``);
the difference lies in how the router's extraction spreads the clock
trunks' delay along their resistance (runs/review-findings.rst). A 40 ps hold margin in the ECO
(route-d) took 22,055 delay cells, reached only +14.3 ps and cost 22 ps of
setup, and was withdrawn.

Two repair settings in the stage scripts are not margins of the library.
Global route repairs slew and capacitance with 10% in hand, because a
scan-enable branch placed within its limit ended 5% over it once routed and
extracted. The ECO repairs hold with a setup margin of 0, so that no hold
cell takes a path below zero setup slack. On route-h1 a delay cell on a
net shared with a setup path still left that path at -2.3 ps on the
router's estimate.

Since release 1.3 the margins are applied as follows. Hold repair at the
clock tree and at global route keeps that stage's setup margin, since with
none it put 159 ps of delay cells on a met path from ``cmd_valid`` and
left it at +9.5 ps. Global route repairs setup only where an end is under
its margin, and then changes only the cells of failing paths. Called on a
layout that already met the margin, the router's repair resized every cell
that it could (5,053 cells, 3,163 of them to another threshold voltage).
The ECO repairs setup on its own extraction up to the global-route margin,
again on failing paths alone, and moves no cell. The values of the margins
are unchanged. The trials behind these rules are in runs/power-r13.rst.

Since release 1.4 the flow builds the layout for the 1.25 GHz grade's
800 ps, and three steps were added at the causes that the grade's paths
showed (runs/grade-1250.rst). Placement repairs setup a second time on the
legal placement, because legalizing the cells that the first repair had
rebuilt or inserted cost up to 86 ps on the parity paths into the entry
macros. Ahead of the general hold repair at the clock tree and at global
route, every input-port path under the hold margin gets a delay cell
(``HB1xp67``) at the pin nearest its end where setup has room for it
(45 ps above the stage's margin), so that the delay slows only the branch
that needs it. The router's hold repair had put that delay at the port or
made the port buffer a delay cell, on every branch of the port. The ECO
repairs hold on OpenROAD's extraction of the routed layout, made as
sign-off makes its own, where it had read the router's extraction
(runs/eco-extraction.rst); its reading of the entry-macro hold path now
lies within 0.5 ps of sign-off's. The values of the margins are unchanged,
and every stage's stamp now carries the layer RC table and the kit set-up
(runs/reproducibility.rst). release-g, the release run of 1.4 at 800 ps,
ended placement at +23.0 ps, 17 ps under its margin, and the clock tree at
+24.2 ps, 0.8 ps under; global route met its margin (+18.4 ps, -17.7 ps
before repair), and the ECO closed at +28.8 ps and hold +10.1 ps on its
extraction, where sign-off read +33.8 and +10.1 ps at 800 ps.
