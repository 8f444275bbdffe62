Carnelian-IRU floorplan, clocking and power
===========================================

The block is one flat level ``iru`` on ASAP7, with 34 SRAM macros and
85,973 standard cells at 59 walk entries. The floorplan follows the hit
path. An MSI enters on the west edge, is looked up in the shadow cache along
the north edge and leaves on the interrupt pins above it. Misses run from
the tracker in the middle to the walker and the AXI pins on the east edge.
Commands enter on the south edge beside the reverse map.

Outline
-------

The core is a rectangle of aspect 1.3:1, wider east to west. Its area is
set so that standard cells and macros fill 62% of the core less the
keep-out. Macro areas are the kit's LEF sizes.

====================== ============ ========== ===== ===========
macro                  size (um)    area (um2) count total (um2)
====================== ============ ========== ===== ===========
``fakeram7_256x34``    8.93 x 42.0  375.1      8     3,000.5
``fakeram_256x128``    16.72 x 84.0 1,404.5    8     11,235.8
``fakeram_256x64``     16.72 x 42.0 702.2      8     5,617.9
``fakeram_32x46``      6.08 x 11.2  68.1       8     544.8
``fakeregfile_128x64`` 8.36 x 33.6  280.9      2     561.8
all                                            34    20,960.8
====================== ============ ========== ===== ===========

Before the first synthesis the standard cells are estimated at 14,800 um2.
About 20,000 flops of the pipelines, tracker, queues and intake FIFO and the
2,688 chain-head flops are counted as the kit's scan flop ``SDFHx1``
(1.35 x 0.27 um), which gives 8,270 um2. About 65,000 gates at an average of
0.10 um2 add 6,500 um2.

The core area is then (14,800 + 20,961) / 0.62 + 1,600 = 59,280 um2, where
the last term is the keep-out. At 1.3:1 this is 277.6 by 213.5 um, rounded
to 278 by 214 um. Measured over the whole core, keep-out included, the same
design fills 60%. The floorplan step recomputes the outline by the same
rule from the cell area of the scan-inserted netlist, and rounds it to
whole rows and sites. The die is therefore set by the netlist, not by this
estimate.

Release 1.3 synthesizes to 85,973 cells, of which 29,911 are registers
and 1,119 are clock gates that synthesis infers. With every flop at the
size of its scan flop they take 17,575.3 um2, and with the macros
38,536.1 um2. This gives a core of 819 rows of 5,334 sites (288.04 by
221.13 um) and a die of 290.20 by 223.29 um, or 64,798 um2. The cells and
macros fill 61.98% of the core less the keep-out. Release 1.2 synthesized
to 103,250 cells without the inferred gates, which gave 832 rows of 5,422
sites and a die of 294.95 by 226.80 um. The
utilization check of the layout recomputes this outline from the netlist
and requires the die to lie within one row and one site column of it.

Cells since the freeze
~~~~~~~~~~~~~~~~~~~~~~

The outline of releases 1.0 to 1.1 was sized at the RTL freeze (564586a),
whose netlist has 87,505 cells. The count of 84,545 cells, from which the
59 walk entries were taken, belongs to an earlier RTL (9fceed6,
synthesized at 83e00af). The table gives each top-level unit's cells,
registers and area at the freeze and at releases 1.0 and 1.1, counted in
netlists synthesized from clean checkouts of those commits by
checks/unit_area.tcl. Synthesis writes one flat module, so only registers,
macros, clock gates and synchronizers keep their unit's name, and every
other cell is counted with the unit whose registers, macros or outputs it
feeds (with most of its readers, where several units read it). Areas count
flops at their scan flop's size. Each total equals synthesis's own cell
count and the floorplan's area for that netlist.

