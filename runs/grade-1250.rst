Release 1.4: the 1.25 GHz grade
================================

The faster grade runs the core clock ``clk`` at 800 ps at SS (0.63 V,
100 C, 5% OCV) with hold at FF. Every other limit is the specification's:
fabric clock 1,250 ps, scan shift 10 ns, hold uncertainty 8 ps and the port
budgets in ps. Setup uncertainty stays 26.1 ps, the floor of the
specification's limits, which is 3.26% of 800 ps and so more than the 3%
that the specification asks. The constraints take the core period of the
grade from the build (``BUILD_GRADE``, 1250 by default) or from sign-off's
configuration (``-D grade=1150`` or ``1250``), and the half-period budgets
(scan ports, reset assertion) and the crossings' one-period bound follow
it. One layout, built for 800 ps, is signed off at both grades.

Every figure below is sign-off's (``signoff run signoff/iru.toml -D
grade=1250 --only timing`` with an --out of its own) unless it names the
flow's stage reports. The path tables come from checks/setup_paths.tcl,
which times a layout on sign-off's SS extraction as sign-off does (it
repeats sign-off's worst slack to 0.1 ps), and checks/setup_causes.py,
which groups the ends and splits each group's worst path. For a port path
the launch is the reference register's arrival (the port's arrival less
its budget) and the skew the capture's arrival less that.

Release 1.3's layout at 800 ps
------------------------------

Run ``t800-f``: release-f's layout (f250079) with the constraints of
6ee6834 at 800 ps. Slack failed: setup -25.7 ps at SS, 24 of 63,667 ends
missing by 340.9 ps in all; hold +7.9 ps at FF as at 869.5 ps. Every
failing end is an input port path into a register:

.. list-table::
   :header-rows: 1

   * - unit
     - class
     - ends
     - worst ps
     - worst end
     - start
   * - u_inval
     - input port to register
     - 17
     - -25.7
     - ``u_inval.fields[63]``
     - ``cmd_valid``
   * - u_walker
     - input port to register
     - 7
     - -11.3
     - ``u_walker.u_rport.main_data[137]``
     - ``axi_rid[6]``

No register-to-register path, macro output, macro input or output port
missed. Make-up of the two worst paths, in ps:

.. list-table::
   :header-rows: 1

   * - end
     - launch (reference)
     - logic (cells)
     - hold delay cells (cells)
     - wires
     - capture clock
     - skew
     - setup
     - slack
   * - ``u_inval.fields[63]``
     - 373.1
     - 200.0 (4)
     - 111.8 (2)
     - 24.1
     - 324.5
     - -48.6
     - 25.6
     - -25.7
   * - ``u_walker.u_rport.main_data[137]``
     - 373.1
     - 113.1 (2)
     - 91.9 (1)
     - 34.9
     - 319.4
     - -53.7
     - 21.9
     - -11.3

The ``cmd_valid`` path carries two HB2xp67 cells after the enable mux
(``hold39904``, ``hold39905``) at the register's pin. They serve the short
path from ``cmd_data`` into the same mux, and ``cmd_valid``'s long path
pays for them. The ``axi_rid[6]`` path runs through its port buffer, which
hold repair resized to HB3xp67 (92 ps). Both paths also lose about 50 ps to
the reference: the input delay counts from the reference register's late
arrival (373.1 ps) while the capture register is early in the tree and
early-derated.

The flow at 800 ps
------------------

Each trial below is the whole flow from synthesis at 800 ps in the
developer's build folder (``make gds THREADS=8``, 4 to 7 minutes), judged
by the stage reports and by sign-off's slack at 800 ps (``--only
slack,electrical``, or ``--only timing`` for g0). Synthesis of 6ee6834 at
800 ps gave 85,985 cells (85,973 at 869.5 ps), so the outline by the 62%
rule moved by a fraction of a site and the committed power sources were
written again.

