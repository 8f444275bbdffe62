Correlation on the gated clock tree: clock wire priced on its own
=================================================================

Release 1.3's layout (release-f, f250079) carries 1,758 clock gate cells,
each driving a gated branch of the tree. On it ``make correlation`` missed both
targets, with 60 of the 500 worst endpoints more than 30 ps from extraction
against 6 on release 1.2. The global-route estimate laid clock nets with
22% more wire capacitance than sign-off's extraction at the median, and
put every clock arrival late. The estimate and the check were run again on
copies of release-f's final database and DEF and of sign-off's SS
extraction of them, with ``BUILD_GRADE=1150`` so that the constraints read
the 869.5 ps period the layout was built at. The first run reproduced the
release's correlation report line for line.

Where the clock excess lies
---------------------------

Each clock net was classed by its driver, and its estimate was set against
its routed wire and its extracted wire capacitance.

.. list-table:: Clock nets of release-f, wire capacitance and length, estimate over extraction
   :header-rows: 1

   * - nets
     - count
     - estimate, fF
     - extracted, fF
     - ratio
     - length ratio
     - fF/um, estimate and extracted
   * - tree above the gates and leaves
     - 156
     - 813
     - 738
     - 1.102
     - 0.936
     - 0.159, 0.135
   * - gate outputs (gated branches)
     - 1,758
     - 5,372
     - 4,449
     - 1.208
     - 1.076
     - 0.161, 0.144
   * - tree leaves
     - 650
     - 2,016
     - 1,668
     - 1.209
     - 1.029
     - 0.160, 0.136
   * - leaves of trees below gates
     - 261
     - 1,186
     - 953
     - 1.245
     - 1.064
     - 0.161, 0.138
   * - all clock nets
     - 2,827
     - 9,389
     - 7,808
     - 1.202
     - 1.051
     - 0.161, 0.141

The gate outputs carry 923 fF of the 1,581 fF excess, since they hold 57%
of the clock wire. Their ratio is that of the ungated leaves, so the gates
add no error of their own. Length accounts for 5 of the 20 points. The clock
layer range (M4 to M7) applies to the 156 nets that reach no register clock
pin, so the gate outputs and leaves are routed on M2 to M7 like signal
nets, and the estimate puts 10,965 um of clock wire on M2 and 18,573 um on
M3 against 8,661 and 15,480 um routed. That moves little capacitance,
because the table's M2 and M3 values lie near the others.

The rest is capacitance per um, where the table gives clock wire 14% more
than extraction finds. In the routed layout the tracks next to a clock wire are mostly
empty. Measured on the routed DEF along each layer's direction, the share
of the wire with no other net on either next track is:

.. list-table:: Wire with both next tracks empty, release-f (signal wire sampled at 1 in 10)
   :header-rows: 1

   * - layer
     - clock wire, um
     - clock
     - signal
   * - M2
     - 7,975
     - 94%
     - 70%
   * - M3
     - 15,120
     - 93%
     - 55%
   * - M4
     - 11,797
     - 92%
     - 48%
   * - M5
     - 5,059
     - 96%
     - 61%
   * - M6
     - 9,458
     - 89%
     - 58%
   * - M7
     - 4,966
     - 96%
     - 65%

Only 32 clock nets carry the double-spaced rule, so the space is not that
of a rule. A clock wire thus couples less than the signal wires the table
is fitted on, and a table of one value per layer prices it 20% high.
Fitted on the routed lengths of clock nets alone, the extraction gives
0.121 to 0.166 fF/um by layer against the table's 0.141 to 0.177. The
set-up gives via cuts resistance only, so they add no capacitance to the
estimate, and they were not counted.

Fix
---

Clock nets are now priced with their own capacitance. The table file holds
``clock_capacitance_factor``, which ``make layer-rc`` fits as one over the
median ratio of the clock nets' estimate to their extraction (0.832 on
release-f). The set-up (``flow/load.tcl``) runs every
``estimate_parasitics -global_routing`` twice, once with the table's
capacitance times the factor, and reads the clock nets from that estimate
into the timer. A file written with ``-spef_file`` holds the same values.
The router has no setting that prices clock wire apart. Its clock wire
values (``set_wire_rc -clock``) left the global-route estimate unchanged,
and its crowding factors move clock and signal nets alike (a trial with M2
to M7 at 0.8 lone and 1.0 crowded moved clock nets by -11.5% and signal
nets by -13.3%). The priced estimate took 3.8 s a call on release-f.
``make rc-fit`` now judges the factor with the 12 layer values, and on
release-f it passes with all 13 values within 2% of a fresh fit::

    note  the 774 clock nets among them: capacitance median ratio 1.202, so clock capacitance factor 0.832
    pass  committed table tech/iru_layer_rc.tcl within 2% of the fit: all 13 values

In a fit on the same 774 clock nets, a factor per layer put 86% of them
within 10% against 78% for the single factor. The estimate has under
5,000 um of clock wire on M5 and on M7, so the single factor was kept.

Figures before and after
------------------------

Both rows are ``make correlation`` on release-f's final netlist and
sign-off's SS extraction of it, the second with the committed scripts and
table.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - before
     - after
   * - median capacitance ratio, nets over 20 um
     - within 5%
     - 1.0133
     - 1.0092
   * - nets over 20 um within 10%
     - 95%
     - 74.5%
     - 76.3%
   * - clock nets, wire ratio and share within 10% (774 nets)
     -
     - 1.221, 13.6%
     - 1.016, 76.0%
   * - signal nets, wire ratio and share within 10% (13,323 nets)
     -
     - 1.020, 57.5%
     - 1.020, 57.5%
   * - endpoints more than 30 ps apart (on parasitics alone)
     - 0
     - 60 (61)
     - 57 (59)
   * - worst endpoint
     - 30 ps
     - -54.9 ps at ``scan_out[4]``
     - -52.3 ps at ``scan_out[4]``
   * - median endpoint
     -
     - -13.3 ps
     - -11.6 ps
   * - launch, data, capture, median less extracted
     -
     - +17.1, +13.2, +7.5 ps
     - 0.0, +3.9, -6.4 ps
   * - ``clk`` port reference, late arrival, estimate and extracted
     -
     - 390.8, 373.1 ps
     - 374.1, 373.1 ps

