Floorplan trials for the 62% outline (release 1.2)
===================================================

The netlist of release 1.1 (RTL 545ae74, 103,250 standard cells) was laid
out in the outline that the 62% rule gives it, 832 rows of 5,422 sites
(die 294.95 by 226.80 um, 62.03% starting utilization), instead of the
frozen 282.96 by 217.62 um. Each trial ran ``make gds`` or ``make grt``
from the same synthesized netlist in a folder of its own. Trials A to D ran
at 5 or 6 threads beside each other, c1 to c3 at the release's 8 threads.
Setup is the flow's functional setup at SS after each stage, and SLVT the
flow's share of SLVT cells at that stage. No trial was signed off.

Release-d's layout showed where the frozen outline hurt. Nearly all of its
467 congested places at global route (571 tracks over capacity) lay at x =
80 to 140 um and y = 0 to 60 um, between the two groups of four
reverse-map macros, where their wires met the 130 command pins in a gap of
about 20 um. Its worst setup path ran between two reverse-map macros 130 um
apart (R6's read data to R2's write enable). Setup fell from +39.7 ps after
the clock tree to +2.2 ps at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - place
     - tree
     - global route
     - overflow
     - after ECO
     - router violations
   * - release-d
     - release 1.1 at the frozen outline
     - +41.6
     - +39.7
     - +2.2
     - 571
     - +3.2
     - 0
   * - A
     - release 1.1's arrangement in the new outline
     - +26.6
     - +1.0
     - +23.5
     - 377
     - not routed
     -
   * - B
     - reverse map as a block of two tiers 1.08 um apart, midway to the keep-out
     - +56.1
     - +21.7
     - +17.2
     - 116
     - +1.4 (route)
     - 339
   * - C
     - the same block at the west edge
     - +35.1
     - +26.0
     - +26.0
     - 378
     - not routed
     -
   * - D
     - B with macro pin edges on M5 tracks
     - +57.9
     - +5.9
     - +9.1
     - 47
     - +25.4
     - 22
   * - B'
     - D with a seam of 10.8 um between the tiers
     - +48.7
     - +11.4
     - +20.5
     - 108
     - +27.2
     - 22
   * - c1
     - B' at 8 threads, one track between abutting macros
     - +31.3
     - +14.5
     - +25.7
     - 56
     - +20.6
     - 4
   * - c2
     - c1 with two tracks between abutting macros
     - +46.1
     - +1.6
     - +4.1
     - 33
     - +13.0
     - 0
   * - c3
     - c2 with the AXI pins off the north row and a 12 um strip of rows east
       of the second-stage macros
     - +50.6
     - +48.6
     - +10.5
     - 56
     - +30.1
     - 0

Every block trial cut the overflow to a fifth of release-d's or less. Trial
C, with the block in the southwest corner, split the chain heads to its
east and north, and its overflow (378 tracks) lay over the block itself,
where wires crossing it have M6 alone. Midway between the west edge and the
keep-out the heads sit together west of the block. The seam between the
tiers did not change the overflow clearly (47 against 108 tracks between D
and B', and 33 to 56 at 8 threads), but it gave more setup at global route
(+20.5 against +9.1 ps) and fewer SLVT cells (3.4% against 5.1% after the
ECO stage) and was kept. Setup after the tree and at global route moved by
up to 40 ps between trials whose floorplans differed by tens of nanometres
(c1 and c2), so single figures at those stages say little. The routed
figures and the overflow were read together with the worst paths.

Trial B left 339 shorts and spacing faults on M4 at the pins of the
walk-context register files, whose pins stand 0.144 um apart, once the die
width moved their edges between M5 tracks (release-d's edges lay within 12
nm of a track). Pin edges on M5 tracks cured them. The snapping then left
macro backs 16 and 64 nm apart where pairs abut, which broke the 72 nm
spacing of wide M4 between the macros' blockages (22 and 4 faults), and two
tracks between them cured that.

c2's worst paths were all AXI inputs (``axi_rdata[37]`` at +13.0 ps after
the ECO stage), whose pins stood along the whole east edge, some of them
beside the north row's entry macro E7 (``axi_rdata[37]`` at y = 159.8 um).
The wire from such a pin crossed the macro to its register and loaded the input buffer with 7.7 fF (113.5 ps).
c3 keeps the AXI pins between the keep-out and the north row and leaves a
strip of rows 12 um wide between the second-stage macros and the edge. Its
worst paths are the set address to a tag macro (+30.1 ps) and ``irq_ready``
to the output skid (+33.1 ps), and the walk loop meets the cycle by +83.2
ps (+7.1 ps at sign-off in release-d).

c3 is the floorplan of commit 4940fe3. Its figures rest on the layer RC
table of release 1.1, which the release refits on this layout.

RC fixed point and the stages' port reference
---------------------------------------------

On c3's layout the layer RC table of release 1.1 lay 2.1% from a fresh fit
in M6 capacitance (0.161 against 0.158 fF/um) and within 2% elsewhere. One
round of ``make layer-rc-round`` wrote the fit and rebuilt the layout from
the clock tree (r1), and the table then lay within 2% of a fresh fit on r1
in all 12 values. Sign-off's parasitics run on r1 also timed it: setup +33.0
ps at SS (``u_lookup.c5_key[27]`` to the tracker's key compare) and hold
+9.4 ps at FF.

The correlation work of runs/correlation-r4.rst found that the clock-tree
and global-route stages pick the port reference register before any
parasitics are in, and proposed reading the constraints again on each
stage's parasitics. That change was tried on r1's table (r2). The layout
routed clean with 55 tracks of overflow, and the table still fitted within
2%, but sign-off's timer read setup +14.6 ps at SS, on the AXI input
``axi_rdata[44]``, against +33.0 ps without it. On that path the flow and
sign-off took reference registers 2.8 ps apart. The rest of the difference
lay in the port's input buffer, a hold cell (HB1xp67) that drives 10.6 fF to
the register, 140.3 ps in sign-off against 128.5 ps on the flow's own
parasitics. A trial of the same change from release-d's placement
(runs/correlation-r4.rst) passed sign-off's slack check at +45.7 ps where
release-d read +7.1 ps, with repair then working on other paths. Setup
after the tree and at global route moved by up to 40 ps between trials that
differed as little as r1 and r2, so neither trial separates the change's
own effect, and release 1.2 was built without it, with r1's figures in
hand. The stages' pick stays as release 1.1 had it.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - global route
     - overflow
     - after ECO (flow)
     - setup, sign-off's timer
     - hold, sign-off's timer
   * - r1, table refitted
     - +45.2
     - +14.0
     - 72
     - +17.8
     - +33.0
     - +9.4
   * - r2, r1 with the stages' pick on parasitics
     - +7.2
     - +5.7
     - 55
     - +29.6
     - +14.6
     - +8.4