=============== ======= ======= ======= ======= ======= ======= ======== ======== ========
unit            cells                   registers               area (um2)
--------------- ----------------------- ----------------------- --------------------------
\               freeze  1.0     1.1     freeze  1.0     1.1     freeze   1.0      1.1
=============== ======= ======= ======= ======= ======= ======= ======== ======== ========
``u_inval``     9,451   15,801  26,826  2,626   4,430   8,115   1,800.5  2,951.5  5,140.0
``u_walker``    29,395  28,383  28,474  6,973   6,973   6,973   4,768.6  4,753.8  4,744.2
``u_tracker``   21,634  20,908  21,020  5,780   5,780   5,780   3,884.6  3,837.3  3,841.0
``u_lookup``    19,070  18,631  19,129  6,422   6,423   6,447   3,695.5  3,670.6  3,717.9
``u_config``    3,560   3,487   3,555   1,210   1,210   1,210   638.7    631.9    636.7
``u_composer``  1,966   1,983   1,916   490     490     490     328.3    327.8    324.8
``u_events``    1,379   1,355   1,319   396     396     396     274.2    276.3    273.4
``u_intake``    707     708     701     492     492     492     202.6    203.2    202.5
synchronizers   13      13      13      8       8       8       3.2      3.2      3.2
top level       296     234     297                             15.7     14.1     17.0
macros          34      34      34                              20,960.8 20,960.8 20,960.8
total           87,505  91,537  103,284 24,397  26,202  29,911  36,572.8 37,630.6 39,861.5
=============== ======= ======= ======= ======= ======= ======= ======== ======== ========

Nearly all of the growth is in the invalidation engine, which gained 17,375
cells, 5,489 flops and 3,339.5 um2, more than the 3,288.7 um2 that the
standard cells gained in all. From the freeze to release 1.0 the doubly
linked reverse map raised the chain heads from 64 buckets of 15 bits a
class (1,920 flops) to 128 buckets of 12 bits (3,072 flops), and added the
neighbour words beside the 8 macros (512 flops) and the job queue (156).
Release 1.1's third reverse map raised the heads to 256 page and 128 host
buckets (4,608 flops), and added the registers beside each macro (1,304
flops in all), a link queue of 640 flops and two dead lists of 176 flops.
The other units stayed within synthesis's own variation and the
attribution at their borders, since the tracker's RTL did not change and
the walker kept its 6,973 flops. Only the flops and macros of each unit
are exact. At the frozen outline this growth took the starting utilization
from 62.04% at the freeze to 63.84% in release 1.0 and 67.58% in release
1.1, which is why release 1.2 sizes the outline again.

Chain heads
-----------

The reverse map keeps a head of 12 bits in flops for every bucket of its two
classes, with a clock gate for each head, one read select and one write
decode for each class (Carnelian-IRU specification, Reverse map). Release
1.0 had 128 buckets a class. An invalidation walks every slot of its
bucket, so more buckets give shorter walks, and the third reverse map took
as many as the cell limit, the scan chains and the starting utilization at
the outline then frozen allowed.

The cost of the heads was measured by synthesizing them alone, built as
release 1.0 builds them, at four bucket counts with the flow's synthesis
settings and the core clock. Areas count each flop at the size of the scan
flop that replaces it (1.35 by 0.27 um rather than 1.08 by 0.27 um), as the
floorplan does.

============== ========== ====== ================ ====================
buckets, class head flops cells  area (um2, scan) head read, slack
============== ========== ====== ================ ====================
128            3,072      5,377  1,471            11 ps
256            6,144      10,487 2,907            9 ps
512            12,288     20,684 5,768            3 ps
1,024          24,576     41,546 11,528           5 ps
============== ========== ====== ================ ====================

A head costs about 20 cells and 5.6 um2 of scan-inserted area at every
count, and a class costs half the figure of its count. The slack is
synthesis's own estimate of the layout for a read from a registered bucket
to a registered head, which fills the cycle at every count. Before the first
build the rest of the new engine (the registers at the macro inputs, the
walk's held word, the dead lists and the compares of the walk and the kill
queue) was estimated at about 420 flops, 1,500 cells and 300 um2, and the
link queue's 12 places beyond release 1.0's 4 at about 330 flops, 600 cells
and 150 um2, 450 um2 in all.

Release 1.0 synthesized to 91,537 cells (91,503 standard cells and 34
macros) at 59 walk entries, the value that the specification keeps, with 16,668 um2 of
standard cells and 20,961 um2 of macros in the frozen core of 58,944 um2
less the keep-out, 63.84% starting utilization. Its rows hold 33,430 um2,
and its layout grew the cells by 11.5% (18,592 um2 after the ECO stage), to
55.6% of the rows. The estimated rows of the table add to those figures
each choice's heads over release 1.0's and the 450 um2 of new logic, once
as estimated and once at twice the estimate. The row of ff23883 is the
first build of the third reverse map, synthesized and measured at the
floorplan. The last row is that build with its dead lists in flops,
derived from it below. Rows after layout take release 1.0's growth of
11.5% in every row.

