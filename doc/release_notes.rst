Carnelian-IRU release notes
===========================

Release 1.0.1
-------------

Release 1.0.1 of the block ``iru`` is commit 3a35dc1. It keeps the RTL and
the synthesized netlist of 1.0, and changes the flow and the hand-off
views. Its layout was rebuilt and signed off from a clean checkout with an
empty build folder (release-c in the runs folder): SIGNOFF PASS in both
modes, 27 checks, setup +25.6 ps at SS and hold +9.1 ps at FF.

Changes
~~~~~~~

* The ECO stage times and repairs hold on the routed layout's extraction,
  written to SPEF and read back ahead of the constraints, and its setup
  check reads the same extraction. In 1.0 the repair ran on a placement
  estimate. The route and ECO stages give their closing figures on the
  extraction, and the hold repair mends only the ends that miss its margin.
* The router's timer reads as sign-off's: output budgets with a reference
  pin count from that pin's late arrival at SS and early arrival at FF, and
  each input of a gate is timed alone. On the same parasitics the two
  timers now agree within 3.4 ps, where 1.0 differed by up to 56 ps.
* The timing models are made for their own checks. The SS model carries
  the longest clock-to-output paths with setup and recovery, the FF model
  the shortest with hold and removal, and each is held within 40 ps of the
  flat netlist and never optimistic on its own check. The reset pins have
  recovery and removal arcs that contain the tree's latency.
* The bench has bound checks on the indices of the arrays whose size is
  not a power of two, run beside sign-off's bench in CI. Ruled comment
  lines were removed from the RTL, which leaves the netlist unchanged.
* CI starts from a fresh, empty build folder and runs its source checks
  side by side.

Use
~~~

Time setup and recovery with the SS model and hold and removal with the FF
model, at a cell derate of 1.0, since the arcs hold the block's on-chip
variation. Neither model is safe for the other corner's check. The
integration notes give the figures.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: as in 1.0, about 4 cycles a kill in the steady bench run
  (about 21 for host entries). The reverse map's third design, which
  splices killed slots out of their chains, is specified, reviewed and
  model-checked, and its RTL is not yet written.
* ``correlation``: the median target is met, but 75.4% of nets lie within
  10% (target 95%) and 57 of the 500 worst endpoints are more than 30 ps
  apart, worst 57.1 ps, now all from parasitics rather than the timers.

Release 1.0
-----------

Release 1.0 of the block ``iru`` is commit eb75d7b. Its sign-off run and
hand-off are recorded in the runs folder's release record (release-b), and
the README's targets table gives each figure with its run.

Contents
~~~~~~~~

* RTL of the nested interrupt remapping unit: intake FIFO across
  ``fab_clk`` and ``clk``, the shadow cache of 2,048 entries with a 6-cycle
  hit, 59 walk entries (``WALK_ENTRIES``), the walker with its second-stage
  cache, the composer, and the invalidation engine with the reverse map of
  doubly linked chains, which finds every entry of an invalidated key by its
  chains without a sweep.
* The testbench of twelve runs with its reference model, the two Murphi
  protocol models, and the specification, interface, floorplan, integration
  and flow library documents.
* Constraints for the ``func`` and ``shift`` modes, with a 60 ps clock-path
  slew limit in both.
* The flow from synthesis through placement, clock tree, global and
  detailed routing and a post-route ECO stage to the merged GDS, at the
  frozen outline of 282.96 x 217.62 um, with the layer RC table at its fixed
  point on this layout.
* The sign-off configuration (signoff/iru.toml with the locked limits) and
  the project's own scripts of ``make signoff``: scan shift of all 16 chains,
  four-state reset, RC fit, correlation, SLVT share, outline and
  utilization, and clock-path slew.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes these from the final layout into
``build/iru/handoff``. None is committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``iru.gds``
     - merged layout, as sign-off reads it
   * - ``iru.lef``
     - abstract with pins on their edges and layers, M1 to M7 obstructions
       as routed, supply pins, and the keep-out open on M1 to M4
   * - ``iru_SS.lib``, ``iru_FF.lib``
     - timing models of the functional mode
   * - ``iru.v``, ``iru_physical.v``
     - final netlist without and with the physical-only cells
   * - ``iru_SS.spef``, ``iru_FF.spef``
     - sign-off's extraction of the final layout
   * - ``iru_func.sdc``, ``iru_shift.sdc``
     - stand-alone constraints with the port delays as numbers for the
       final tree
   * - ``flow/``
     - the flow library: technology set-up, cell lists, layer RC table and
       stage margins

Each view is read back by a tool other than its writer, and ``make
handoff`` fails when a read fails. The integration notes describe each view
and what was not checked.

Open items
~~~~~~~~~~

These stand in signoff/pending with their best figures.

* ``kill_rate``: invalidations find every entry of their key by chain alone,
  one step a cycle, with no sweep, but a chain also holds other keys' slots
  and killed slots until they are reused. The steady bench run measured
  about 4 cycles a kill (about 21 for host entries).
* ``correlation``: the global-route estimate against sign-off's extraction
  meets the median target but not the 95% of nets within 10% or the 500
  worst endpoints within 30 ps.

Known limits
~~~~~~~~~~~~

* The timing models keep only the longest clock-to-output path and no
  derates, so hold at the block's outputs and the reset paths must be timed
  flat at the chip.
* SRAM timing rests on typical-only models, so every figure through a macro
  is an estimate.
* Starting utilization is 63.84% at the frozen outline, where 62% sized it
  at the RTL freeze.
