Clock-path slew limit
=====================

Both modes' constraints now limit the slew at every pin of the clock paths
to 60 ps (``set_max_transition -clock_path``), at every corner. The
derivation is in the floorplan document. The layout of route-g was built
without that limit, and ``checks/clock_slew.tcl`` fails it at SS. Its
worst pins are ten tracker key gates on one leaf net
(``clknet_leaf_1_clk``, driven by a ``BUFx24``), whose clock pins read up
to 63.4 ps::

    clk      worst 63.4 ps at u_tracker.g_entry[58].u_key_gate.u_cell/CLK
    FAIL  every clock tree pin within its limit: 8 over u_tracker.g_entry[25].u_key_gate.u_cell/CLK 61.7 ps, ...

Cause and fix
-------------

The tree builder aimed its ``-max_slew`` of 50 ps at the register clock
pins alone. The nets above the leaves, which carry the clock gates, had no
aim of their own, and estimated wires already put the key gates at 63.0 ps after the
tree was built. With the limit in the SDC, which the flow reads before the
tree, the builder holds every net it builds to 60 ps. In a trial from
route-g's placement, the gates' worst estimate fell to 54.3 ps.

That trial moved the root buffer of ``fab_clk`` 47 um into the core, and the
wire from the pin, driven by the constraints' input driver, rose to
67.6 ps. The tree builder does not buffer that wire, and ``repair_design``
left it as well. ``repair_clock_nets -max_wire_length 20`` buffered 239
clock nets and broke the leaves (67.0 ps at registers), and moving the root
back to the pin broke the nets below it (142.8 ps). ``flow/cts.tcl`` now
inserts a ``BUFx24`` at each clock pin after the tree is built, and the
trial's worst estimate became 52.8 ps.

Runs
----

Two flows were built with the change, from scratch copies of the sources
with 4 threads. h-flow-run1 took main as it stood just before 7271f15, with
this change. Its RTL was still route-g's (564586a), and synthesis gave
route-g's netlist, so the two layouts compare directly. h-flow-run2 took main at 6c9af54, whose RTL has the new
reverse map and the narrower MSI data. Its results are in ``build/h-flow``,
and those of h-flow-run1 in ``build/h-flow-run1``.

The script's figures are on the flow gate's extraction of each final layout
(``gate.spef`` in the results folder), which equals sign-off's
``parasitics/SS.spef`` of the same layout apart from its date line (runs
h-flow-1 and h-flow-3). The kit has one set of extraction rules, so the
same file serves at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - route-g
     - h-flow-run1
     - h-flow-run2
   * - worst clock-path slew at SS, script, both modes
     - 63.4 ps (8 pins over 60 ps)
     - 50.3 ps (0 over)
     - 54.0 ps (0 over)
   * - worst clock-path slew at FF, script, both modes
     - not measured
     - 43.4 ps
     - 39.6 ps
   * - worst clock pin slew over the corners, flow's ECO report
     - 64.0 ps (10 over)
     - 54.0 ps (0 over)
     - 53.2 ps (0 over)
   * - clock tree pins judged
     - 28,603
     - 27,793
     - 29,030
   * - buffers of the ``clk`` and ``fab_clk`` trees
     - 1,591 and 110
     - 1,252 and 42, and one at each pin
     - 817 and 57, and one at each pin
   * - ``clk`` skew at the tree, estimated
     - 10.6 ps
     - 27.4 ps
     - 39.6 ps
   * - port registers of ``clk`` against the mean, slow
     - -3.7 to +5.3 ps
     - -10.7 to +9.2 ps
     - -16.4 to +14.7 ps
   * - flow gate, setup and hold
     - +57.1 and +5.6 ps
     - +29.1 and +6.7 ps
     - +20.8 and +7.0 ps
   * - sign-off's slack check, setup (func, SS) and hold (func, FF)
     - +57.9 and +6.4 ps (final-g)
     - +28.4 and +7.8 ps (h-flow-1)
     - +22.0 and +8.4 ps (h-flow-3)
   * - router violations
     - 0
     - 0
     - 0

Sign-off's electrical check, which reads the SDC's limits, found no pin
over its limit in either mode at SS, TT or FF on h-flow-run1 (run
h-flow-2). Its clock check passed on h-flow-run2 (run h-flow-4): clock pin
slew 38.6 ps at TT against 32.0 ps on route-g, port skew 15.6 ps against
its bar of 43.5 ps, and clock skew 39.2 ps. The flow's reports of h-flow-run2 read under the limit after the
tree (51.9 ps) and after the ECO (53.2 ps), but the global-route estimate
read 61.7 ps at ``clkbuf_leaf_4__028539_/A``, a buffer behind a clock
gate, which the extraction puts at 54.0 ps.

The tree builder spends more of its skew limit of 30 ps on purpose than
before (27.4 and 39.6 ps, which it counts as within the limit, against
10.6 ps), and the port registers stand further from the mean. Sign-off's
worst setup paths are port inputs on both new layouts (an AXI input into
``u_walker.u_rport.main_data[115]`` on h-flow-run1, ``cmd_valid`` into
``u_inval.fields[25]`` on h-flow-run2). On h-flow-run1, with the same
netlist as route-g, setup fell from 57.9 to 28.4 ps. A trial tree from
h-flow-run1's placement with a skew limit of 15 ps gave 17.5 ps of skew and
kept the estimated slew at 53.8 ps, but it was not routed.

Self-test
---------

The script fails where the SDC sets no clock-path limit, and with a limit
of 20 ps added to the functional SDC. Both cases were run on h-flow-run1
and its ``gate.spef``::

    selftest: clock slew fails as it should: FAIL  every clock tree pin within its limit: 26562 over ...
    selftest: clock slew without limit fails as it should: FAIL  the SDC limits clock-path slew: no set_max_transition -clock_path in ...

Not checked
-----------

The script was not run on sign-off's own SPEF files, which equal the
gate's. Neither the whole self-test of the layout figures nor a whole
sign-off run was run on either layout.
