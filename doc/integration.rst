Carnelian-IRU integration notes
===============================

Carnelian-IRU is delivered as one hard block, ``iru``, on ASAP7. The SoC
places four copies, one for each I/O root complex. Each copy takes MSI
writes from its root complex on the west edge, sends posted interrupts and
events to the adjacent interrupt controller from the north edge, reads the
remapping tables over an AXI4 read port on the east edge and takes
invalidations and configuration on a command stream on the south edge. The
die of release 1.4 is 289.93 by 223.02 um (release-g; 1.3: 290.20 by
223.29 um). Its outline follows the 62% rule for the
shipped netlist, as Carnelian-IRU floorplan, clocking and power derives in
section Outline. The floorplan sizes the core so that the cells and macros
of the scan-inserted netlist fill 62% of it less the keep-out, and rounds
it to whole rows and sites, so the outline can change with the netlist.
Releases 1.0 and 1.1 kept the outline sized at the RTL freeze, and the
cells of release 1.1 started at 67.58% utilization in it.

Figures below name the run that measured them. The layout of release 1.4 is
that of release-g, built for the 1.25 GHz grade from a clean checkout of
9d3d92b and signed off at both grades (runs/release-g.rst): 64,659 um2,
starting utilization 61.99%, static drop 1.02% on VDD and 0.91% on VSS at
106.3 mW at 1.15 GHz, clock skew 22.4 ps and port skew 8.1 ps. Its pins,
clock tree and hand-off read-back were not described again here, so the
sections below that name release-f give release 1.3's figures; the
interfaces keep their edges and stretches in 1.4. The layout of release 1.3 is
that of release-f, the release run of 1.3 from a clean checkout of f250079.
It carries the RTL and bench of release 1.2, with clock gates that synthesis
infers for the enables of 8 bits or more, in the outline that 62% gives that
smaller netlist. Its outline, supply and power figures are given below.
Figures in the sections that name release-e alone are those of release
1.2 and were not measured again for 1.3. The interfaces keep their edges
and stretches, and the pin placer chose new positions for them in the
smaller outline (section Pins). The layout of release 1.2 is
that of release-e, the release run of 1.2 from a clean checkout of 0105c48.
It carries the RTL, netlist and bench of release 1.1 in the new outline,
with a new floorplan and a refitted layer RC table. Its sign-off, its
extraction and the hand-off views are those of release-e as well. Where the
change of outline matters to the integrator, the figure of release-d, the
release run of 1.1 from a clean checkout of 9177e57, stands beside that of
release-e. The kit's SRAM models have a typical view only, so a figure that
rests on their timing or power is marked as an estimate.

.. list-table:: Outline and area
   :header-rows: 1

   * - figure
     - release-f (1.3)
     - release-e (1.2)
     - release-d (1.1)
   * - die
     - 290.20 by 223.29 um
     - 294.95 by 226.80 um
     - 282.96 by 217.62 um
   * - die area
     - 64,798 um2
     - 66,894 um2
     - 61,578 um2
   * - core
     - 819 rows of 5,334 sites
     - 832 rows of 5,422 sites
     - 798 rows of 5,200 sites
   * - starting utilization
     - 61.98%
     - 62.03%
     - 67.58%
   * - keep-out
     - x 250.20 to 290.20 um, y 0 to 40 um
     - x 254.95 to 294.95 um, y 0 to 40 um
     - x 242.96 to 282.96 um, y 0 to 40 um
   * - signal pins
     - 702
     - 702
     - 702

The die of release 1.3 is 4.75 um narrower and 3.51 um lower than that of
release 1.2, and 2,096 um2 (3.1%) smaller, since the gated netlist has
1,532 um2 less cell area. The die of release 1.2 is 11.99 um wider and
9.18 um taller than that of release 1.1, and 5,316 um2 (8.6%) larger. The starting utilization is the
utilization script's figure on each release's netlist and floorplan.

Views
-----

