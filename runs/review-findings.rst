Release 1.2 review: AXI input delay cells and ECO hold at an entry macro
========================================================================

Both findings were traced on release-e's own databases (1.2 at 0105c48):
the routed and final layouts, the ECO stage's extraction (6_final.spef) and
sign-off's extraction (parasitics/SS.spef and FF.spef). Sign-off's timing was
repeated in OpenROAD with one corner a session, sign-off's libraries,
extraction and layout, and the committed func constraints, and it gave
sign-off's figures exactly (FF hold +6.97 ps, SS setup +38.17 ps). The
flow's view was timed in the router with flow/load.tcl, as the stages set
it up. Trials of flow changes ran the global-route, route and ECO stages of
0105c48's scripts on a copy, from release-e's 4_cts.odb. The unchanged
scripts gave release-e's figures again (9 hold cells in the ECO, hold
+10.2 ps, setup +37.9 ps, 5,119 delay cells).

AXI inputs
----------

The worst setup path at SS runs from ``axi_arready`` through the port
buffer ``input18005`` and ``hold54931``, both HB1xp67, to
``u_walker.u_arport.main_data[30]`` (+38.2 ps). At FF the same input meets
hold by +38.9 ps at ``main_data[50]`` on sign-off's extraction, and the
worst AXI input by +21.5 ps (``axi_rdata[75]``). The hold check of that
path reads::

    192.62 ^ u_tracker.g_entry[34].key[12]$_DFF_P_/CLK   (reference, early)
      0.00  192.62 ^ input external delay
    275.28   data arrival time
    220.86 ^ u_walker.u_arport.main_data[50]$_DFFE_PP_/CLK   (capture, late)
      8.00  228.86   clock uncertainty
      0.00  228.86   clock reconvergence pessimism
      7.55  236.41   library hold time
     38.87   slack (MET)

The capture register is not late in the tree. Its clock arrives at
191.92 to 220.86 ps, the reference register's at 192.62 to 224.49 ps, and
the mean of the ``clk`` registers is 208.55 ps. The 28.2 ps between the
reference's early and the capture's late arrival is the spread of the two
clock paths under the 5% derates (with the Liberty's early and late pin
capacitance), and the timer gives no reconvergence credit between a
reference pin's path and the capture path, although both share the trunk
down to ``clkbuf_2_0_0_clk``. With the derates set to 1.0 the same path
meets hold by +63.9 ps. The AXI inputs therefore need about 44 ps (28.2
spread, 8 uncertainty, 7.6 library hold) over their path from the port to
the register, which with plain cells is about 56 ps.

Sign-off times the ports the same way: its constraints are the committed
ones (``set_input_delay 0.000000 -clock clk -min -reference_pin
u_tracker.g_entry[34].key[12]$_DFF_P_/CLK`` in its effective SDC at FF),
and the specification's budget allows no minimum input delay above 0. The
flow's stages read the same constraints and differ only in the register
that they pick and the wires under it.

The port buffer came from placement's port buffering as BUFx3_SL and was
still one after the clock tree. Hold repair at global route, where only
the delay cells are free, resized it to HB1xp67 and inserted
``hold54931``, in a step that resized 125 cells and inserted 2,732 delay
cells.
In the final layout 226 of the 347 input buffers are delay cells, 131 of
them resized at the clock tree already.

Hold and setup of ``axi_arready`` with the two cells changed, on each
timer's own parasitics:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off's extraction, FF hold ps
     - sign-off's extraction, SS setup ps
     - flow, global-route estimate, hold ps
     - flow, ECO extraction, hold ps
   * - as built
     - +38.9
     - +38.2
     - +34.8
     - +42.5
   * - port buffer BUFx3_SL
     - +31.0
     - +62.6
     - +26.5
     - +34.5
   * - port buffer BUFx3_SL, ``hold54931`` removed
     - +12.0
     - +107.8 (then at ``main_valid``)
     - +7.5
     - +15.4