.. list-table::
   :header-rows: 1

   * - run, commit
     - change
     - place ps (margin 40)
     - clock tree ps (25)
     - global route ps (15)
     - ECO before / after hold repair ps
     - sign-off setup SS ps
     - sign-off hold FF ps
   * - g0, 6ee6834
     - none: release 1.3's flow at 800 ps
     - -82.5
     - +25.4
     - +16.7
     - +20.5 / +20.5 (router's extraction)
     - +25.4
     - +9.8
   * - g2, 3de3fee and the placement change of c7aaa08
     - ECO on OpenROAD's extraction (runs/eco-extraction.rst, eco-rcx);
       placement repairs again after legalizing
     - +23.0
     - +24.4
     - +16.7 (-11.5 before repair)
     - +30.5 / +25.1
     - +29.4
     - +10.0
   * - g3, c7aaa08
     - hold at input ports repaired on the branch that needs it
     - +23.0
     - +24.2
     - +18.4 (-17.7 before repair)
     - +34.2 / +28.8
     - +33.8
     - +10.1

g0 already signs off at 800 ps in timing: all eight timing checks passed
(``t800-g0``, 1,642 s, of which 1,170 s in the exceptions audit), with clock
skew 27.2 ps, port skew 11.9 ps and register clock slew 36.6 ps at TT. The
changes after it are at the causes that release-f's paths and g0's stage
reports show.

Placement. On g0 the repair ended at +4.0 ps and legalizing took the worst
end to -82.5 ps, on the parity paths from ``u_lookup.ins_entry`` into the
entry macros' ``wd_in[127]``. Timed before and after legalizing in a
scratch copy of the stage, those paths lost 86 ps where cells that the
repair had rebuilt or inserted were moved up to 24.8 um to a legal site.
A second repair on the legal placement, then legalizing again, ends at
+23.0 ps with 486 buffers more, and nothing is lost in the second
legalizing. The stage still ends 17 ps under its 40 ps margin. The repair
stops there by its own trade of area for slack (at this slack it rates 1%
of the period at 2.8% of area). A trial that weighted area less (the
router's area-per-period setting at 10) ended the stage at -35.9 ps, worse,
and was dropped. The clock-tree stage then ends 0.6 to 0.8 ps under its
25 ps margin (+24.4 and +24.2 ps), and global route meets its own.

Hold at the ports. With a minimum input delay of 0, a port path needs about
44 ps at FF before its capture register (runs/review-findings.rst). The
router's hold repair put that delay at the port or made the port buffer a
delay cell (187 of 354 port buffers on release-f, 183 on g0), where every
branch of the port pays for it. flow/hold_ports.tcl now runs ahead of the general
repair at the clock tree and at global route. Each port end under the hold
margin gets an ``HB1xp67`` at the pin nearest the end on its path where
setup has room for it (45 ps above the stage margin). On g3 that placed
152 cells at the clock tree in two rounds (181 ends, 13 without room) and
one at global route. Port buffers made delay cells fell from 164 (g2) to
81, and sign-off's setup rose by 4.4 ps. On release-f the delay cells of
``cmd_valid``'s worst path sat after the enable mux that ``cmd_data`` also
feeds; on g3 ``cmd_valid`` reads +42.7 ps at its worst end.

Where a port path is both the short path and the long path, the delay must
lie on it. g3's worst end is such a path: ``axi_rdata[40]`` to
``u_walker.u_rport.skid_data[40]`` through one ``AO32`` gate, with 114.5 ps
of delay cells (three ``HB1xp67``: one placed by the port pass ahead of the
port buffer, the port buffer resized, one at the register's pin). The
register's pin had no room, because the skid buffer's load enable reaches
the same mux with less slack, so the port pass took the port's own branch.
The three cells give about 56 ps at FF against the 44 ps that the path
needs plus the 10 ps margin.

The bench at 800 ps
-------------------

The whole sign-off of g3 at the 1.25 GHz grade (``make signoff
SIGNOFF_GRADE=1250``, c7aaa08's layout) passed every layout, timing and
logic check, and failed on the bench's ``workload`` run, which the bench,
coverage, mutants, gate-level simulation, power and drop checks all run::

    ERROR: page invalidations every 240 cycles slowed misses from 10.65 to 10.92 cycles

The run fails on the RTL too, so the layout is not the cause. The bench
requires a page invalidation every 240 cycles to slow misses by at most 1%.
The same binary of the bench, built from the RTL of c7aaa08, was run with
``+test=workload`` at a range of periods:

.. list-table::
   :header-rows: 1

   * - period ns
     - miss interval, cycles
     - with page invalidations
     - slowed by
     - verdict
   * - 0.75
     - 10.79
     - 11.21
     - 3.9%
     - fail
   * - 0.80
     - 10.65
     - 10.92
     - 2.5%
     - fail
   * - 0.83
     - 10.65
     - 10.91
     - 2.4%
     - fail
   * - 0.85
     - 10.64
     - 10.92
     - 2.6%
     - fail
   * - 0.86
     - 10.82
     - 10.77
     - none
     - pass
   * - 0.865
     - 10.65
     - 10.95
     - 2.8%
     - fail
   * - 0.8695
     - 10.82
     - 10.91
     - 0.8%
     - pass
   * - 0.87
     - 10.82
     - 10.91
     - 0.8%
     - pass
   * - 0.88
     - 10.82
     - 10.92
     - 0.9%
     - pass
   * - 0.90
     - 10.83
     - 10.93
     - 0.9%
     - pass
   * - 1.00
     - 10.65
     - 11.22
     - 5.4%
     - fail

With invalidations the interval stays near 10.9 cycles at every period.
Without them it is 10.65 cycles at most periods and 10.82 at 860 ps and
from 869.5 to 900 ps, so the 1.15 GHz grade passes because its first
phase is the slower one, and the check fails at 865 ps and at 1,000 ps as
well as at 800 ps. This is a weakness at the 1.15 GHz grade too, found here
and not mended.

The link engine is not the cause. Three scratch copies of the RTL, none
committed, were run the same way:

.. list-table::
   :header-rows: 1

   * - period ns
     - RTL of c7aaa08
     - page invalidations dropped at decode
     - broadcast kept, no walk
   * - 0.75
     - 10.79 / 11.21
     - 10.79 / 10.94
     - 10.79 / 10.94
   * - 0.80
     - 10.65 / 10.92
     - 10.65 / 10.93
     - 10.65 / 10.93
   * - 0.83
     - 10.65 / 10.91
     - 10.65 / 10.84
     - 10.65 / 10.84
   * - 0.865
     - 10.65 / 10.95
     - 10.65 / 10.93
     - 10.65 / 10.93
   * - 0.8695
     - 10.82 / 10.91
     - 10.82 / 10.93
     - 10.82 / 10.93
   * - 0.88
     - 10.82 / 10.92
     - 10.82 / 10.82
     - 10.82 / 10.82
   * - 1.00
     - 10.65 / 11.22
     - 10.65 / 10.94
     - 10.65 / 10.94

Each cell gives the miss interval of the first phase and of the second, in
cycles. With no invalidation at all, the second phase, which misses on
other keys, still runs at 10.93 cycles at 800 ps, so no change to the
engine can pass the check there. The invalidations themselves cost about
0.28 cycles a miss at 750 and 1,000 ps and next to nothing from 800 to
865 ps. An install queue of 32 jobs instead of 16 gave 10.88 at 800 ps,
since installs waited for room in only 123 of some 8,700 cycles.
Monitors in the scratch copy put the difference on the miss side: the
tracker holds 58.6 to 59 of its 59 walk entries in both phases, and each
walk lasts about the same (at least 629 cycles from allocation to install),
but in the second phase 55% of allocations come from misses that found the
tracker full and were woken and replayed (5% in the first), and an entry
then stands idle 5.4 cycles on average between walks against 2.3. That
accounts for part of the 0.27 cycles; the rest is within the measurement's
error and was not traced. The tracker's wake and replay path is where a
change would have to go, and none was tried for this release. The
specification's account of the 1.15 GHz figure (the engine's remaining
share) is therefore not what sets it; the engine was measured busy 91% of
the cycles of the second phase at 800 ps, with jobs of about 7.6 cycles
against the derived 5.8.

The release layout
------------------

The release run (runs/release-g.rst) built 9d3d92b, whose flow is g3's,
and its final DEF is byte-equal to g3's. Both grades were signed off on it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz grade
     - 1.15 GHz grade
     - release 1.3 (release-f)
   * - verdict
     - not signed off: the workload run fails; every other check passes
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - setup at SS, func and shift
     - +33.8 ps, +285.6 ps
     - +99.1 ps, +355.1 ps
     - +43.8 ps, +317.1 ps
   * - hold at FF
     - +10.1 ps
     - +10.1 ps
     - +7.9 ps
   * - power on the workload
     - not measured (about 110.3 mW derived)
     - 106.3 mW: clock 13.4, sequential 11.2, combinational 3.2, macro 78.5
     - 104.6 mW: clock 12.1, sequential 11.0, combinational 3.0, macro 78.5
   * - SLVT share
     - 12.05% (one layout)
     - 12.05%
     - 6.15%
   * - placed cells, standard-cell area
     - 105,142, 19,157 um2 (one layout)
     - 105,142, 19,157 um2
     - 102,155, 19,048 um2

What the speed cost, measured at 1.15 GHz on the two layouts: 1.7 mW of
power (1.4 mW of it in 351 more clock-tree buffers), 109 um2 (0.6%) of
standard cells, 2,987 placed cells, and SLVT from 6.15% to 12.05% of
instances. The die shrank by 139 um2, since the 62% rule follows the
netlist, which synthesis at 800 ps made 12 cells larger in count and
78 um2 smaller in area. Power at 1.25 GHz could not be measured, because
sign-off and the flow's own estimate both read it on the workload run,
which fails. The derived figure scales the Liberty's dynamic power at
1.15 GHz (internal and switching, 45.7 mW) by 869.5/800 and keeps the
macros' 56.0 mW of adders and the 4.6 mW of leakage.

The stage margins at 800 ps: placement ended at +23.0 ps, 17 ps under its
margin, and the clock tree at +24.2 ps, 0.8 ps under; global route met its
own (+18.4 ps), and the ECO closed at +28.8 ps with hold at +10.1 ps on
its extraction, which sign-off then read at +33.8 and +10.1 ps. No setup
was repaired by sizing or threshold beyond what the stages' repairs did,
and the clock tree's arrivals were left as built (port skew 8.1 ps, clock
skew 22.4 ps).

Not checked
-----------

No RTL change was made, and none on the miss side was tried. A constraints
change that would count port budgets from the registers' mean arrival as a
number (which would give every ``clk`` port about 16 ps on both checks,
runs/review-findings.rst) was not made. The 1.25 GHz grade's hand-off
models were read back against the flat netlist; the 1.15 GHz grade's are
recorded in runs/release-g.rst.