========================== ========== ======== ============ =========== ================= =========================
buckets, page/host         head flops cells    starting     rows after  rows, new logic   ``clk`` scan flops a chain
                                               utilization  layout      at twice
========================== ========== ======== ============ =========== ================= =========================
128/128 (1.0, measured)    3,072      91,537   63.84%       55.6%                         1,714
128/128, estimated         3,072      93,637   64.6%        57.1%       58.6%             1,764
256/128, estimated         4,608      96,192   65.8%        59.5%       61.0%             1,866
256/256, estimated         6,144      98,747   67.0%        61.9%       63.4%             1,969
512/128, estimated         7,680      101,290  68.3%        64.3%       65.8%             2,071
256/128, ff23883, measured 4,608      108,232  68.40%       64.6%                         2,006
256/128, dead lists in     4,608      105,800  67.7%        63.2%                         1,961
flops, derived
========================== ========== ======== ============ =========== ================= =========================

The cell limit is 113,000, and every choice in the table is within it.
Chains 0 to 14 hold every ``clk`` flop in at most 2,000 flops each, 30,000
in all, and the scan ports fix the number of chains, so 512 page buckets
are out.

The requirement's starting utilization of 62% sized the outline at the RTL
freeze, when synthesis gave 87,505 cells. Up to release 1.1 the outline
stayed frozen at 282.96 by 217.62 um, a die of 61,578 um2 within 22 um2 of
the die limit of that time, 61,600 um2, so the core could not grow, and the
bucket count was chosen at that outline. Release 1.0 already starts at 63.84%.
Every cell added since the freeze raises the figure, and with 59 walk
entries no bucket count brings it back to 62%, since even 128 buckets a
class start at 64.6% with the rest of the new engine. The figure is
therefore missed at this outline, and what it was set to protect, room for
placement and routing, is held by a limit on the rows instead. The rows may
be filled to at most 62% after layout, 10 points under the placement
density of 72% that the flow's settings give the placer. The margin is wide
because the heads are read and written by the invalidation engine, and
every one of the 151 congested places of release 1.0's global route lies
within x = 120 to 160 um and y = 0 to 60 um, around the command pins where
that engine sits. At the frozen outline the rows reach 62% when the cells
reach 62% x 33,430 / 1.115 = 18,589 um2 before layout, a starting
utilization of 67.1%. The bucket count was chosen to stay under that with
the new logic at twice its estimate.

256 buckets in both classes stay under it by 35 um2 as estimated and exceed
it at twice the estimate, so they cost too much. 256 page buckets with 128
host buckets stay under it with 753 um2 to spare, 61.0% at twice the
estimate, and so would the reverse. The page class takes the 256, because
its walks kill 16 entries where a host walk kills one or two. On the
``steady`` fill this gives 2.63 cycles a kill over all classes on a quiet
engine, where 128 page and 256 host buckets would give about 3.1. The
third reverse map therefore has 256 page buckets and 128 host buckets, and
4,608 head flops.

The first build (ff23883) came to 108,232 cells and 30,570 registers, of
which 30,082 are scanned on ``clk``, 2,006 a chain, so the scan stitch
stops. Its cells start at 68.40%, which is 19,355 um2, 766 um2 over the
rows' limit. The invalidation engine holds 8,774 of the registers: 4,608 in
the heads, 640 in the link queue, and 2,048 in the four words of 64 bits
beside each of the 8 macros (the macro input register, two places of a
write queue and the word read), with their addresses. The estimate had left
those words out. Holding the dead lists in flops (Carnelian-IRU
specification, Reverse map) changes the build as follows. The figures of
removed logic are counted in the build's netlist, where the cells are those
that feed nothing but the removed flops, and areas count every flop as a
scan flop. The added logic is estimated.

========================================================== ====== ====== ==========
change                                                     flops  cells  area (um2)
========================================================== ====== ====== ==========
write queue, two places a macro (word, address and valid)  -1,168 -3,658 -674
dead-list heads, 12 bits a class                           -24    -66    -14
dead lists, 16 places of 11 bits and two 5-bit pointers    +372   +1,000 +200
a class
two spare write registers of the walk, a word, its slot    +152   +300   +70
and a valid bit each
all                                                        -668   -2,424 -418
========================================================== ====== ====== ==========

