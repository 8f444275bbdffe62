Carnelian-IRU integration notes
===============================

Carnelian-IRU is delivered as one hard block, ``iru``, on ASAP7. The SoC
places four copies, one for each I/O root complex. Each copy takes MSI
writes from its root complex on the west edge, sends posted interrupts and
events to the adjacent interrupt controller from the north edge, reads the
remapping tables over an AXI4 read port on the east edge and takes
invalidations and configuration on a command stream on the south edge. The
die of release 1.5 is 290.14 by 223.29 um (release-h; 1.4: 289.93 by
223.02 um). Its outline follows the 62% rule for the
shipped netlist, as Carnelian-IRU floorplan, clocking and power derives in
section Outline. The floorplan sizes the core so that the cells and macros
of the scan-inserted netlist fill 62% of it less the keep-out, and rounds
it to whole rows and sites, so the outline can change with the netlist.
Releases 1.0 and 1.1 kept the outline sized at the RTL freeze, and the
cells of release 1.1 started at 67.58% utilization in it.

Figures below name the run that measured them. The layout of release 1.5 is
that of release-h, built for the 1.25 GHz grade from a clean checkout of
052ca13 and signed off at both grades (runs/release-h.rst): 64,786 um2,
starting utilization 61.97%. Sign-off measured neither its power nor its
static drop, because both read the bench's workload run, which fails its
check on misses under page invalidations (section Supply and static drop).
The sections Resets, AXI read port, Scan and Supply and static drop give
release 1.5's figures. The pins, clock tree and hand-off read-back were not
described again for 1.4 or 1.5, so the sections that name release-f give
release 1.3's figures; the interfaces keep their edges and stretches. The
layout of release 1.3 is
that of release-f, the release run of 1.3 from a clean checkout of f250079.
It carries the RTL and bench of release 1.2, with clock gates that synthesis
infers for the enables of 8 bits or more, in the outline that 62% gives that
smaller netlist. Figures in the sections that name release-e alone are
those of release 1.2 and were not measured again for 1.3. The layout of
release 1.2 is that of release-e, the release run of 1.2 from a clean
checkout of 0105c48. Where the change of outline matters to the
integrator, the figure of release-d, the release run of 1.1 from a clean
checkout of 9177e57, stands beside that of release-e. The kit's SRAM models
have a typical view only, so a figure that rests on their timing or power is
marked as an estimate.

.. list-table:: Outline and area
   :header-rows: 1

   * - figure
     - release-h (1.5)
     - release-f (1.3)
     - release-e (1.2)
     - release-d (1.1)
   * - die
     - 290.14 by 223.29 um
     - 290.20 by 223.29 um
     - 294.95 by 226.80 um
     - 282.96 by 217.62 um
   * - die area
     - 64,786 um2
     - 64,798 um2
     - 66,894 um2
     - 61,578 um2
   * - core
     - 819 rows of 5,333 sites
     - 819 rows of 5,334 sites
     - 832 rows of 5,422 sites
     - 798 rows of 5,200 sites
   * - starting utilization
     - 61.97%
     - 61.98%
     - 62.03%
     - 67.58%
   * - keep-out
     - x 250.14 to 290.14 um, y 0 to 40 um
     - x 250.20 to 290.20 um, y 0 to 40 um
     - x 254.95 to 294.95 um, y 0 to 40 um
     - x 242.96 to 282.96 um, y 0 to 40 um
   * - signal pins
     - 702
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

Resets
------

``rst_n`` resets the core domain and is also the reset of the AXI port, so
the interconnect's side of that port must be reset by the same signal. While
``rst_n`` is asserted, ``axi_arvalid`` and ``axi_rready`` are low, as AXI
requires. ``fab_rst_n`` resets the fabric domain only.

The fabric port resets with ``rst_n`` as well: a core reset empties the
intake FIFO and holds both of its sides until both domains have seen the
release, and ``msi_ready`` stays low until then. The root complex must
therefore treat ``rst_n`` as a reset of its intake port, even when
``fab_rst_n`` stays high. A fabric reset alone reaches the FIFO's read side
two to three ``clk`` cycles after ``fab_rst_n`` falls, and MSIs read before
then complete.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 of ``fab_clk``, both clocks running
     - clears the core domain, empties the intake FIFO, forgets the AXI
       reads in flight, and starts a clear sweep of the arrays at its
       release
   * - ``fab_rst_n``
     - 4 cycles of ``fab_clk`` and 4 of ``clk``, both clocks running
     - empties the intake FIFO; MSIs already read complete normally
   * - both
     - the longer of the two
     - as ``rst_n``

At the functional frequencies the minimum length is 5 ns, set by
``fab_clk``. Either pin may be asserted and released at any time relative
to either clock. After each release of ``rst_n`` the block clears its
arrays, and it accepts the first command at most 300 ``clk`` cycles later.
The outcomes of each reset are given in Carnelian-IRU interface, section
Reset and first access, and the derivation of the lengths in
Carnelian-IRU specification, section Resets.

A reset takes effect at the outputs as soon as the pin falls, through the
asynchronous clear of the reset synchronizers. These paths are not clocked,
and the block's constraints time them only to the synchronizers.
``checks/reset_outputs.tcl`` measures them at SS on the final layout and
sign-off's extraction, as the latest fall of each output after the pin
falls, with the clear arcs enabled and the constraints' derates.

.. list-table:: From reset assertion to the outputs, SS, ps (release-h)
   :header-rows: 1

   * - pin
     - output
     - fall
   * - ``rst_n``
     - ``axi_arvalid``
     - 445.6
   * - ``rst_n``
     - ``axi_rready``
     - 444.8
   * - ``rst_n``
     - ``cmd_ready``
     - 496.7
   * - ``rst_n``
     - ``evt_valid``
     - 504.9
   * - ``rst_n``
     - ``irq_valid``
     - 521.5
   * - ``rst_n``
     - ``msi_ready``
     - 979.6
   * - ``fab_rst_n``
     - ``msi_ready``
     - 389.9

