Release run release-e: 1.2 at 0105c48, SIGNOFF PASS
===================================================

A clean clone of 0105c48, with an empty build folder, ran ``make gds
THREADS=8`` from 03:06:55 UTC (272 s), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (3,662 s, exit 2), ``make handoff`` (2,170 s, exit
0) and ``make picture`` (13 s), ending at 04:48:52. The layout picture in
runs/layout.png is this run's. The RTL, the netlist (103,250 cells, 29,911 registers) and the
bench are those of 1.1 with the later bench cases of 4e6d9ee. The die is
the outline that 62% gives the netlist, and the floorplan is the one
designed for it (runs/floorplan-r12.rst, trial c3), with the layer RC table
refitted at its fixed point on that trial (r1). The flow's stage figures
equal those of an earlier start of the same release run, which ended
when its machine was shut down during sign-off: placement +62.1 ps, tree
+31.9, global route +20.4, ECO +37.9 ps, hold +10.2 ps and 64 tracks of
overflow.

Sign-off
--------

::

    SIGNOFF PASS iru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=1.0325e+05 die_area_um2=66894 ... power_mw=121.43 period_ns=0.8695 setup_slack_ns=0.038173 hold_slack_ns=0.006969 ...

The sign-off command's last check ended at 2,331 s. The lock check reads
N/A outside the project's own folder; ``signoff lock`` in the checkout
passes. Its figures are in runs/signoff.csv (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release-e (1.2)
     - release-d (1.1)
   * - die, starting utilization
     - 294.95 x 226.80 um (66,894 um2), 62.03%
     - 282.96 x 217.62 um (61,578 um2), 67.58%
   * - global-route overflow, tracks
     - 64
     - 571
   * - flow setup at SS after placement, tree, global route, ECO
     - +62.1, +31.9, +20.4, +37.9 ps
     - +41.6, +39.7, +2.2, +3.2 ps
   * - setup, func SS
     - +38.2 ps
     - +7.1 ps
   * - setup, shift SS
     - +268.7 ps
     - +263.0 ps
   * - hold, FF (flow's ECO stage on its extraction)
     - +7.0 ps (+10.2 ps)
     - +10.2 ps (+10.2 ps)
   * - SLVT share
     - 6.96% (8,482 of 121,830)
     - 5.26% (6,344 of 120,564)
   * - power on ``workload``
     - 121.4 mW (78.5 mW in macros)
     - 120.8 mW (78.6 mW in macros)
   * - static IR drop, VDD and VSS
     - 1.02%, 1.01%
     - 1.31%, 1.11%
   * - clock skew, port skew
     - 29.8 ps, 11.7 ps
     - 31.3 ps, 16.8 ps
   * - register clock slew at TT
     - 35.2 ps
     - 36 ps
   * - worst signal slew at SS
     - 286.5 ps (limit 320)
     - 317.1 ps
   * - wire length
     - 1,070,667 um
     - 1,090,330 um
   * - router violations, DRC deck markers judged
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 98.83%, 98.48%
     - 98.83%, 98.48%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 16 of 20

The mutant draw caught the same two more of each as CI's draw on 4e6d9ee,
since this commit carries that bench. The survivors are 23 and 26 of all,
and 93, 104 and 109 in control, as recorded in runs/bench-mutants.rst.

Causes
------

Overflow fell from 571 to 64 tracks. Of the 60 gcell edges over capacity
in the global-route stage's congestion report, 43 lie at x 50 to 110 um and
y 30 to 60 um, around the west end of the seam between the reverse-map
block's tiers, and the rest are single edges elsewhere.

The worst setup path at SS runs from the input ``axi_arready`` to
``u_walker.u_arport.main_data[30]``, +38.2 ps. The input's budget counts
from the reference register's clock at 362.6 ps, so the port's 470 ps of
external delay leaves the block about 290 ps. Two HB1xp67 delay cells
take 94 ps of it: the port's input buffer (46.5 ps) and the hold buffer
``hold54931`` behind the OR gate (47.3 ps), which hold repair at FF placed
against the port's minimum delay. An inverter and a buffer that fan the
ready out to 8 and 13 loads take 73 ps, and the AO32 ahead of the register
40 ps. The walk's loop between reverse-map macros, which bound release-d
(``g_way[6]`` read data to ``g_way[2]``'s write enable, +7.1 ps), now meets
by 76.9 ps on sign-off's SS extraction (``g_way[6]`` read data to
``g_way[1]``'s address, timed alone with the same netlist and constraints),
since the block holds the eight macros within 115.0 by 94.8 um.

Hold at FF is +7.0 ps at the entry macro ``u_lookup.g_way[4].u_entry``
(``wd_in[96]`` from ``u_lookup.ins_entry[96]``). The ECO stage read the
same path at +10.4 ps on its own extraction. Sign-off times the macro's
clock pin 4.8 ps later, on the gated branch behind
``u_lookup.g_way[4].u_entry.u_gate``, and the data 1.2 ps later, so the
flow's 10 ps margin left 7.0 ps. It passes, with less room than release-d's
10.2 ps.

The worst signal slew is at ``rebuffer19487/A`` on the scan-enable tree:
the BUFx2 ``rebuffer551``, six buffers below ``scan_en``, drives 18
inverters over about 10 by 25 um, 286.5 ps at SS against 320. Shift runs at
10 ns, so timing repair had no reason to size that buffer up.

The SLVT share rose from 5.26% to 6.96% within the limit of 28%. The rise
comes in the global-route stage, whose repair resized 4,529 cells, 3,345
of them to another threshold voltage, while no endpoint failed (its own
worst slack went from +28.8 to +78.1 ps with margin), taking SLVT cells
from 6,831 after the tree to 8,482. The router sizes all cells together
before detailed routing whether or not a path fails. That behaviour was not
changed in this release.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - scan shift simulation
     - pass
     - 16 chains (7 of 1,961 flops, inverted, 8 of 1,962, 464 on
       ``fab_clk``), 2,062 edges at 10 ns
   * - four-state reset
     - pass
     - no control output unknown in 600 cycles
   * - RC fit
     - pass
     - the committed table within 2% of a fresh fit in all 12 values
   * - correlation
     - fail (listed)
     - median ratio 0.9959; 76.9% of nets within 10%; 6 of 500 endpoints
       over 30 ps (6 once the timers' own difference is taken out), worst
       -36.5 ps at ``u_lookup.c4_pairs[27]$_DFF_P_/SI``; the two timers
       within 1.6 ps on the same parasitics
   * - SLVT share
     - pass
     - 6.96% of instances (8,482 of 121,830)
   * - outline and utilization
     - pass
     - die 294.95 x 226.80 um, 832 rows of 5,422 sites against the rule's
       832.38 of 5,422.47; starting utilization 62.03%
   * - clock-path slew, func and shift at SS and FF
     - pass
     - worst 53.9 ps at SS and 45.1 ps at FF (``clk``), 38.3 and 27.9 ps
       (``fab_clk``), in both modes, against 60 ps

``make signoff`` exited 2, because the correlation script failed on its
open targets. Every other script passed.

The correlation script now prices the global routes stored with the final
database and picks each timer's port reference register on its own
parasitics (runs/correlation-r4.rst). Release-d's worst endpoint,
``u_lookup.c4_pairs[10]$_DFF_P_/D``, was 157.1 ps pessimistic there. On
this layout it is not among the 500 worst. Timed alone on the estimate and
on sign-off's SS extraction, with the same netlist and constraints, it
reads +303.2 and +301.9 ps, 1.3 ps apart. The worst endpoint of this layout
is the scan input of another of those registers, 36.5 ps pessimistic, all
of it in the data path (1,020.7 ps estimated against 978.3 ps extracted).
The two timers agree within 1.6 ps at the ports, against 15.8 ps in
release-d.

Hand-off
--------

``make handoff`` ran alone after ``make signoff`` (2,170 s, exit 0) and
``make picture`` after it. Every view was written and read back
(``build/iru/handoff/readback.txt``, 10 views)::

    layout: abstract iru of 294.95 x 226.80 um, 702 signal pins on their edges, supply pins on M9, ...; GDS top iru, 367 cells, 702 pins matched; keep-out open on M1,M2,M3,M4 in both
    netlist: 262988 instances, 141124 of them physical-only, supply ports VDD,VSS; the layout has 262988
    iru_func.sdc at SS: 1230 port slacks compared, within 0.002 ps, ...

Model slack less flat slack on the release layout, in ps:

.. list-table::
   :header-rows: 1

   * - model
     - input setup or hold
     - clock to output
     - recovery or removal
   * - SS, setup and recovery
     - -13.6 to 0.0
     - -11.6 to -6.9
     - -6.3 to -6.2
   * - FF, hold and removal
     - -12.0 to 0.0
     - -11.1 to -8.5
     - -10.5 to -10.4

Each model is within 40 ps of the flat netlist and never optimistic on its
own check. Release-d's models read -18.8 to 0.0 ps at SS and -12.1 to 0.0
ps at FF on their inputs.

Release 1.1 at its frozen outline
---------------------------------

A clean clone of 9177e57 on the same machine ran ``make floorplan
THREADS=4`` with an empty build folder (66 s) and then ``make gds
THREADS=4`` (391 s, exit 0). Its die is 282.96 x 217.62 um, release 1.1's
frozen outline, and its flow figures are release-d's: 571 tracks of
global-route overflow, setup +3.2 ps and hold +10.2 ps after the ECO stage.
It was not signed off again. The utilization check of 0105c48, run on that
floorplan and netlist, fails::

    starting utilization 67.58%
    outline at 62%, 1.3:1: 832.38 rows of 5422.47 sites, die 294.973 x 226.902 um
    FAIL  die is the 62% outline within one row and one site column: 798.00 rows of 5200.00 sites, die 282.960 x 217.620 um
    UTILIZATION FAIL (1)

Not checked
-----------

The DRC deck ran on 138 of the die's 690 windows, as sign-off draws them,
and 96,382 markers in 14 rules that stock blocks break were not judged.
ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. Every figure through an SRAM rests on its typical-only
Liberty. The placement of trial c3 was not repeated by this run, although
its floorplan is the same: the timing-driven placement's repair differs
between the two build folders, so the cell counts and slacks differ from
trial c3's and r1's.
