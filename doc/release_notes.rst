Carnelian-IRU 1.0 release notes
===============================

Release 1.0 of the block ``iru`` is commit eb75d7b. Its sign-off run and
hand-off are recorded in the runs folder's release record (release-b), and
the README's targets table gives each figure with its run.

Contents
--------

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
--------------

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
----------

These stand in signoff/pending with their best figures.

* ``kill_rate``: invalidations find every entry of their key by chain alone,
  one step a cycle, with no sweep, but a chain also holds other keys' slots
  and killed slots until they are reused. The steady bench run measured
  about 4 cycles a kill (about 21 for host entries).
* ``correlation``: the global-route estimate against sign-off's extraction
  meets the median target but not the 95% of nets within 10% or the 500
  worst endpoints within 30 ps.

Known limits
------------

* The timing models keep only the longest clock-to-output path and no
  derates, so hold at the block's outputs and the reset paths must be timed
  flat at the chip.
* SRAM timing rests on typical-only models, so every figure through a macro
  is an estimate.
* Starting utilization is 63.84% at the frozen outline, where 62% sized it
  at the RTL freeze.