``make handoff`` writes the views of the final layout to
``build/iru/handoff/`` and reads each one back. It also copies the flow
library there, as Carnelian-IRU flow library describes it. The views carry
the constraints of one speed grade, by default the 1.25 GHz grade that the
layout is built for. ``make handoff HANDOFF_GRADE=1150`` writes the
1.15 GHz grade's views to ``build/iru/handoff-1150/``. On release 1.4
(release-g) the two sets differ in the constraints' core period, from which
the half-period budgets of the scan ports and the reset and the crossings'
bound follow. GDS, LEF and netlists are the same files, the extractions
differ only in their date line, and the Liberty models agree within
0.001 ps; each set was read back against the flat netlist with its own
constraints.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - read back by
   * - GDS
     - ``iru.gds``
     - the merged GDS of the flow, the file that sign-off reads
     - KLayout: one top cell of the LEF's outline, the cell layouts
       present, every pin label at its LEF pin, nothing on M1 to M4 in the
       keep-out
   * - LEF
     - ``iru.lef``
     - OpenROAD's abstract of the final DEF, with the signal pins, the
       obstructions of M1 to M8 as routed, and VDD and VSS pins on the M9
       straps; the keep-out's routing blockages are taken out, so the
       square is open on M1 to M4
     - KLayout: every signal pin on its edge and layer, obstructions on M1
       to M7, none on M1 to M4 in the keep-out, supply pins present
   * - netlist
     - ``iru.v``, ``iru_physical.v``
     - written from the final DEF, once without the physical-only cells
       (taps, fill and decap), and once with them and the VDD and VSS
       ports
     - OpenSTA: the physical netlist holds every instance of the layout,
       and its cells without Liberty touch only the supplies
   * - SPEF
     - ``iru_SS.spef``, ``iru_FF.spef``
     - sign-off's extraction, taken only when sign-off read the same DEF
     - OpenSTA, with the netlist and the hand-off SDC
   * - SDC
     - ``iru_func.sdc``, ``iru_shift.sdc``
     - the committed constraints of each mode in one file, with each port
       delay as a number of the final tree for SS and FF, and the DEF
       with its checksum named in a comment
     - OpenSTA: every port's setup and hold slack, at SS and FF, equal to
       that of the committed constraints on the same netlist and SPEF
   * - Liberty
     - ``iru_SS.lib``, ``iru_FF.lib``
     - OpenROAD's timing model in the ``func`` mode, from the netlist, the
       SPEF and the hand-off SDC without ``set_driving_cell``, in one
       session for each corner, with every port's arcs then written again
       from that session's own slacks (see Timing models)
     - OpenSTA: the model as the one instance of a top, the SS model on
       setup and recovery and the FF model on hold and removal, each
       within 40 ps of the flat netlist and never optimistic

The Liberty model is written from constraints without
``set_driving_cell``, because the timing model otherwise counts the clock
port's driver into every arc, which makes hold at the top read better than
flat timing. Each corner has its own session, because with both corners
loaded the fast model takes the slow clock-to-output delay. The hand-off
SDC gives each port delay as its budget plus the arrival of the clock at
the register that the committed constraints count from, so that it needs
neither the committed files nor the sign-off command's procedures. A
variable ``corner`` (SS or FF) selects the numbers, and they hold only for
the layout that the file names. The GDS is merged and read back by KLayout
alike, and sign-off's DRC and LVS read the same file.

.. list-table:: Read-back of the views of release-f
   :header-rows: 1

   * - view
     - result
   * - LEF, GDS
     - outline 290.20 by 223.29 um; 702 signal pins on their edges and
       layers, each matched in the GDS; VDD on 36 and VSS on 37 shapes of
       M9; obstructions on M1 to M8; M1 to M4 open over the keep-out in
       both
   * - netlist
     - 229,972 instances, as many as the layout, 127,783 of them
       physical-only; supply ports VDD and VSS
   * - SDC with netlist and SPEF
     - 1,230 port slacks in ``func`` and 1,226 in ``shift``, at SS and FF,
       each within 0.002 ps of the committed constraints
   * - Liberty
     - see Timing models

.. list-table:: Clock arrivals in the hand-off SDC of release-f, ps
   :header-rows: 1

   * - mode, corner
     - ``clk`` late
     - ``clk`` early
     - ``fab_clk`` late
     - ``fab_clk`` early
   * - func and shift, SS
     - 373.148
     - 320.336
     - 168.434
     - 142.142
   * - func and shift, FF
     - 234.399
     - 202.824
     - 99.289
     - 85.014

