Hand-off views of the baseline layout (handoff-a)
=================================================

``make handoff`` was run on a copy of the baseline results of route-g's flow,
whose netlist and DEF are byte for byte those of route-g, which passed the
whole sign-off run final-g. The GDS was streamed again from that DEF. The
SPEF is sign-off's extraction of the same DEF (``signoff run --only
parasitics``, which passed). It
wrote the ten views and the flow library in about half an hour with two
jobs of two threads, and every read-back passed. ``make handoff-selftest`` then
broke each view in turn in a copy, and each read-back failed for the planted
reason (12 minutes, four read-backs at a time).

Views and read-backs
--------------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - read back by
     - result
   * - ``iru.gds``
     - copy of the flow's ``6_final.gds`` (KLayout's merge)
     - KLayout, beside the LEF
     - one top cell of 282.96 x 217.62 um, 350 cells, every cell but the
       macros with a layout, no shape on M1 to M4 in the keep-out, a label
       at each of the 702 LEF pins
   * - ``iru.lef``
     - OpenROAD's ``write_abstract_lef`` on the DEF, then trimmed
     - KLayout, with the kit's technology LEF
     - 702 signal pins, each on its floorplan edge and layer (M5 north and
       south, M6 east and west), VDD and VSS on the M9 mesh (35 straps
       each), obstructions on M1 to M8, none on M1 to M4 in the keep-out
   * - ``iru.v``
     - OpenROAD's ``write_verilog`` from the DEF, without the cells that
       have no signal pin
     - sta, with both extractions and both SDC files
     - every instance linked to Liberty, every loaded driver annotated,
       every port slack as below
   * - ``iru_physical.v``
     - the same, with every cell and the supply pins
     - sta
     - 227,574 instances as in the DEF, 125,649 of them fill, decap and
       taps on VDD and VSS alone
   * - ``iru_SS.spef``, ``iru_FF.spef``
     - copies of sign-off's extraction, taken only where sign-off's exported
       DEF equals the flow's
     - sta, with the netlist
     - every driver with a load annotated
   * - ``iru_func.sdc``, ``iru_shift.sdc``
     - the committed constraints in one file, port delays as numbers
     - sta, with the netlist and extraction at SS and FF
     - every port's setup and hold slack equal to the committed
       constraints' within 0.001 ps, 1,224 port slacks in each mode and
       corner
   * - ``iru_SS.lib``, ``iru_FF.lib``
     - OpenSTA's ``write_timing_model`` in OpenROAD, one corner a session,
       functional mode, without the driving cells
     - sta, as the one instance of a top
     - 702 pins, ``clk`` and ``fab_clk`` clocks, every port that the
       netlist times also timed by the model (see below for the figures)

The flow library is copied beside the views: the kit set-up that
``flow/tech.tcl`` writes, the cell lists, the layer RC table and the stage
margins.

Port delays
-----------

The committed constraints count each port delay from one register's clock
pin, the one nearest the mean arrival (``at_mean_arrival``). The timer takes
that pin's late arrival for ``-max`` and its early arrival for ``-min``. The
hand-off files write those arrivals out per corner and choose them by a
``corner`` variable (SS when unset). Both modes count from the same registers.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean ps
     - register
     - late ps
     - early ps
   * - ``clk``
     - SS
     - 322.854
     - ``u_lookup.u_port.main_data[30]``
     - 346.157
     - 299.552
   * - ``clk``
     - FF
     - 199.863
     - ``u_lookup.u_interrupts.g_entry[7].stored[10]``
     - 214.985
     - 184.742
   * - ``fab_clk``
     - SS
     - 196.806
     - ``u_intake.g_word[3].stored[27]``
     - 212.510
     - 181.094
   * - ``fab_clk``
     - FF
     - 116.811
     - ``u_intake.g_word[1].stored[24]``
     - 125.651
     - 107.980

The reference runs read the committed constraints in OpenROAD, as sign-off
does, and give its figures: setup +57.915 ps (func, SS), hold +6.405 ps (func
and shift, FF) and setup +276.333 ps (shift, SS), against 0.057915, 0.006405
and 0.27633 ns in final-g.

