Sign-off run full-b
===================

The first whole ``signoff run signoff/iru.toml`` of the project, on the
routed layout of run route-b (flow at d303796, 59 walk entries), in both
modes. It took 67 minutes and ended SIGNOFF FAIL. Most of the failing checks
failed only because signoff/pending still listed them from before the run
("nothing fails under the pending row"); those rows were removed. The checks
that failed on the design are below.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines of the report
   * - structure
     - open
     - 4 constant outputs not listed (``axi_araddr[3:0]``); 63 unread inputs
       not listed (``cmd_data`` bits no command names, ``msi_data[31:16]``)
   * - crossings
     - open
     - 519 crossings with no ``[[crossing]]`` entry
   * - routing
     - open
     - ``rules/Metal_Spacing/M4: 4``, where the lower tag macros abut the
       upper ones
   * - ir
     - open
     - ``drop/VDD: 6.9361 % (at most 3), 48.6 mV at
       u_walker.g_way[1].u_s2data.u_macro``; ``drop/VSS: 5.2893 %``
   * - mutants
     - open
     - ``all: 60 % (at least 85), 18 of 30 caught``; ``control: 60 % (at
       least 70), 12 of 20 caught``
   * - record
     - open
     - ``runs/signoff.csv has no row for iru``

Everything else passed: lock, design, size, bench (all eleven runs then
listed), coverage (98.95% of lines, 97.90% of branches), equivalence and the
RTL comparison, gate-level simulation, placement, macros, grid, LVS, DRC
(0 markers outside the 14 rules that stock blocks break), electrical, clocks
(skew 24.3 ps, port skew 14.3 ps, clock slew 38.2 ps), parasitics, corners,
sdc, constrained, exceptions, goals and slack. Worst slack at sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ns
     - hold ns
   * - func SS
     - +0.0337 (``axi_rdata[1]`` to the read port's holding register)
     - +0.0253
   * - func FF
     - +0.2147
     - +0.0084 (``u_walker.eng_hpn[30]`` to a second-stage data macro)
   * - shift SS
     - +0.2163
     - +0.0253

Fixes that followed
-------------------

* Structure and crossings: the constant address bits and the unread reserved
  inputs are listed under ``[[allow]]`` with their reasons, and the
  crossings under ``[[crossing]]``: the FIFO's Gray pointers as
  synchronizers, the FIFO words as qualified data, the two reset pins and
  the hand-over of each domain's reset to the other. Both checks pass in
  full-c.
* Routing: the lower tag macros stand one stack gap (1.08 um) below the
  upper ones (route-c), which routes with no violation.
* IR drop: the power report showed why. Each macro's Liberty charges
  1.345 pJ on each edge of its clock pin, so every macro drew 3.1 mW in
  every cycle, 172 mW of the block's 208 mW, and the eight second-stage
  macros in the east column drew 25 mW in a few hundred square microns,
  through M5 to M8 stacks that carried about 2 mA each. The specification
  assumes 2 mW for a 256-word macro and 0.8 mW for a smaller one, which holds
  only if a macro is clocked when it is accessed. Every macro wrapper now
  gates its macro's clock with its chip enable (564586a), and the grid's
  stacks are under review in the IR record.
* Mutants: the bench gained directed cases for the survivors.