This gives 29,902 registers and 29,414 scanned ``clk`` flops, at most
1,961 a chain, 586 under the 30,000 of the 15 chains. The cells come to
about 105,800 and start at about 18,940 um2, a starting utilization of
67.7%, still 350 um2 over the rows' limit, and 63.2% of the rows after
layout at release 1.0's growth. The word registered beside each macro
before its merge (600 flops with its tag and address), which the merge on
the raw word makes unnecessary, is still counted.

The build therefore grew the cells more than the limit on the rows allows.
The first layout trial of the third reverse map (6a70b5a, not kept) shows
what that costs. It took the RTL of 6a70b5a, whose engine differs from
ff23883's in two shortenings and whose cells are 1.1% more, through global
and detailed routing at the frozen outline, with the scan stitch's limit
raised to 2,100 flops a chain in a scratch copy only.

=============================================== ============ ===========
figure                                          release-c    trial
=============================================== ============ ===========
starting utilization                            63.84%       68.63%
rows after the ECO stage                        54.6%        63.2%
core after the ECO stage, macros included       65.0%        69.8%
global-route overflow, tracks                   175          56
functional setup at global route                +27.1 ps     +37.2 ps
hold at global route                            +10.3 ps     +10.3 ps
walk loop at global route                       +42.5 ps     +51.9 ps
walk loop after the ECO stage                   +53.6 ps     +45.2 ps
=============================================== ============ ===========

Release-c is the layout of release 1.0.1, whose RTL is release 1.0's, and
release-b, the layout of release 1.0, met the walk loop by 37.5 ps after
its ECO stage. The trial's cells grew by 8.4% in layout, less than release
1.0's 11.5%, and filled 63.2% of the rows, over the limit. Even so, it
routed with a third of release-c's overflow, no detailed-route violation
and more setup slack at global route, so the room that the limit protects
was still there. The limit stays the bar of the layout, and this design
misses it by its derivation. With the dead lists in flops the cells fill
about 61.2% of the rows at the trial's growth and 62.9% at release 1.0's,
so the layout of that RTL decides it.

Release 1.1 laid that RTL out at the frozen outline and started at 67.58%,
with 571 tracks of global-route overflow and 7.1 ps of setup slack at SS.
Release 1.2 lays out the same netlist in the outline that the 62% rule
gives it (section Outline), so the starting utilization is met again and
the limit on the rows, which stood in for it, no longer binds.

The heads are placed west of the reverse-map block, away from the command
pins. On the final layout of release 1.2 (release-e) every page head flop
lies within x = 1.9 to 44.6 um and y = 34.2 to 93.6 um, and every host head
flop within x = 18.5 to 60.7 um and y = 4.5 to 34.7 um, both west of the
block's edge at x = 65.7 um; on the floorplan trial c3 they lay within 1.1
um of these boxes. checks/head_regions.tcl reports these regions from a layout's DEF. On
release 1.1's layout (release-d) the page heads lay within x = 1.9 to 54.3
um and y = 52.2 to 114.6 um, and the host heads within x = 16.4 to 60.2 um
and y = 25.0 to 68.2 um.

The walk's loop runs in one cycle from the read data of a reverse-map macro
through the way select, the class select and the two-way select beside a
macro to that macro's address. At SS the period of 869.5 ps, less 26.1 ps
of uncertainty and the macro's setup of 50 ps, leaves 793.4 ps, of which
the macro's access takes 240 ps. That leaves about 553 ps for three selects
and the wire across the reverse-map block, about 115 by 95 um (section
Macro placement), where the row of release 1.1 spanned 232 um. In
release 1.0 the same loop, with the engine's select of every source in
place of the two-way select, arrived 475 ps after the macro's output, an
81 ps hold buffer included, and met the period by 37.5 ps in the ECO stage
of release-b, with 54.5 ps of clock skew against it. The third design's
loop has fewer levels. If it missed, every walk would take two cycles a
slot, so its slack is reported by name in the run record of each layout
and checked at timing sign-off. The first layout trial of the third
reverse map met it by 51.9 ps at global route and by 45.2 ps after the ECO
stage.