With all 343 delay cells of the AXI input cones made BUFx2_R, the worst
AXI input reads +9.4 ps at FF (``axi_rdata[48]``), no other hold end
changes (worst +6.97 ps), and the worst setup of the design becomes
+44.5 ps at SS.

The delay is not needed for sign-off: with a plain port buffer and no hold
cell the input meets hold by 12.0 ps at FF, more than the flow's 10 ps
margin. The global-route stage read +7.5 ps, 4.5 ps worse than sign-off,
because its estimate puts the capture register's clock 11.2 ps later than
sign-off does and the reference register's only 6.6 ps later (reference
``u_inval.host_dead[10][1]``, picked without wires). Picking the reference
again on the stage's wires gave +8.3 ps (``u_tracker.start_queue[39][8]``),
still under the margin. Repair then needed 2.5 ps and added 27 ps, because
the smallest delay cell gives 18.6 ps at FF and the port buffer's resize
another 8 ps, and the path pays 94 ps for both at SS. The cause is the
flow's hold margin applied to the port paths on the global-route estimate,
with the granularity of the delay cells. It is not a different reference
edge, and the port buffer's cell is a result of hold repair, not of port
buffering. A regular buffer serves at the port.

Two flow changes were tried on the copy and neither helped:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - buffers in hold repair
     - BUFx2, BUFx3 and BUFx4 RVT added to ``cells_hold`` (flow/cells.tcl,
       line 25)
     - Hold repair chose the same cells: ``input18005`` and ``hold54931``
       stayed HB1xp67, 5,117 delay cells, ECO setup +36.0 ps.
   * - port buffers held
     - ``set_dont_touch`` on the input buffers around hold repair in
       flow/grt.tcl (line 31)
     - ``input18005`` stayed BUFx3_SL, but repair put a delay cell
       (``hold53687``) ahead of it and another behind the OR gate. On
       OpenROAD's extraction of that layout, made as sign-off makes it,
       ``axi_arready`` read +24.8 ps at SS (was +38.2) and the worst hold
       +7.0 ps at FF.

The change that would remove the delay is in the constraints: input and
output delays counted from the mean arrival as a number
(``mean_clock_arrival``, which sign-off accepts in place of a reference
pin) carry no derate on the reference. On release-e that moves the
reference of every ``clk`` port from 192.62 to 208.55 ps for hold and from
224.49 to 208.55 ps for setup, so every ``clk`` input gains about 16 ps on
both checks. That reads the specification's port budget less strictly than now,
so it belongs to the design review and was not tried. A narrower flow
change, a hold margin at global route below 10 ps for port paths, was not
tried either.

Hold at the entry macro
-----------------------

Sign-off reads hold +7.0 ps at FF from ``u_lookup.ins_entry[96]`` to
``wd_in[96]`` of ``u_lookup.g_way[4].u_entry.u_macro``. The ECO stage read
the path at +10.4 ps on its own extraction. Timed with one corner, the
figure follows the parasitics alone:

.. list-table::
   :header-rows: 1

   * - Liberty
     - parasitics
     - path hold ps
     - worst hold ps
   * - kit's files
     - ECO's extraction (6_final.spef)
     - +10.37
     - +10.18
   * - sign-off's copies (clock-gate arc without ``when``)
     - ECO's extraction
     - +10.37
     - +10.18
   * - kit's files
     - sign-off's FF.spef
     - +6.97
     - +6.97
   * - sign-off's copies
     - sign-off's FF.spef
     - +6.97
     - +6.97

The clock gate's arc, the macro's Liberty and its clock pin (26.04 against
25.94 fF on the buffer that drives it) account for nothing. Along the
capture clock, sign-off's arrival grows in the wires of the trunk and in
the cell delays that their slower edges give:

