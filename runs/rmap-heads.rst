Chain heads at four bucket counts
=================================

The third reverse map needed the cost of its chain heads before a bucket
count could be chosen. The heads were synthesized alone, as release 1.0
builds them (12 flops and a clock gate a head, one read select and one
write decode a class), with the flow's synthesis settings and cell lists,
in ``build/h6-spec``. The module and its script stay in that folder, since
they are a measurement and not part of the design.

The first four runs gave the period in nanoseconds to a library whose unit
is the picosecond, so synthesis aimed at a clock of 0.87 ps, upsized the
read selects and gave 5,377 to 44,013 cells. The runs were repeated with
the period of 869.5 ps, as the block's constraints give it.

.. list-table::
   :header-rows: 1

   * - buckets a class
     - cells, clock of 0.87 ps
     - cells, clock of 869.5 ps
     - registers
     - area (um2, before the scan swap)
     - head read slack, synthesis's estimate
   * - 128
     - 6,219
     - 5,377
     - 3,151
     - 1,241.1
     - 11 ps
   * - 256
     - 11,842
     - 10,487
     - 6,227
     - 2,452.7
     - 9 ps
   * - 512
     - 22,400
     - 20,684
     - 12,375
     - 4,865.4
     - 3 ps
   * - 1,024
     - 44,013
     - 41,546
     - 24,667
     - 9,730.2
     - 5 ps

Each run holds 79 registers of its own around the heads, which cancel in
the differences. With the scan flops' size the increase over 128 buckets
is 1,436 um2 at 256, 4,297 at 512 and 10,058 at 1,024, and a class costs
half of its count's figure. Carnelian-IRU floorplan, clocking and power
(section Chain heads) sets these against the cell limit, the scan chains
and the starting utilization at the frozen outline, and takes 256 buckets
for the page class and 128 for the host class.

Not checked: the rest of the new engine, which is estimated there, and any
placed timing of the head read, which synthesis alone cannot give.
