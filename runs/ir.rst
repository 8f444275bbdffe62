Static IR drop
==============

Sign-off run full-b, on the layout of route-b, failed the static drop check
on both rails, while the flow's own analysis of the same layout read 2.23%
on VDD and 1.70% on VSS::

    fail drop/VDD: 6.9361 % (at most 3), 48.6 mV at u_walker.g_way[1].u_s2data.u_macro (278.84, 67.728)
    fail drop/VSS: 5.2893 % (at most 3), 37 mV at u_walker.g_way[2].u_s2data.u_macro (278.84, 80.016)

The worst points were the eight ``fakeram_32x46`` macros of the second-stage
cache in the east column. Standard cells beside them read about 2.6%.

Cause
-----

Each second-stage macro is fed through the few places where its M5 straps
cross the M8 mesh. The macro grid ran two straps a net over each 6.08 um
wide macro, and every M5 to M8 stack had at most two rows of cuts. Two
further faults cut this down. The macro grid's halo of 2 um, above and below
each macro, reached over the neighbour in the column, which stands only one
stack gap (1.08 um) away, and pdngen cut each macro's straps where the
neighbour's halo lay. The straps of ``g_way[1].u_s2data`` ran from 63.288 to
72.0 um on a macro from 62.304 to 73.504 um. They missed two of the 14 VDD
bars and three of the 15 VSS bars of its M4 pin, which the router's analysis
reported (PSM-9101, 14.3% of the VDD pin unjoined), and they reached one M8
strap fully and another by only 0.1 um. The macro's VDD thus had two stacks
of two cuts and two of one cut. At 11.8 ohm a V5 cut and 8.2 ohm a V6 or V7
cut that is about 4.7 ohm, and the 5.8 mA of a macro dropped about 27 mV
in these cuts alone.

The flow's estimate differed from sign-off's because of power, not
resistance. The flow set each macro to the specification's figure (2 mW or
0.8 mW). Sign-off adds that figure to the macro's Liberty power, and the
kit's macro Liberty charges 1.345 pJ on each clock edge, about 3.1 mW at
1.15 GHz plus 0.13 mW of leakage. Each second-stage macro thus drew 4.0 mW
in sign-off against 0.8 mW in the flow. The flow takes M1 to M7 and the
vias from the platform's RC settings, and M8 and M9 from the kit's
extraction rules (8.4 and 8.9 ohm/um at 40 nm, or 0.34 and 0.36 ohm a
square), and its resistances were not the cause. The flow analyses at the slow corner's 0.63 V, sign-off at the
typical 0.7 V. For the comparison below, OpenROAD's analyze_power_grid ran
on route-b's DEF with each layer's resistance set from the kit: M1 to M7 as
the platform's setRC.tcl value per micron times the technology LEF's
minimum width (1.27 ohm a square on M1 to 0.40 on M7), M8 and M9 from
rcx_patterns.rules as above, and the vias per cut from setRC.tcl.

.. list-table:: Drop on route-b's layout with the old grid
   :header-rows: 1

   * - analysis
     - power
     - VDD
     - VSS
   * - flow (router, slow corner, macros at the specification's figure)
     - 126 mW
     - 2.23%
     - 1.70%
   * - flow, macros at Liberty power plus the figure
     - 242 mW
     - 10.61%
     - 7.63%
   * - router, sign-off's instance power, 0.7 V
     - 208 mW
     - 8.52%
     - 6.10%
   * - OpenROAD, the kit's resistances, sign-off's instance power, 0.7 V
     - 208 mW
     - 6.60%
     - 4.98%
   * - sign-off (full-b)
     - 208 mW
     - 6.94%
     - 5.29%

The flow now counts each macro's Liberty power, at its own activity, plus
the specification's figure. Its estimate is pessimistic: its standard cells
run at the default activity (about 70 mW against 36 mW in the workload), the
percentage is of 0.63 V, and the router's solver reads the macro pins about
25% higher than OpenROAD does.

Fix
---

The macro grid's halo above and below a macro is now 1.0 um, inside the
stack gap, so each macro's straps span its whole outline, reach every bar
of its pins and cross every M8 strap over it. The second-stage macros have
a grid of their own, with M5 straps at 0.9 um and full M5 to M8 via arrays
(up to 20 rows at an M8 crossing). The walk-context register files get the
same dense straps but keep two-row stacks, because full arrays over them
left one M6 track a gcell for the signals that cross them, and run ir-a
overflowed there. The large macros keep the old grid. The feed points are
unchanged, so signoff/iru.power.toml is as before.

Each variant was judged on route-b's layout, with the grid rebuilt in the
router and full-b's instance power at 0.7 V.

.. list-table:: Variants on route-b's layout, router's analysis
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - old grid
     - 8.52%
     - 6.10%
   * - halo inside the stack gap
     - 7.15%
     - 5.12%
   * - full via arrays over every macro
     - 4.72%
     - 3.82%
   * - both
     - 3.87%
     - 2.92%
   * - both, small macros' straps at 1.35 um
     - 2.94%
     - 2.43%
   * - chosen: small macros' straps at 0.9 um, two-row stacks over the
       walk-context files
     - 2.64%
     - 2.24%

OpenROAD with the kit's resistances reads the chosen grid at 2.57% on VDD
and 2.62% on VSS, with full-b's power. That power was measured before each
macro's clock was gated with its chip enable (564586a), so it is the case
of a macro clocked in every cycle.

Runs
----

Runs ir-a and ir-b were built with ``make eco`` at 4 threads on the netlist
of 564586a. Run ir-a had full arrays over the walk-context files too. Run
route-e is the same netlist on the old grid. With the clocks gated, the
workload's power fell from 208 mW to 113 mW, and the second-stage macros
from 4.0 mW to 1.15 mW each, so the old grid would pass as well. OpenROAD
with ir-a's instance power and M8 and M9 at 0.40 ohm a square reads
route-e at 2.05% on VDD and 1.63% on VSS, against sign-off's 1.36% and
1.06% on ir-a.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off VDD
     - sign-off VSS
     - flow VDD
     - flow VSS
     - global-route overflow
     - router violations
     - setup
     - hold
   * - route-b (full-b)
     - 6.94%
     - 5.29%
     - 2.23%
     - 1.70%
     - 40 edges
     - 0
     - not run
     - not run
   * - route-e, old grid
     - not run
     - not run
     - not comparable
     - not comparable
     - 58 edges
     - 0
     - +39.0 ps
     - +10.3 ps
   * - ir-a
     - 1.36%
     - 1.06%
     - 3.34%
     - 2.70%
     - 87 edges
     - 0
     - +32.4 ps
     - +10.3 ps
   * - ir-b
     - 1.37%
     - 0.99%
     - 2.66%
     - 2.16%
     - 67 edges
     - 0
     - +18.2 ps
     - +10.4 ps

Sign-off's drops are at the workload's power (113 mW on ir-a, 116 mW on
ir-b), the flow's at the slow corner's. On ir-b the worst points have moved
to the tag macros of the north row (9.55 mV on VDD at
``u_lookup.g_way[2].u_tag.u_macro``), and the second-stage macros are no
longer among them. The overflow of ir-b lies along the south edge beside the command
pins, as in route-e, and none of it over the east macros. Setup and hold
are the ECO stage's, on extracted wires.

Sign-off's routing check passes on ir-b (5 of 5 items, no marker of the
router's checker, no open or short). Not checked: sign-off's DRC on the new
grid, where the full arrays add V5 to V7 cuts at the same pitches as the
old two-row stacks, and the case of ungated macros in sign-off itself,
which stands only in the OpenROAD figures above (2.57% and 2.62%).