An input delay of the hand-off SDC is its budget plus the late arrival
(``-max``) or the early arrival (``-min``), and an output delay its budget
less the same arrival. The arrivals are those of one register near the
mean, with the derates of the constraints. On release-e (1.2) they were
362.617, 312.694, 167.176 and 141.091 ps at SS and 224.489, 192.618,
98.196 and 83.479 ps at FF, so each port delay of the hand-off SDC of 1.3
moved by up to 10.5 ps from 1.2's. On release-d they were
365.248, 315.227, 174.402 and 146.907 ps at SS and 225.153, 193.446,
102.971 and 87.798 ps at FF, in the order of the table, so each port
delay of the hand-off SDC moved by up to 7.2 ps between the two releases.

Every functional input is captured by a register and every output is driven
by one. On the final netlist of release-e, in the functional mode, the timer
found no path from a data input to an output or to a macro pin, and none
from a macro to an output, as on release-d, so the Liberty arcs do not
depend on the macros' typical-only timing. The resets are the exception,
given under Resets. For flat timing at the top, the netlist and SPEF are
read once for each copy's instance path.

Timing models
-------------

Each model is made for one check. ``iru_SS.lib`` times setup and the
recovery of the resets, and ``iru_FF.lib`` times hold and their removal.
Liberty gives an arc one table for early and late paths, so one file
cannot carry both the longest and the shortest clock-to-output path. The
SS model carries the longest path of each output, and the FF model the
shortest.

The model writer alone kept only the longest clock-to-output paths, left
the block's derates out of the input checks and gave the resets no removal
arc. Every port's arcs are therefore written again in the model's own
session from the flat netlist's slacks, with each clock timed alone.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - outputs
     - clock to output, rise and fall, by load (1.44 to 92.16 fF): the
       longest path in the SS model, the shortest in the FF model
   * - clocked inputs
     - setup and hold, rise and fall, from the worst path of each
   * - ``rst_n``, ``fab_rst_n``
     - recovery and removal of the release against ``clk`` and ``fab_clk``
       respectively, with the clock tree's latency in them

The arcs contain the block's 5% OCV. The model's instance must therefore be
timed with a cell derate of 1.0 (``set_timing_derate -cell_delay -early
1.0`` and ``-late 1.0`` on its cell), and a further derate only adds
pessimism. Every arc is also 10 ps more pessimistic than the flat
netlist's, because the model's pins are lumped capacitances where the
netlist's ports see RC nets, which moved the model's slacks by up to 8.1 ps
either way with ``BUFx4_ASAP7_75t_R`` drivers (handoff-hold, on the layout
of release-b). A weaker driver at the top can take more than that margin.

.. list-table:: Model slack less flat slack, ps, release-f, by the hand-off's read-back
   :header-rows: 1

   * - model
     - inputs
     - outputs
     - recovery
     - removal
   * - SS, for setup
     - -15.6 to 0.0
     - -11.3 to -6.1
     - -7.1 to -5.9
     - not for removal
   * - FF, for hold
     - -12.1 to 0.0
     - -11.7 to -8.6
     - not for recovery
     - -10.6 to -10.3

On release-f, in the functional mode, the SS model reads setup at least
3.9 ps below the flat netlist at every functional input (closest
``msi_did[15]``) and 1.1 to 3.3 ps below at ``scan_in[4]``, ``[5]`` and
``[8]``, and the FF model reads hold at least 6.2 ps below it (closest
``axi_arready``). The read-back's 0.0 is ``scan_en``. The table below is
release-e's.

.. list-table:: Model slack less flat slack, ps, release-e
   :header-rows: 1

   * - model
     - setup
     - hold
     - recovery
     - removal
   * - SS
     - -13.6 to -1.0
     - -14.6 to +255.8, not for hold
     - -6.3 to -6.2
     - -11.2 to -11.0
   * - FF
     - -11.5 to +132.0, not for setup
     - -12.0 to -8.4
     - -8.7
     - -10.5 to -10.4

The table leaves out ``scan_en``, which the functional mode holds at 0 and
both read alike. The SS model must not be used for hold, nor the FF model
for setup. At the intake inputs ``msi_rid[6]``, ``[8]``, ``[9]``, ``[10]``
and ``[14]`` the SS model reads setup only 1.0 to 2.8 ps below the flat
netlist, so little of the 10 ps margin is left there. The release-b models,
from the writer alone, read hold up to 105.9 ps optimistic at FF and setup
up to 34.6 ps optimistic at SS.