All clock nets together now read 7,811 fF against 7,808 fF extracted. The
tree above the gates reads 0.917 of extraction, since the router lays it 6%
longer than the global route, and capture clocks come out a median 6.4 ps
early. The median capacitance ratio passes, the share within 10% misses
95%, and the endpoint target misses as before.

What still misses
-----------------

The 57 endpoints over 30 ps are now data paths. Their launch clock reads a
median 4.9 ps late and their capture clock 0.4 ps early, while their data
path reads 33.4 ps slow. Of them 44 are register inputs of the invalidation
engine, such as ``u_inval.g_way[4].wd_q[0]``, whose capture clock agrees
within 0.5 ps. At ``scan_out[4]`` the net ``_001656_`` from
``u_lookup.c4_pairs[311]`` is 68.3 um in the estimate (53.1 um on M6)
against 50.8 um routed (36.2 um on M6) and reads 11.17 fF against 6.69 fF,
which slows the register and the next buffer by 42 ps. The check's timer
on the estimate, then on the extraction::

    Fanout    Cap   Slew  Delay   Time   Description
         2   12.2  157.1  130.0  515.4 ^ u_lookup.c4_pairs[311]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    8.1   68.5   90.5  605.9 ^ rebuffer26454/Y (BUFx2_ASAP7_75t_R)

         2    7.8  104.9  105.6  488.6 ^ u_lookup.c4_pairs[311]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    6.2   54.0   72.9  561.5 ^ rebuffer26454/Y (BUFx2_ASAP7_75t_R)

These are the signal-net limits of the correlation record (global routes
that run longer and higher than the routed wire, and capacitance per um
that follows the neighbours), and this change does not touch them. The
signal nets' share within 10% is unchanged at 57.5%, so the second target
cannot reach 95% by the clock nets, which are 774 of the 14,097 nets.

Effect on the global-route stage
--------------------------------

The global-route stage repairs timing on this estimate, so the change
moves the flow's own figures, and a layout must be built again with it.
The stage was run twice from release-f's clock-tree database at 869.5 ps,
once without the factor, which gave release-f's own figures again, and
once with it.

.. list-table:: Global-route stage from release-f's clock tree
   :header-rows: 1

   * - figure
     - without the factor
     - with it
   * - setup before repair (no repair needed)
     - +39.6 ps
     - +41.4 ps
   * - endpoints with hold violations, as the repair counts them
     - 372
     - 306
   * - hold buffers inserted
     - 2,570
     - 4,402
   * - functional hold WNS after repair
     - +10.1 ps
     - +8.8 ps

Of the 1,832 more hold buffers, over 1,600 drive scan inputs (``SI``), in
the lookup, invalidation, tracker and walker units. The estimate does not
see more hold to mend. On the same global route before repair, with scan
enable free, the factor gives 305 endpoints under the 10 ps margin
(505 ps short in all) against 371 (743 ps), and about as many scan inputs
under 15 ps of slack (2,819 against 2,957). The clock values held through
the hold repair (7,803.7 fF before and after). Why the repair inserts more
buffers for less shortfall was not found. On release-f's finished layout the two estimates read hold
alike with scan enable free: on 95,704 endpoints the median difference from
extraction is +0.02 ps with the factor and -0.04 ps without, the worst hold
slack 10.07 and 9.96 ps against 8.38 ps extracted.

Not checked
-----------

No layout was built with the factor, so neither the flow's route and ECO
stages nor sign-off have seen it, and the stage's hold buffers above are
from one trial. The factor was fitted and judged on the same layout.
``checks/figures_selftest.sh`` passed on release-f with the new table and
scripts (1,415 s). The hand-off's flow library carries the factor in the
table file, but the set-up that applies it (``flow/load.tcl``) is not among
its files. The persistence of the clock
values through the stage's repairs was checked once on release-f's
global-route database (clock wire 7,810.8 fF before and 7,810.9 fF after
``repair_design`` and ``repair_timing``).

Whole flow with the factor
--------------------------

The factor was then built into a whole flow at 800 ps (run g4: the flow of
3e9e62d with the factor, in a build folder of its own) and set against the
same flow without it (g3, runs/grade-1250.rst). Stage figures are the
flow's own, functional setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - g3, one table
     - g4, clock factor
   * - clock tree, setup
     - +24.2 ps
     - +24.2 ps
   * - global route, setup before repair
     - -17.7 ps
     - -15.4 ps
   * - global route, hold cells inserted
     - 3,135
     - 4,395
   * - global route, setup at the stage's end
     - +18.4 ps
     - +7.8 ps
   * - ECO, setup before and after its hold repair
     - +34.2 and +28.8 ps
     - +23.9 and +14.6 ps
   * - ECO, hold after repair
     - +10.1 ps
     - +10.9 ps

With the factor the global-route stage again inserted some 1,260 hold cells
more, and the layout ended 14 ps worse at the ECO. The factor was therefore
not taken into the flow. The global-route estimate, and with it
``make correlation``, keep one table for clock and signal nets, and the
correlation row in signoff/pending keeps the figures measured without the
factor.
