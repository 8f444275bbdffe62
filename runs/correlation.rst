Correlation at global route
===========================

The correlation targets compare what the flow's global-route stage sees of a
layout with sign-off's extraction of it. ``make correlation`` measures this
on the final netlist. The router takes fill and routed wires out of the
final database and estimates parasitics on the global routes stored with
it, those of the global-route stage and the ECO's for its new cells, which
give each net's capacitance and each endpoint's setup slack (``make
grt-estimate``). Up to release 1.1 the estimate routed the netlist globally
afresh with the settings of ``flow/grt.tcl``, which is another draw of the
router on a crowded die (runs/correlation-r4.rst). The check reads the
routed DEF and sign-off's SS extraction into one OpenSTA session and times
the same endpoints there. Up to route-f the check had routed the netlist
afresh with OpenROAD's global router, whose routes and estimate are not the
flow's, so its figures did not describe this flow.

Each net's wire capacitance error is split into a length ratio (the
estimate's wire against the routed wire) and a ratio of capacitance per um.
The estimate's length on each layer is read off estimates with one layer at
1 fF/um and the others at 0. Each of the 500 worst endpoints' slack error is
split into launch clock, data path, capture clock, reconvergence credit and
setup time. The estimate is timed once more in OpenSTA, which tells the two
timers' own difference apart from that of the parasitics.

Route-g as the flow now sees it
-------------------------------

Run h-corr-0 is main built again just before these changes, with
route-g's flow and RTL. Its final DEF is the same as route-g's, and
sign-off's extraction of it (``build/signoff/h-corr-0``) gives::

    net capacitance, 12295 nets routed over 20 um, pins and wire
    pass  median ratio within 5%: 1.0298
    FAIL  95% of nets within 10%: 72.7% within 10%

    nets     count             wire           length           per um
    signal   11653    1.058   53.1%    1.037   59.4%    1.014   47.2%
    clock      642    1.210   11.8%    1.043   68.4%    1.167   20.6%

    setup slack, 500 worst endpoints at global route (WNS 40.9 ps estimated, 55.7 ps extracted)
    note  estimate less extracted: min -49.0, median -23.4, max -4.6 ps
    FAIL  every one within 30 ps of extracted: largest -49.0 ps at u_walker.push_addr[34]$_DFF_P_/D

The columns give medians and the share of nets within 10%. On the 495
endpoints with a timed path in both timers, the estimate is pessimistic in
every part but the setup time.

.. list-table:: Estimate less extraction by part, h-corr-0, ps
   :header-rows: 1

   * - part
     - median
     - at the worst endpoint
   * - launch clock
     - +15.3
     - +16.5
   * - data path
     - +17.8
     - +26.5
   * - capture clock
     - +10.5
     - +5.8
   * - reconvergence credit
     - +1.1
     - +0.7
   * - setup time
     - -0.4
     - +12.6
   * - slack
     - -23.4
     - -49.0

The router's timer and OpenSTA agree on the same estimated parasitics
within 0.3 ps at the median. They differ by up to 27 ps on output ports and
on ports whose delay counts from a clock pin (``scan_out``, ``cmd_ready``),
and in later runs by over 100 ps at a few full adders' ``CON`` pins, where a
combinational loop is cut and each timer reports another path.

Length
------

The 27% by which global routes ran longer than the routed wires was
OpenROAD's measure, which prices each route from gcell centre to gcell
centre. The router counts a whole gcell for every wire and reports 1,117,015
um against 895,687 um routed (+24.7%). Priced from gcell centres the same
routes give 1,011,545 um (+12.9%). The flow's estimate pulls each route taut
between its pins and gives 935,121 um (+4.4%). The rest is not congestion
and not the layer adjustments: global routing with no adjustment gives
934,599 um, and the stage's route leaves 59 gcell edges over their adjusted
capacity, each with free tracks. On the 4,355 signal nets of two or three
pins, whose shortest route is the half perimeter of their pins, the routed
wire is 1.004 times that and the estimate 1.026 times, so the global route
itself runs about 2% longer than the detailed router's wire.