Macro placement
---------------

Every signal pin of the kit's macros lies on one vertical edge, on M4. In
orientation N that is the west edge, with the read data at the south end and
the address, enables and clock at the north end. Macros are placed in pairs
whose pin edges face each other across a channel of logic, and only in
orientations N, FN, S and FS. In the sketch a bar marks such a channel. E, T
and R are the shadow entry, shadow tag and reverse-map macros of ways 0 to
7, S are the second-stage tag and data macros (one pair a way) and C the two
walk-context macros.

::

                            north pins: irq_*, evt_*
   +----------------------------------------------------------------------+
   | E0|E1   E2|E3   T0|T1   T2|T3   E4|E5   E6|E7                        |
   |                 T4|T5   T6|T7                                        |
   |   way select in each channel        compose, output registers       |
   |                                                                      |
   | intake          lookup control,   tracker      walker,      S0|S1    |
   | FIFO,           array port        composer     AXI master   S2|S3    |
   | hash                              events                    S4|S5    |
   |                                                             S6|S7    |
   |          invalidation engine, command decode                C0|C1    |
   |                  R4|R5   R6|R7                                       |
   | chain heads      ( seam )                          +-----------------+
   |                  R0|R1   R2|R3                     |    keep-out     |
   +----------------------------------------------------+-----------------+
     west pins: msi_*, fab_*            east pins: axi_*
     south pins: cmd_* east of R3, then clk, rst_n, scan_*

The shadow cache takes the north edge, because the hit path runs from the
intake on the west to the interrupt pins on the north, and a cache along
that edge needs no return wire to reach them. The eight tag macros sit in
the middle as two stacks of four (two tags are the height of one entry
macro), and the entry macros stand in facing pairs on both sides. Way select
is split by pair. Each entry channel selects between its two ways and
registers one 128-bit word in cycle 3. Only 512 bits rather than 1,024 then
converge on the final OR and the compose stage below the eastern pairs.
North-row macros use N and FN, which put the read data at the south end,
next to the logic.

The north row holds 8 x 16.72 + 4 x 8.93 = 169.5 um of macros. Across the
core's 292.79 um that leaves 123.3 um, of which 1.15 um is kept for the
rounding of pin edges described below, or about 20.4 um for each of its six
channels.

The set address leaves its cycle-0 register and must reach the address pins
of all 16 macros, at the north end of the row, within cycle 1. The register
is placed under the middle of the row, about 210 um from the farthest pin,
rather than at the intake, about 370 um from it. The hit pipeline has one
spare cycle within its limit of 7, which can take a register stage on the
set address if placement needs one.

The reverse-map macros form one block of two tiers on the south edge, each
tier two facing pairs with channels of 24 um. The block measures 115.0 by
94.8 um and stands midway between the west edge and the keep-out (x = 65.7
to 180.7 um). The lower tier (R0 to R3) uses N and FN and the upper tier
(R4 to R7) S and FS, so that the addresses, enables and clocks of all eight
macros meet at the seam between the tiers and their read data lie at the
outer ends. The seam between the tiers is a channel of rows 10.8 um high,
which opens M2 and M4 across the block. A chain walk issues
its next read from a raw link that can name any way, and that read holds
off a waiting write of the macro that it takes, so both loops run from any
macro's read data to any macro's address and write enable. In release 1.1
the eight macros stood in one row of 232 um, four on each side of the
command decode. Its worst setup path ran from R6's read data to R2's write
enable (+7.1 ps at SS), and about 440 of the 467 congested places of its
global route lay between the two groups (x = 80 to 140 um, y = 0 to 60 um),
where the wires between them met the 130 command pins in a gap of about
20 um. Trials of the block at placement and global route are recorded in
the run record of release 1.2's floorplan.

The command pins take the south edge between the block and the keep-out,
and the chain heads fill the space west of the block (section Chain
heads).

The second-stage and walk-context macros stand on the east side beside the
walker and the AXI master, north of the keep-out. The tag and data macros of
each second-stage way face each other, and so do the two context macros.
Stacked, they take 4 x 11.2 + 3 x 1.08 = 48.0 um of the 224.64 - 84 - 40 =
100.6 um between the keep-out and the north row, and the context pair
beside them 33.6 um. The tracker sits in the middle, between the broadcast
source in the south and the walker in the east.