In the FF model the removal of ``rst_n`` is 143.3 ps and that of
``fab_rst_n`` 102.3 ps (85.1 and 75.4 ps on release-d), because the arcs
hold the clock tree's latency to the synchronizers. The synchronizers take a
release at any time, so a release outside these arcs costs one cycle of
reset length, not a fault. The block's own bound on the assertion (434.75 ps
from the pin, without the clock's latency) cannot be held by a model, and
the models read it up to 288.8 ps optimistic. It is met in the block's
sign-off.

Pins
----

Pins on the north and south edges are on M5, and pins on the east and west
edges on M6, above the macros, which block M1 to M4. Positions are along the
edge from the die's lower-left corner, in orientation N. The floorplan
gives each interface an edge and, on the east and south edges, a stretch of
it (Carnelian-IRU floorplan, clocking and power, section Pins). The pin
placer chooses the positions within that, so they can move from one
netlist to the next.

.. list-table:: Pins of release-f, with release-e's positions
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - position um, release-f (1.3)
     - position um, release-e (1.2)
     - pins
   * - intake
     - ``msi_*``, ``fab_clk``, ``fab_rst_n``
     - west, M6
     - y 128.14 to 160.14; the unread ``msi_data[31:16]`` at y 2.06 to
       3.73 and 221.07 to 221.20
     - y 136.08 to 181.39; ``msi_data[31:16]`` at y 2.06 to 2.96 and
       223.76 to 224.66
     - 132
   * - interrupts, events
     - ``irq_*``, ``evt_*``
     - north, M5
     - x 119.63 to 168.97
     - x 83.63 to 173.29
     - 188
   * - AXI read master
     - ``axi_*``
     - east, M6
     - y 55.18 to 116.11
     - y 72.85 to 139.66
     - 217
   * - command stream
     - ``cmd_*``
     - south, M5
     - x 182.32 to 226.19
     - x 184.72 to 230.89
     - 130
   * - core clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_*``
     - south, M5
     - x 228.20 to 248.17
     - x 233.00 to 236.27
     - 35

Positions are the pins' centres in the LEF of release-f. ``clk`` lies at
x 228.30 on the south edge and ``fab_clk`` at y 131.34 on the west edge
(x 233.20 and y 138.38 on release-e). The block has 702 signal pins. The
south pins end 2.03 um west of the keep-out, which starts at x 250.20, and
the east pins start 15.18 um north of it (y 40). On release-e the south
pins ended 18.68 um west of the keep-out and the east pins started
32.85 um north of it.

From release 1.1 to 1.2 two interfaces moved along their edges. The command pins, which stood in
the middle of the south edge between the two groups of reverse-map macros,
now lie between the reverse-map block and the keep-out. The AXI pins, which
spread over most of the east edge, now lie between the keep-out and the
north row of macros, because a pin beside the north row's last entry macro
reaches its register over the macro, which gave the worst setup paths in a
trial of the floorplan.

Ports and budgets
-----------------

===================== ============================= ===== ======== ================ =====
interface             far side                      edge  clock    outside delay    load
===================== ============================= ===== ======== ================ =====
intake                the root complex's fabric     west  fab_clk  625 ps (50%)     5 fF
interrupts, events    the adjacent interrupt        north clk      350 ps           5 fF
                      controller
AXI read master       the coherent fabric           east  clk      470 ps           10 fF
command stream        the command source            south clk      390 ps           5 fF
scan, chains 0 to 14  the tester                    south clk      50% of period    5 fF
scan, chain 15        the tester                    south fab_clk  50% of period    5 fF
===================== ============================= ===== ======== ================ =====

The outside delay is the SoC's share of the period on the far side of the
port. It counts from the mean clock arrival at the block's registers of the
port's clock, which the Clocks table gives for each corner. In shift every
port has 50% of the 10 ns period. Each input is assumed to be driven by
``BUFx4_ASAP7_75t_R``, and each output loaded as shown. A weaker driver or a
larger load takes time from the block's side. What each budget leaves
inside the block is given in Carnelian-IRU floorplan, clocking and power,
section Port budgets.

Clocks
------

=========== =========================== ============ ==========================
clock       source                      functional   shift
=========== =========================== ============ ==========================
``clk``     core clock of the SoC       1.15 GHz, or 100 MHz from the tester
                                        1.25 GHz
``fab_clk`` fabric clock of the root    800 MHz      100 MHz from the tester
            complex