The layers differ far more than the lengths. The global route moves wire
from M2 and M5 to M6 and M7, and over a quarter of a net's wire (median) lies
on another layer than the detailed router puts it.

.. list-table:: Wire by layer, h-corr-0, um
   :header-rows: 1

   * - layer
     - routed
     - estimate
   * - M2
     - 125,809
     - 102,345 (-18.7%)
   * - M3
     - 188,084
     - 194,063 (+3.2%)
   * - M4
     - 192,183
     - 205,066 (+6.7%)
   * - M5
     - 127,818
     - 99,003 (-22.5%)
   * - M6
     - 194,990
     - 246,847 (+26.6%)
   * - M7
     - 66,802
     - 87,797 (+31.4%)

Capacitance per um
------------------

The table was fitted on routed lengths, so its capacitance per um suits the
signal nets (median 1.014) and charges the estimate's 3.7% of extra length
in full. The clock nets carry 17% less capacitance per um in extraction than
the table gives, so every clock arrival is late in the estimate: by 15 ps at
a launching register and 10 ps at a capturing one. Only the 29 root nets of
the two trees have the double-spaced rule, so the difference lies in the
leaf nets' surroundings, which a per-layer table does not see.

The spread is what misses the second target. A per-layer table fitted on
this layout, given each net's own routed lengths by layer, puts only 67.6%
of the nets over 20 um within 10% of sign-off's capacitance, pins included.
The router's own extraction of the finished wires, with the same rules
file, reads the signal nets' wire capacitance 8.3% above sign-off's at the
median, and only 63% of them within 10%. A net's coupling to its neighbours
sets its capacitance per um, and the neighbours are not known before
detailed routing.

Attempts
--------

Each attempt was judged on h-corr-0's final netlist at global route first.

1. Layer adjustments that follow the detailed router's use of each layer
   (M2 0.3, M3 0.3, M4 0.15, M5 0.15, M6 0.5, M7 0.5, from M2 0.5, M3 0.3
   and 0.15 above). The layer shares came closer (M2 -6.9%, M6 +6.3%,
   M7 +21.7%), but a net still had 30% of its wire on other layers, the
   route left 1,797 gcell edges over capacity and detoured long nets, and the
   stage's own WNS fell from +40.9 to -3.9 ps. Not kept.
2. Capacitance fitted on the lengths by layer that the estimate uses, with
   resistance still fitted on the routed lengths (``checks/rc_fit.tcl``).
   It takes the estimate's extra length and layer shift into the table. On
   h-corr-0 the median came to 1.010 and the median endpoint to -17.3 ps.
   Rebuilt with this table (h-corr-2), the layout met timing with more room
   and routed clean, so the change is kept. Fitting resistance on those
   lengths too matched only 35% of the nets within 10%, since a layer's
   resistance per um differs by up to 2.5 times from its neighbour's.
3. Clock nets routed in detail ahead of the signal nets' estimate, and
   timed from their own extraction, emulated on h-corr-0 by keeping the
   routed clock wires and extracting them alone, with the table of
   attempt 2. Without the signal wires beside them the clock nets read 20%
   under sign-off's capacitance, so clock arrivals turned early by 19 ps at
   launch and 17 ps at capture. The medians barely moved, and 150 of the 500
   endpoints fell more than 30 ps apart, against 18 with the table alone.
   Not built into the flow.