Each macro's pin edge stands on an M5 track, and a pair keeps two tracks
(96 to 144 nm) from the macro west of it. With the walk-context files' edges
between tracks, their pins, one every 0.144 um, left 339 shorts and
spacing faults on M4 after detailed routing. Backs 16 or 64 nm apart broke
the 72 nm spacing of wide M4 between the macros' blockages.

Pins
----

================== ====================================== ===== ====================================================
interface          ports                                  edge  position
================== ====================================== ===== ====================================================
intake             ``msi_*``, ``fab_clk``, ``fab_rst_n``  west  along the edge (y = 2 to 225 um on release 1.2)
interrupts, events ``irq_*``, ``evt_*``                   north over the middle of the north row (x = 84 to 173 um)
AXI read master    ``axi_*``                              east  between the keep-out and the north row (y = 73 to 140 um)
command stream     ``cmd_*``                              south east of the reverse-map block (x = 185 to 231 um)
core clock, reset  ``clk``, ``rst_n``                     south next to the keep-out's clearance (x = 233 to 253 um)
scan               ``scan_en``, ``scan_in``, ``scan_out`` south next to the keep-out's clearance (x = 233 to 253 um)
================== ====================================== ===== ====================================================

The 188 north pins reach their output registers over the entry macros on M5
to M7, since the macros block only M1 to M4.

Keep-out and layers
-------------------

A 40 by 40 um square at the southeast corner of the die is kept for the
die's process monitor. It holds no instances and no signal routing on M1 to
M4, and the standard-cell rows stop at its edge. Signals on M5 to M7 and the
power grid above M4 may cross it. Elsewhere signals and clocks use M1 to
M7, and M8 and M9 carry only the power mesh.

Power grid
----------

The grid is made of M1 and M2 rails along the rows, vertical straps on M5
every 2.7 um, and a mesh on M8 and M9, reached from the M5 straps by via
stacks of two rows of cuts through M6 and M7, which stay free for signals.
The macros' power pins are horizontal M4 bars across their full width, and
each macro has M5 straps of its own that cross every bar. The second-stage
macros and the walk-context register files, which draw the most power for
their area, have straps every 0.9 um, and the second-stage macros have
stacks of four rows.

The supply is assumed to enter from the SoC's bump array at M9, with VDD and
VSS feed points each on a 40 um pitch, about 35 a rail on a 278 by 214 um
core. The static IR drop is at most 3% of the supply on each rail, counted
from those feed points.

The kit's SRAM Liberty has a typical view only, so macro power is an
assumption: 2 mW for each of the 24 macros of 256 words and 0.8 mW for each
of the 10 smaller ones, 48 + 8 = 56 mW in all. The Liberty also charges
1.345 pJ on each edge of a macro's clock pin, so every macro's clock is
gated with its chip enable. IR drop figures that include macro power are
estimates.

Clocks and modes
----------------

=========== =========== ============ ================= ================ ==================================
clock       func period shift period setup uncertainty hold uncertainty domain
=========== =========== ============ ================= ================ ==================================
``clk``     869.5 ps    10 ns        26.1 ps           8 ps             all logic but the FIFO write side
``fab_clk`` 1250 ps     10 ns        37.5 ps           8 ps             write side of the intake FIFO
=========== =========== ============ ================= ================ ==================================

The clocks are asynchronous to each other. Setup uncertainty is 3% of the
period in each mode (300 ps in shift). In ``shift``, ``scan_en`` is 1 and
both resets are held inactive. Cells and nets are derated by 5%, early and
late. The macros have only a typical view, which stands in at both corners,
and their delays are derated by 10%. Their access time of 218 ps becomes 240
ps for setup, and their setup and hold times are 50 ps. These macro figures
are estimates, and so is every slack on a path through a macro.

Data crosses between the clocks only in the intake FIFO. These paths are
bounded to one core period without clock latency, so that the bits of a
Gray pointer reach their synchronizers within one capture cycle of each
other. The reset pins are bounded to half a core period on their way to the
reset synchronizers. Neither has a hold check, because a synchronizer takes
any arrival.

Port budgets
------------