.. list-table::
   :header-rows: 1

   * - pin
     - ECO ps
     - sign-off ps
     - difference ps
   * - ``clkbuf_0_clk/Y``
     - 41.59
     - 41.46
     - -0.13
   * - ``clkbuf_1_0_0_clk/A`` (wire 13.07 against 14.33)
     - 54.66
     - 55.79
     - +1.13
   * - ``clkbuf_2_0_0_clk/Y``, last pin shared with the launch
     - 97.87
     - 99.68
     - +1.81
   * - ``clkbuf_4_5__f_clk/A`` (wires 6.19 and 6.41 against 6.69 and 7.23)
     - 127.92
     - 131.15
     - +3.23
   * - ``clkbuf_leaf_13_clk/Y``
     - 174.27
     - 178.72
     - +4.45
   * - clock gate ``CLK`` (wire 11.51 against 11.83)
     - 185.77
     - 190.54
     - +4.77
   * - clock gate ``GCLK`` (arc 15.96 against 15.99)
     - 201.74
     - 206.54
     - +4.80
   * - macro ``clk``
     - 226.70
     - 231.52
     - +4.82

The launch clock arrives 2.74 ps later in sign-off, the data path is
1.44 ps faster, and reconvergence credit is 0.12 ps larger, which leaves
the 3.40 ps. The trunk nets carry nearly the same total capacitance in both
files, but the router's extraction places it differently along the
resistance. From driver to load, the Elmore delay of ``clknet_4_5__f_clk``
is 6.35 ps against 7.24 ps at 12.8 fF in both, that of ``clknet_0_clk``
11.99 against 13.62 ps (14.6 and 15.2 fF), and that of
``clknet_3_3_0_clk`` 4.17 against 5.11 ps (19.4 and 20.6 fF). Over the
whole layout sign-off's file has less capacitance (median 0.857 of the
router's per net, 0.836 on clock nets), and the 37 clock nets over 10 fF
match at the median (1.009).

Both extract with the kit's rules, but with different engines: the router
with its own (947,282 couplings), sign-off with OpenROAD's (1,883,237
couplings, grounded under 0.1 fF). None of the router's extraction
settings brings it to sign-off's figure. Sign-off's coupling threshold,
OpenROAD's default reach and context depth for coupling, and exact pricing
of every net left the file and the path as they were (+10.41 ps). Three
older versions of the router's engine read +9.55 ps (486,810 couplings)
and a fourth +10.41 ps. Note also that OpenROAD with both
corners in one session and this SPEF read once reads the path at +4.61 ps,
so the flow's figure cannot be repeated in such a session.

The smallest change that gives the ECO sign-off's arrival is to repair
hold on OpenROAD's extraction of 5_2_route.def, made as sign-off makes it
(the kit's rules, model 0, the cut resistances of sign-off's drop
analysis), where a make rule supplies it:

.. code-block:: diff

    --- a/flow/eco.tcl
    +++ b/flow/eco.tcl
    @@ -10,4 +10,11 @@
     source $kit_rc
    -extract_parasitics -ext_model_file $kit_rcx_rules
    -write_spef $::env(RESULTS)/5_2_route.spef
    -read_spef $::env(RESULTS)/5_2_route.spef
    +if {[info exists ::env(ECO_SPEF)]} {
    +    read_spef $::env(ECO_SPEF)
    +} else {
    +    extract_parasitics -ext_model_file $kit_rcx_rules
    +    write_spef $::env(RESULTS)/5_2_route.spef
    +    read_spef $::env(RESULTS)/5_2_route.spef
    +}

This was not run. Until then the hold margin covers the difference: 3.4 ps
here of the 10 ps, and 2.0 to 4.8 ps on earlier releases, which with the
4 to 6 ps that the margin is meant for comes to at most 10.8 ps.

Not checked
-----------

No fix of either finding was carried through sign-off. The constraints
change, a lower margin at global route and the ECO on OpenROAD's
extraction were not run. The trials' layouts were timed on OpenROAD's
extraction made in the same way as sign-off's, not by the sign-off
command. Slacks through the macros rest on their typical-only Liberty and
are estimates. The shift mode was not timed.