.. list-table:: Attempts against the targets
   :header-rows: 1

   * - run
     - median ratio
     - nets within 10%
     - signal, clock wire ratio
     - endpoints, median and worst, ps
     - endpoints over 30 ps (on parasitics alone)
     - global-route overflow, stage WNS
   * - h-corr-0, route-g as built
     - 1.0298
     - 72.7%
     - 1.058, 1.210
     - -23.4, -49.0
     - 171 (160)
     - 59 edges, +40.9 ps
   * - 1, layer adjustments
     - 1.0308
     - 71.3%
     - 1.060, 1.212
     - -32.4, -151.3
     - 262 (249)
     - 1,797 edges, -3.9 ps
   * - 2, capacitance on estimated lengths
     - 1.0099
     - 75.7%
     - 1.015, 1.164
     - -17.3, -54.6
     - 18 (17)
     - 59 edges, +42.3 ps
   * - 2, rebuilt (h-corr-2)
     - 1.0049
     - 75.5%
     - 1.004, 1.192
     - -14.9, -55.9
     - 11 (3)
     - 78 edges, +56.6 ps
   * - 3, clock nets routed first
     - 1.0028
     - 75.2%
     - 1.015, 0.804
     - -16.1, -50.3
     - 150 (164)
     - 70 edges, +45.7 ps