AXI read port
-------------

The port is a read-only AXI4 master with 48-bit addresses and 128-bit data.
It has no write channels, and no lock, QoS, region or user signals, which
the interconnect ties to their defaults. Every read is one beat of 16 bytes
at a 16-byte aligned address, and the other address-channel fields are
constant.

================= ======= ====================================================
field             value   meaning
================= ======= ====================================================
``axi_arlen``     0       one beat
``axi_arsize``    4       16 bytes
``axi_arburst``   1       INCR
``axi_arcache``   4'b0010 normal, non-cacheable, non-bufferable
``axi_arprot``    3'b010  unprivileged, non-secure, data
================= ======= ====================================================

``axi_arid`` is the number of the walk, below ``WALK_ENTRIES`` (59 in this
build). Each ID has at most one read outstanding, and up to
``WALK_ENTRIES`` reads may be outstanding together. Beats may return in any
order between IDs. Every beat must have ``axi_rlast`` high, and SLVERR or
DECERR ends the walk with a fault record. The miss throughput was sized for
a read latency of 300 core cycles from the AR handshake to the R handshake.
The four copies use the same ID values, so the interconnect must extend the
ID to tell them apart.

Scan
----

================= ===== ======================================================
port              width use
================= ===== ======================================================
``scan_en``       1     shift enable, 1 in shift and 0 in functional operation
``scan_in``       16    chain inputs, bit 15 for the ``fab_clk`` chain
``scan_out``      16    chain outputs, bit 15 for the ``fab_clk`` chain
================= ===== ======================================================

Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``fab_clk``. In shift
``scan_en`` is 1, both resets are held high, and every clock gate passes its
clock. Synchronizer stages and the macros are not in the chains. For
power-on test of the arrays, a configuration packet can force a parity
error, as given in Carnelian-IRU interface, section Commands.

.. list-table:: Scan chains (release-h)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13 and 14
     - ``clk``
     - 1,958 each
     - true
   * - 0, 3, 6, 9 and 12
     - ``clk``
     - 1,957 each
     - inverted
   * - 15
     - ``fab_clk``
     - 464
     - true

One load takes at most 1,958 shift cycles, 19.6 us at 100 MHz. The
polarity is traced in the final netlist from each ``scan_out`` back to its
``scan_in``, through the flops' ``SI`` to ``QN`` arcs and the buffers and
inverters between them (``make scan-chains``). The stitch orders the flops
by placement, so the order and the polarity of each chain change with the
layout, and the netlist gives them. The scan shift simulation of ``make
signoff`` shifted every chain of release-h's routed netlist at 10 ns
(2,058 edges) with no wrong bit.

Supply and static drop
----------------------

The block has one supply, VDD and VSS, with no power domains or switches.
Its supply pins are the M9 straps, 2 um wide and vertical, over the whole
core, 36 of VDD and 36 of VSS in release-h's final DEF. M8 runs horizontal straps of 1.6 um below them. The block
uses every layer from M1 to M9, so SoC wires route around it.

The design assumes that VDD and VSS enter from the SoC's bump array at M9,
with feed points on a 40 um pitch for each rail, each VSS point half a
pitch north of a VDD point and 4 um east of it. The floorplan places them
on the outline, 35 VDD and 42 VSS points on release-h's outline, listed in signoff/iru.power.toml. The
block's static drop is counted from those points, which sign-off takes as
ideal supplies. The specification allows the block 3% of the supply on each
rail, so the chip budgets its own drop, from the bumps to the feed points,
within its total less those 3%. Sign-off did not measure the drop of release 1.5, because it reads the drop
at the power of the bench's workload run, which fails its 1% check; on the
layout of release 1.4 it read 1.02% on VDD and 0.91% on VSS at 106.3 mW.

.. list-table:: Power of release-h on the workload's activity, the flow's own estimate at TT (``make power``), mW
   :header-rows: 1

   * - figure
     - 1.15 GHz
     - 1.25 GHz
   * - total
     - 104.45
     - 108.04
   * - internal, switching, leakage
     - 34.67, 9.22, 4.55
     - 37.47, 10.02, 4.55
   * - clock tree and clock gates
     - 12.25
     - 13.30
   * - flops
     - 11.26
     - 12.23
   * - other logic
     - 2.89
     - 3.13
   * - macros, with the specification's adders of 56.0
     - 78.04
     - 79.39

The workload run ends on its one listed error on the final netlist too,
and ``make power`` takes its activity only for that error. On release-e
the flow's estimate read 1.04 mW above sign-off's. A top that budgets its
supply can take about 105 mW for each copy at 1.15 GHz at the workload's
activity, and more where its traffic keeps more enables on. The macro power
is the kit's Liberty power plus 2 mW for each 256-word macro and 0.8 mW for
each smaller one, because the kit's SRAM models give typical figures only,
so every figure here is an estimate.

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
* The reset assertion paths to the outputs are measured by
  ``checks/reset_outputs.tcl``, which no make target runs.
* Over the keep-out, the flow sets routing obstructions on M1 to M4, the
  layout checks of CI confirm them at floorplan and placement, and the
  read-back of the views finds no GDS shape on those layers there. The
  block wires on M5 to M7 over the square were counted in the final DEFs of
  release-e and release-d, and no script of the project repeats the count.
* The SoC's drop above the feed points, and the drop with the bumps at
  other places, were not analysed.
* The macro timing and power rest on the kit's typical-only models, which
  stand in at both corners.