The outside figure is the input or output delay of the constraints, counted
from the mean clock arrival at the block's registers, and a percentage is
of the period of the port's clock. The inside figure is what the period
less setup uncertainty leaves for the block's own path, from the pin to the
setup of the capturing register or from the launching clock to the pin.
Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included.

===================== ======== ======================== ======================== =====
interface             clock    outside                  inside                   load
===================== ======== ======================== ======================== =====
intake                fab_clk  625 ps (50%)             587.5 ps                 5 fF
interrupts, events    clk      350 ps                   493.4 ps                 5 fF
AXI read master       clk      470 ps                   373.4 ps                 10 fF
command stream        clk      390 ps                   453.4 ps                 5 fF
scan, chains 0 to 14  clk      434.8 ps (50%)           408.7 ps                 5 fF
scan, chain 15        fab_clk  625 ps (50%)             587.5 ps                 5 fF
every port in shift   either   5,000 ps (50%)           4,700 ps                 5 fF
===================== ======== ======================== ======================== =====

Every input is captured by a register near its pin and every output is
driven by one. The inside time is then spent on the input buffer and the
wire. The ready inputs (``irq_ready``, ``evt_ready``, ``axi_arready``) show
why. A ready that stopped the pipeline behind its port directly would reach
the enables of every stage across the block, which 493.4 ps (373.4 ps for
AXI) cannot carry. Each ready is therefore registered at its port behind a
skid buffer of two entries, which takes the transfer already under way in
the cycle in which the registered ready falls.

Clock tree
----------

The clock tree uses only buffers and inverters of drive 4 or more and the
kit's clock gates (``ICGx*``). Delay cells are used only for hold repair.
The ``clk`` tree starts at its pin on the south edge. The ``fab_clk`` tree
serves only the write side of the intake FIFO, about 1,040 flops, from its
west pin.

The macros' clock pins hang on the register tree, not on a separate macro
tree. Each macro is then balanced against the registers that drive its
address and capture its read data, and its 50 ps hold time needs no long
buffer chains. Because the port budgets count from the mean clock arrival,
the tree keeps every register on a port path close to that mean.

The tree is built for a slew of 50 ps at the register clock pins at SS. The
constraints of both modes limit the slew at every pin of the clock paths to
60 ps, at every corner. The limit is the target with a fifth added, because
the nets above the leaves load the large clock pins of the gates and the
tree builder sees only estimated wires. The limit is also sign-off's bar for
clock pins, which sign-off reads at the typical corner alone, so a tree
that meets it at SS meets that bar with room. The tree builder holds the
limit on every net that it builds. The wire from a clock pin to the root
buffer is driven by the input driver of the constraints, which cannot hold
it over the 50 um by which the builder may set the root into the core.
Each clock pin therefore drives a buffer of its own, placed at the pin.

Stage margins
-------------

Timing repair at each stage of the flow aims past zero slack by a setup
margin for that stage. Each margin covers what that stage cannot yet see,
and the margins shrink from stage to stage.

At placement the clocks are ideal and wires are estimated from placement.
The margin covers the skew that the tree will add beyond the uncertainty,
and the detours that routing will take around the macros and through the
channels. After the clock tree the clocks are propagated, but wires are
still estimates, and the margin covers the routing detour and the layers
that the router will assign. At global route, parasitics come from the
global routes with the per-layer R and C fitted to this block's extraction.
The margin covers the remaining error, which the correlation target bounds
at 30 ps for the 500 worst endpoints.

These errors belong to the kit and the flow rather than to a design. The
margins are therefore the same for every block, and a block that needs more
has a fault of its own to fix. The values stand in the flow's stage settings.

Scan
----

The block has full scan with 16 chains, stitched by placement after global
placement. Chains 0 to 14 hold the ``clk`` registers and chain 15 the
``fab_clk`` registers, and no chain crosses a clock domain. Synchronizer
stages are not scanned. No chain holds more than 2,000 flops. The first
build of the third reverse map scans 30,082 ``clk`` flops, 2,006 a chain,
which is over the limit, and 464 ``fab_clk`` flops in chain 15. With the
dead lists in flops the ``clk`` flops come to 29,414, at most 1,961 a chain,
which leaves 586 of the 30,000 places (section Chain heads).

The test enable of every clock gate is ``scan_en``, which lets every gated
clock run in shift. ``scan_en`` is distributed by a buffer tree from its
south pin.
