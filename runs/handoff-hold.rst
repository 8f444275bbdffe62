Timing models for hold and the resets (handoff-hold)
====================================================

The release's Liberty models were held to the flat netlist on setup alone,
within 40 ps either way. Each model came from
the model writer alone (``write_timing_model``, the same command in the
router and in OpenROAD, which has no option for early arcs). It keeps the
longest clock-to-output path of each output, writes the input checks
without the block's derates, and turns the resets' bound into a setup arc
without a removal arc. Read back as the one instance of a top, the release-b
models read hold at the outputs up to 105.9 ps optimistic at FF and 177.7 ps
at SS, input setup up to 34.6 ps optimistic at SS, and left removal of the
resets untimed. On the baseline layout (handoff-a) the same models read
218.9 ps (SS) and 139.4 ps (FF) at the outputs and 308.6 ps at the resets.

``make handoff`` was run again, from a clean export of f4cab56 with these
changes, on a copy of release-b's results (build folder ``h6-handoff``):
release-b's DEF, netlist and extraction, and constraints equal to those of
eb75d7b. It took 48 minutes at four threads a session, and every read-back
passed.

Cause and fix
-------------

Liberty gives an arc one table for early and late paths. A test library with
two ``rising_edge`` groups on the same clock-to-output arc (100 and 50 ps)
was read by OpenSTA, which timed both the early and the late path with the
first table (98.9 ps at the test load). One file cannot therefore carry the
shortest path beside the longest, and each corner's model is made for its
own check: the SS model for setup and recovery, the FF model for hold and
removal.

``flow/handoff/arcs.tcl`` now rewrites every port's arcs in the model's own
session after the writer has run. It times each clock alone, with no
uncertainty and every port delay at zero, so that each port's slack gives
its arc directly: the input checks with the block's derates, the
clock-to-output tables at each of the writer's seven loads (longest paths
at SS, shortest at FF, rise and fall), and recovery and removal of
``rst_n`` against ``clk`` and of ``fab_rst_n`` against ``fab_clk``, timed
as clocked inputs so that the tree's latency is in them. The arcs hold the
block's 5% OCV, so the read-back times the model's instance with a cell
derate of 1.0.

The session times the ports without drivers, while a top's driver sees the
model's lumped pin capacitance and the netlist's sees an RC net. Without a
margin the models were up to 8.1 ps optimistic on setup at SS
(``msi_did[8]``) and 1.6 ps on hold at FF. Every arc is therefore made 10 ps
more pessimistic (``HANDOFF_MODEL_MARGIN``). A first attempt that timed
with the drivers and took their delay at the first load out of the arcs
failed: the top's ``BUFx4`` took 24.8 ps into the 12.4 fF of the model's
``clk`` pin and port load, against 13.1 to 15.6 ps in the netlist, so the
outputs read 8 to 13 ps pessimistic and removal up to 18.3 ps optimistic at
SS. It was dropped.

The read-back holds each model on its own check, within the 40 ps of setup
and never optimistic (no more than 0.001 ps above the flat slack). The resets
are timed in every reference and read-back run a second time as clocked
inputs of each clock, under the names ``rst_n@clk`` and
``fab_rst_n@fab_clk``. Their bound without latency (434.75 ps) cannot be
held by a model and is only reported.

Results
-------

Model slack less flat slack, ps, least and most over the ports, on
release-b's layout. Before is the release-b models, read back by this
run's read-back on a top with the constraints' derates, as release-b read
them. After is this run.

.. list-table::
   :header-rows: 1

   * - model
     - check
     - before
     - after
   * - SS
     - setup (own check)
     - -33.7 to +34.6
     - -13.5 to -1.9
   * - SS
     - recovery (own check)
     - +12.3 to +27.9
     - -10.8 to -7.5
   * - SS
     - hold
     - +7.7 to +177.7
     - -14.5 to +232.7
   * - SS
     - removal
     - no arc
     - -10.2 to -6.7
   * - FF
     - hold (own check)
     - +4.8 to +105.9
     - -11.4 to -8.4
   * - FF
     - removal (own check)
     - no arc
     - -10.2 to -8.8
   * - FF
     - setup
     - -15.0 to +19.4
     - -11.4 to +153.5
   * - FF
     - recovery
     - +6.7 to +16.9
     - -10.4 to -9.1

The SS model's hold and the FF model's setup are optimistic at the outputs
now, by up to 232.7 and 153.5 ps, because each model carries one
clock-to-output path. Under their bound without latency the resets read
+149.5 to +301.3 ps (SS) and +85.5 to +187.7 ps (FF), against +169.3 to
+339.9 and +101.2 to +215.0 before. The read-back lines::

    iru_SS.lib at SS: 1228 port slacks compared, setup and recovery within 40 ps and never
      optimistic, differences (input,max -13.472 to +0.000, input,min -14.467 to +0.000,
      unclocked,max +149.508 to +301.274, output,max -12.289 to -7.272, output,min +78.091 to
      +232.667, recovery -10.763 to -7.475, removal -10.208 to -6.682)
    iru_FF.lib at FF: 1228 port slacks compared, hold and removal within 40 ps and never
      optimistic, differences (input,max -11.400 to +0.000, input,min -11.437 to +0.000,
      unclocked,max +85.463 to +187.716, output,max +48.468 to +153.483, output,min -10.352 to
      -8.363, recovery -10.422 to -9.085, removal -10.186 to -8.764)

The +0.000 of the inputs is ``scan_en``, which the functional mode holds at
0, so that neither side times it. The figures in the table leave it out.
With the margin, the FF model gives ``rst_n`` a recovery of -53.1 ps and a
removal of 135.3 ps, and ``fab_rst_n`` -80.1 and 122.0 ps. The removal is
large because the synchronizers' clock arrives about 200 ps after the pin.

Self-test
---------

``make handoff-selftest`` gained two cases, each in the FF model, and all
ten read-backs failed for their planted reason (about 8 minutes, four at a
time):

.. list-table::
   :header-rows: 1

   * - broken view
     - read-back
     - failed with
   * - FF model, every clock-to-output value of ``irq_valid`` 20 ps
       longer
     - Liberty, FF
     - ``1 of 1228 slacks differ: {irq_valid min +10.649 optimistic}``
   * - FF model, removal of ``fab_rst_n`` 20 ps shorter
     - Liberty, FF
     - ``1 of 1228 slacks differ: {fab_rst_n@fab_clk min +9.814
       optimistic}``

Both breaks stay within the 40 ps bound, so only the rule that a model is
never optimistic stops them. The older case that takes the arcs of
``irq_valid`` out of the SS model now fails with ``1226 slacks against
1228 in the reference`` and ``irq_valid max unconstrained``.

What went unchecked
-------------------

No top level was built. The models were read back with the constraints'
``BUFx4`` drivers and loads only, so the 10 ps margin is shown for those.
A top with weaker drivers should time the ports flat or add its own margin.
The shift mode still has no model. The reset assertion paths to the outputs
are not clocked and are not in the models.