Timing models
-------------

The models come within the allowed 40 ps of the flat netlist on setup at
every clocked port, and are further off elsewhere (model slack less flat
slack, ps):

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - FF
     - cause
   * - inputs, setup
     - up to +27.4
     - up to +16.4
     - the model has no derates inside
   * - inputs, hold
     - up to +25.3
     - up to +15.1
     - the same
   * - outputs, setup
     - down to -33.1
     - down to -14.8
     - longer clock-to-output arcs than the flat paths
   * - outputs, hold
     - up to +218.9
     - up to +139.4
     - the model keeps only the longest clock-to-output path of each port
   * - ``rst_n``, ``fab_rst_n``
     - up to +308.6
     - up to +195.2
     - their bound ignores clock latency, and the model's arcs contain it

Hold at the outputs and the reset bounds can therefore not be judged on the
models: at the chip they must come from the netlist and SPEF.

Cause and fix
-------------

The first runs showed four faults, each mended before the figures above:

- KLayout ends a script's ``SystemExit`` with a message with status 0, so
  the layout read-back passed an abstract with an obstruction in the
  keep-out (the self-test found it). The script now exits 1, and every
  hand-off step fails when it wrote no result.
- OpenSTA passes no clock edge through the kit's clock gates while
  ``scan_en`` holds SE at 1, because their clock arcs carry a ``when``
  condition. With the kit's Liberty, shift mode timed 992 port slacks
  instead of 1,224 and read setup +657.7 ps against sign-off's +276.3 ps.
  The sessions read the sequential libraries from a copy without that
  condition, as sign-off does.
- ``write_abstract_lef`` wrote the keep-out's routing blockages as
  obstructions on M1 to M4, the supply pins as every special wire, and the
  cells' implant layers. The hand-off removes the blockages from the
  session's database, gives VDD and VSS only their M9 shapes, and keeps
  obstructions on M1 to M8.
- The flow's ``6_final.v`` still holds the 125,649 fill, decap and tap cells,
  because the ECO removes only cells with Liberty. Both hand-off netlists are
  therefore written from the DEF.

Self-test
---------

.. list-table::
   :header-rows: 1

   * - broken view
     - read-back
     - failed with
   * - LEF, an M2 rectangle in the keep-out
     - layout
     - ``1 obstructions on M2 in the keep-out``
   * - LEF, ``irq_valid`` on M6
     - layout
     - ``irq_valid at (127.404, 217.578) on M6, expected the top edge on M5``
   * - GDS cut at 1 MB
     - layout
     - ``Unexpected end-of-file``
   * - physical netlist, one decap dropped
     - netlist
     - ``the physical netlist and the layout differ in instances``
   * - netlist, one output buffer BUFx2 made BUFx12f
     - timing, func SS
     - ``2 of 1226 slacks differ: {axi_araddr[13] max +13.282}
       {axi_araddr[13] min -13.551}``
   * - SDC, SS late arrival of ``clk`` 1 ps later
     - timing, func SS
     - ``496 of 1226 slacks differ``
   * - SPEF, ``axi_rdata[5]`` left out
     - timing, func SS
     - ``1 loaded drivers without parasitics: {axi_rdata[5]}``
   * - model, arcs of ``irq_valid`` taken out
     - Liberty, SS
     - ``1222 slacks against 1224 in the reference``, ``irq_valid max
       unconstrained``

What went unchecked
-------------------

The GDS is read back by KLayout, the program that merged it, and only
checked against the LEF's pins, the die and the keep-out. The LEF's
obstructions are checked against the keep-out alone, not against every shape
of the GDS. 646 of the 702 pins lie under an obstruction of their own
layer, as in the kit's macro abstracts, which OpenROAD's router reaches.
There is no timing model of the shift mode. The views will change with the
next layout, and ``make handoff`` must then follow a sign-off run of it,
since it takes only an extraction of the very DEF it reads.