h-corr-2 ended with a flow WNS of +61.2 ps against route-g's +23.3 ps, hold
+10.3 ps, no router violation, and 80 tracks of global-route overflow on 79
gcell edges against 62 tracks. Its extraction times at +72.2 ps in the
check against 55.7 ps on h-corr-0. Its 11 endpoints more than 30 ps apart
are ``scan_out[5]`` (-55.8 ps, of which 26.9 ps is the timers' own
difference), the second-stage data pins ``wd_in[45]`` (13.6 ps of timer),
six registers of the lookup and the walker, and two loop cuts (+105 ps, all
of it the timers').

On the new reverse-map RTL
--------------------------

h-corr-3 is main at 1e3c9c0, with the new reverse-map RTL at the frozen
outline, built with the table of attempt 2 refitted on h-corr-2 (see the
layer RC record). Against sign-off's extraction ``build/signoff/h-corr-3``::

    net capacitance, 14145 nets routed over 20 um, pins and wire
    pass  median ratio within 5%: 0.9982
    FAIL  95% of nets within 10%: 75.4% within 10%
    signal   13204    0.987   58.9%    1.049   59.2%    0.937   44.8%
    clock      941    1.151   28.4%    1.042   75.9%    1.106   46.9%
    setup slack, 500 worst endpoints at global route (WNS 6.2 ps estimated, 24.1 ps extracted)
    note  estimate less extracted: min -86.1, median -11.9, max 14.2 ps
    note  57 of them more than 30 ps apart, 10 once the two timers' own difference is taken out
    FAIL  every one within 30 ps of extracted: largest -86.1 ps at u_lookup.c4_pairs[174]$_DFF_P_/SI

This layout is more crowded (214 tracks of overflow at the global-route
stage, 189 on route-h0), and the global route takes longer detours: 1.043
times the shortest route on short signal nets, against 1.026 on route-g.
The worst endpoint is one of them. The scan hop ``net14410`` into
``u_lookup.c4_pairs[174]`` is 46.1 um routed and 128.8 um in the estimate,
mostly on M6 and M7, and its data path reads 81.6 ps slow. Of the 57
endpoints more than 30 ps apart, 28 owe 15 ps or more to the two timers and
20 owe 5 to 15 ps. The timers differ on the AXI ready and valid outputs, on
clock-gate enables (52 ps at ``u_inval.g_hold[6].u_gate.u_cell/ENA``) and on
registers of the invalidation engine's job queue.

route-h1, built from the same RTL with the committed table, gives a
median ratio of 1.0022 and 76.6% of nets within 10%, but 114 of the 500
worst endpoints more than 30 ps apart (21 on parasitics alone), the worst
151.3 ps pessimistic at ``u_inval.fields[83]``, whose data path reads
163.4 ps slow. Thirteen nets of route-h1 are more than twice as long in the
estimate as routed, plus 20 um, by up to 98 um (``_027716_``, 204.5 um
against 106.0 um). The router has no working step that shortens such
detours once the global route is made.

The two timers read alike (h6-corr)
-----------------------------------

Of the 111 endpoints of the release layout (release-b) that missed by more
than 30 ps, only 11 missed on parasitics alone. The rest came from the
router's timer itself, so the fourth attempt gives that timer sign-off's
view. The router timed release-b's final database with the flow's
libraries, the functional constraints and sign-off's own SS and FF
extraction of release-b, and each endpoint's slack was set against the
slack that sign-off's timing session wrote for it. The worst paths were
then compared arc by arc in both timers.

Clock arrivals, cell and wire delays, derates (the macros' 10% included)
and check values agreed to a fraction of a picosecond. Two readings did
not. The router slows a gate when its other inputs may switch at the same
time, which sign-off's timer does not model, so on one path to
``u_inval.g_hold[7].u_gate.u_cell/ENA`` an OA33x2 read 84.9 ps against
71.8 ps and two OA331x1 72.1 and 82.9 ps against 51.6 and 61.4 ps. That
path's slack read 145.0 ps against sign-off's 200.6 ps. At the outputs,
sign-off's timer counts the budget from the reference register's late
arrival for setup and its early one for hold, without reconvergence
credit. The router took the early arrival for setup (and the late one for
hold) less the credit, and also picked another register nearest the mean
arrival, since it weighs both corners at once::

    sign-off  u_tracker.start_push_walk[0]$_DFF_P_/CLK  1258.67  clock reconvergence pessimism 0.00   slack 262.39
    router    u_composer.key[0][7]$_DFFE_PP_/CLK        1206.08  clock reconvergence pessimism 13.80  slack 223.54

The libraries differ too. Sign-off reads copies of the sequential
libraries in which the clock gates' CLK to GCLK fall arc has no ``when``
condition. Read by the router in place of the kit's, they changed no setup
or hold slack of release-b, since no enable is constant in the functional
mode, so the set-up still reads the kit's files. Both timers infer clock
gating checks, and they know the same 55,380 endpoints. The router also
ends paths at the CON pins of 622 full adders, all with over 110 ps of
slack.

The router now times each input of a gate alone (``tools/layout.tcl``),
and the router's set-up (``flow/load.tcl``) gives each output delay with
a reference pin that pin's arrivals as network latency, the slow corner's
late one for -max and the fast corner's early one for -min. These are set
again whenever the parasitics change. Synthesis and sign-off read the
constraints as before.

.. list-table:: Router less sign-off on release-b with sign-off's extraction, setup (SS), ps
   :header-rows: 1

   * - endpoints
     - count
     - before, worst
     - before, over 5 ps
     - after, range
   * - clock-gate enables
     - 519
     - -55.6
     - 75
     - -2.2 to +0.2
   * - SRAM inputs
     - 2,428
     - -42.2
     - 170
     - -0.7 to +0.4
   * - output ports
     - 257
     - -38.8
     - 257
     - +0.3 to +2.3
   * - register data and resets
     - 25,998
     - -23.8
     - 1,035
     - -2.2 to +0.4
   * - scan inputs
     - 26,178
     - -2.0
     - 0
     - -2.0 to +0.3

At hold, against the worse of sign-off's SS and FF slacks, the router read
up to 34.0 ps worse before (6,446 endpoints over 5 ps) and lies within
-2.8 and +5.0 ps after (one over 5 ps). Worst setup slack reads 20.73 ps
against sign-off's 20.75 ps. Worst hold slack reads 9.19 ps against
6.76 ps, at ``u_intake.g_word[6].stored[39]``, whose input delay counts
from a register that the two timers pick differently (2.8 ps). The flow's
10 ps hold margin covers that.

``make correlation`` on release-b with these settings, which changes only
the timers, gives 23 of the 500 worst endpoints more than 30 ps apart, each
of them on parasitics alone. The timers differ by -2.1 to +0.2 ps on the
same estimated parasitics, against -41.0 to +0.1 ps before, and the check
now also enables sign-off's timing checks (on-chip variation, recovery and
removal, inferred clock gating).

The layout was then built again from the floorplan at main with these
settings (h6-corr), and sign-off's
slack check passed (``build/signoff/h6-corr-1``)::

    PASS  slack        42 of 42 items passed, 640 s
    figures: period_ns=0.8695 setup_slack_ns=0.025592 hold_slack_ns=0.009142

    pass  median ratio within 5%: 1.0076
    FAIL  95% of nets within 10%: 75.4% within 10%
    setup slack, 500 worst endpoints at global route (WNS 24.7 ps estimated, 25.6 ps extracted)
    note  estimate less extracted: min -57.1, median -14.4, max 3.0 ps
    note  57 of them more than 30 ps apart, 57 once the two timers' own difference is taken out
    FAIL  every one within 30 ps of extracted: largest -57.1 ps at u_inval.g_way[7].u_rmap.u_macro/wd_in[49]
    note  the router's timer less this one on the same estimated parasitics: min -3.4, median -0.1, max 0.2 ps

With h6-corr's own extraction the router lies within -3.3 and +2.0 ps of
sign-off at setup and -2.1 and +3.8 ps at hold on every endpoint. With
fewer paths that only the router's timer saw to repair, SLVT fell from 5.1%
to 3.1% of cells and cell area from 39,553 to 39,199 um2, and the
global-route stage ended at +27.1 ps against +13.5 ps. These figures also
carry the RTL and ECO changes made since release-b, so they are not the
timers' alone.

.. list-table:: Attempts against the targets, continued
   :header-rows: 1

   * - run
     - median ratio
     - nets within 10%
     - endpoints, median and worst, ps
     - endpoints over 30 ps (on parasitics alone)
     - timers on the same estimate, ps
     - sign-off setup, hold, ps
   * - release-b as built
     - 1.0022
     - 76.5%
     - -12.8, -83.2
     - 111 (11)
     - -41.0 to +0.1
     - +20.7, +6.8
   * - 4, timers alike, on release-b
     - 1.0019
     - 76.6%
     - -8.7, -105.2
     - 23 (23)
     - -2.1 to +0.2
     - not run
   * - 4, rebuilt (h6-corr)
     - 1.0076
     - 75.4%
     - -14.4, -57.1
     - 57 (57)
     - -3.4 to +0.2
     - +25.6, +9.1

Every endpoint that still misses now misses on parasitics. On release-b
the worst is ``u_inval.fields[57]``, whose data path reads 118.7 ps slow
in the estimate over the detours noted above. On h6-corr the 57 are
mostly registers of the invalidation engine (job queue, flush and report
rows), with data paths up to 51.7 ps and launch clocks up to 36.0 ps slow
in the estimate, where the clock nets carry 12% more capacitance per um
than extracted. The global route differs between the two estimates of
release-b's netlist (``u_inval.fields[57]`` read 1,093.6 ps of data
before and 1,116.1 ps now), so a single endpoint can move by some 20 ps
with the route alone.

Self-test
---------

``checks/figures_selftest.sh`` on h-corr-3 gave the check an extraction
with every capacitance doubled (median ratio 0.6282, fails), an estimate
whose endpoints read exactly the extracted slack (largest difference
0.0 ps, passes the slack bar) and the same 40 ps late (fails at -40.0 ps).
The layer RC check failed on a fresh fit with M4 capacitance 30% high, on
M4 alone.

What was not checked
--------------------

Attempt 3 was emulated on the final clock wires, which the detailed router
laid out among the signal wires; clocks routed ahead of them would lie
differently. Attempt 1 was not built through detailed routing. The figures
of attempts 1 and 3 and the first row of attempt 2 are of one layout. The
timers were compared on sign-off's extraction in the functional mode only,
since the flow does not time the shift mode, and on release-b and h6-corr
alone. Sign-off's other checks were not run on h6-corr. Both targets are
missed after four attempts, and signoff/pending lists the best figures.