=========== =========================== ============ ==========================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. The intake FIFO is the only data crossing. In shift
no scan chain crosses between the clocks, so the tester may drive both from
one source or from two. Both modes use the same tree.

.. list-table:: Clock tree of release-f (release-e's in brackets)
   :header-rows: 1

   * - figure
     - ``clk``
     - ``fab_clk``
     - source
   * - mean arrival at the registers, SS
     - 346.7 ps (337.7)
     - 155.3 ps (154.1)
     - sign-off
   * - mean arrival at the registers, TT
     - 264.5 ps (254.6)
     - 114.5 ps (113.2)
     - sign-off
   * - mean arrival at the registers, FF
     - 218.6 ps (208.6)
     - 92.1 ps (90.8)
     - sign-off
   * - arrival range at the registers, SS
     - 335.2 to 358.2 ps, 29,469 pins (319.3 to 353.6)
     - 153.5 to 158.1 ps, 476 pins (151.1 to 157.9)
     - flow
   * - arrival range at the registers, FF
     - 204.9 to 225.0 ps (194.7 to 218.6)
     - 89.2 to 96.0 ps (87.8 to 94.4)
     - flow
   * - port registers, furthest from the mean
     - 14.0 ps at SS, 8.8 ps at FF, 640 registers (9.6 and 11.7)
     - 2.7 ps at SS, 3.9 ps at FF, 470 registers (4.2 and 3.9)
     - sign-off
   * - macro clock pins after the registers' mean, SS (estimate)
     - 20.0 to 39.4 ps (32.1 to 44.2)
     -
     - flow
   * - widest arrival range at the registers, over both clocks and the
       three corners (sign-off's clock skew)
     - 24.5 ps (29.8)
     -
     -

The tree of release-f drives 1,758 clock gates, 1,119 of them inferred by
synthesis, and 1,067 buffers and inverters.

Process monitor keep-out
------------------------

A 40 by 40 um square at the southeast corner of the block is kept for the
die's process monitor. The block places no instance and routes no signal on
M1 to M4 there, and its LEF leaves those layers of the square open. Block
signals on M5 to M7 and the power straps and mesh above M4 cross the
square, so the monitor and its wires must stay on M1 to M4. They reach it
across the south or east edge of the block, where no block pin lies within
the square. On release-f the nearest block pins are 2.03 um west of it on
the south edge and 15.18 um north of it on the east edge (18.68 and
32.85 um on release-e). Every copy has the
keep-out.

.. list-table:: Block wires over the keep-out
   :header-rows: 1

   * - figure
     - release-e (1.2)
     - release-d (1.1)
   * - signal nets crossing it
     - 31
     - 26
   * - wire segments on M5, M6, M7
     - 26, 32, 6
     - 24, 26, 2
   * - wire segments on M1 to M4
     - none
     - none

Four copies
-----------

Each copy has its own clocks, resets, command stream, event stream and AXI
master, and shares nothing with the others. Each copy also has its own
configuration, its domain slots and host table base, written by
configuration packets on its own command stream. An invalidation acts only
in the copy that receives it. Software must send it to every copy that may
hold entries built from the changed table, and a wait on each of those
copies confirms it.

The views describe the block in orientation N. A copy placed in FN, S or FS
keeps its macros in legal orientations, and its pin edges and keep-out move
with it.

What was not checked
--------------------

* No top level was built, so the views were not timed in a chip, and flat
  timing across the boundary was not run.
* The Liberty models were read back with the constraints' drivers and
  loads only, so their 10 ps margin is shown for ``BUFx4_ASAP7_75t_R``
  drivers alone. There is no model of the shift mode.
* The GDS is merged and read back by the same tool, KLayout.
* The reset assertion paths to the outputs were measured with the timer on
  release-e and release-d alike, and no script of the project repeats that.
* Over the keep-out, the flow sets routing obstructions on M1 to M4, the
  layout checks of CI confirm them at floorplan and placement, and the
  read-back of the views finds no GDS shape on those layers there. The
  block wires on M5 to M7 over the square were counted in the final DEFs of
  release-e and release-d, and no script of the project repeats the count.
* The SoC's drop above the feed points, and the drop with the bumps at
  other places, were not analysed.
* The macro timing and power rest on the kit's typical-only models, which
  stand in at both corners.
