Layer RC table at a fixed point
===============================

``tech/iru_layer_rc.tcl`` holds the resistance and capacitance per um of M2
to M7 that the clock tree and the global-route stage estimate with. It is
fitted to sign-off's extraction of a routed layout, and that layout was
built with the table before it. The table is at its fixed point when a
fresh fit on the layout that it built lies within 2% of it in every value,
which ``make rc-fit`` judges.

One round is ``make layer-rc-round``: the fit of the last layout is written
to the table, the layout is built again from the clock tree on, sign-off's
``parasitics`` check extracts it into ``$(SIGNOFF_OUT)``, and ``make rc-fit``
fails while the drift is over 2%. The round is repeated until it passes,
and the table is committed then.

Routed lengths
--------------

The table of route-b was fitted on routed lengths. A fresh fit on route-f
differed by up to 5.9%, and one on route-g's layout (h-corr-0) by up to 2.9%
(M5 0.1477 against 0.1441 fF/um, M6 0.1529 against 0.1499, M7 0.1657
against 0.1610). The fit of h-corr-0 was taken as the table, and h-corr-1
was built with it. A fresh fit on h-corr-1 then differed from it by 4.3%::

    FAIL  committed table tech/iru_layer_rc.tcl within 2% of the fit: M2 C 0.186 against 0.178,
          M4 C 0.177 against 0.184, M5 C 0.144 against 0.148, M7 C 0.161 against 0.164

The drift grew instead of shrinking. M2 fell by 4.3% and M4 rose by 4.2%,
while both fits matched the nets about equally (47.3% and 43.5% of nets
within 10%). M2 and M4 are both horizontal, and a net that has wire on one
mostly has it on the other, so the fit tells their values apart only
weakly, and each build of the same netlist moves them by a few per cent.
Resistance was stable, within 0.3% in every layer.

h-corr-1 also missed setup at sign-off's extraction (-5.2 ps in the
correlation check at ``u_walker.u_rport.main_data[2]``), on an AXI read
data input that the ECO stage's hold repair had padded with three delay
cells. The table change itself was 1 to 3%, and the same flow had given
+55.7 ps on h-corr-0, so the ECO's hold repair on input paths makes the
final slack vary by tens of ps from one build to the next.

Fit on the estimate's lengths, held toward the kit
--------------------------------------------------

Two changes followed. Capacitance is now fitted on each net's lengths by
layer in the global-route estimate, which the table serves (attempt 2 of
the correlation record). Resistance stays on the routed lengths. Each
capacitance is held toward the kit's value of its layer times a scale
common to all layers, with a tenth of an average layer's own weight in the
normal equations. Fitted so, the three builds of one netlist agree within
1.6%, and the fit still matches 56.7% of nets within 10% on its own
lengths, against 57.3% without the hold.

.. list-table:: Capacitance fitted on estimated lengths and held toward the kit, fF/um
   :header-rows: 1

   * - layer
     - kit
     - h-corr-0
     - h-corr-1
     - h-corr-2
   * - M2
     - 0.1845
     - 0.1652
     - 0.1672
     - 0.1662
   * - M3
     - 0.1540
     - 0.1382
     - 0.1403
     - 0.1391
   * - M4
     - 0.1894
     - 0.1687
     - 0.1712
     - 0.1697
   * - M5
     - 0.1716
     - 0.1533
     - 0.1557
     - 0.1548
   * - M6
     - 0.1761
     - 0.1548
     - 0.1559
     - 0.1558
   * - M7
     - 0.1470
     - 0.1337
     - 0.1356
     - 0.1347

Without the hold, the same fits put M7 at 0.157 and M5 at 0.149, and moved
by up to 3.9% between h-corr-0 and h-corr-1, although the nets' fitted
capacitance hardly differs: on h-corr-0 the median ratio is 1.022 without
the hold and 1.011 with it.

h-corr-2 was built with the fit of h-corr-0 on estimated lengths, before
the hold was added.

Rounds on the reverse-map RTL
-----------------------------

The fit of h-corr-2 on estimated lengths, held toward the kit, was taken
as the table, and h-corr-3 was built with it from main at 1e3c9c0, which
has the new reverse-map RTL at the frozen outline (91,537 cells after
synthesis). Sign-off's extraction ``build/signoff/h-corr-3`` and a fresh
fit gave::

    Layer RC fitted to 14145 routed nets of 20.0 um and more: capacitance on their lengths by layer in
    the global-route estimate, resistance on their routed lengths
    fit residual, capacitance on estimated lengths: median ratio 1.002, 56.9% of nets within 10%
    pass  committed table tech/iru_layer_rc.tcl within 2% of the fit: all 12 values
    RC FIT PASS

.. list-table:: Table of h-corr-3 against the fresh fit of its layout
   :header-rows: 1

   * - layer
     - R table ohm/um
     - R fit ohm/um
     - C table fF/um
     - C fit fF/um
     - largest drift
   * - M2
     - 30.62
     - 30.66
     - 0.1662
     - 0.1669
     - 0.4%
   * - M3
     - 32.30
     - 32.37
     - 0.1391
     - 0.1401
     - 0.7%
   * - M4
     - 18.56
     - 18.49
     - 0.1697
     - 0.1706
     - 0.5%
   * - M5
     - 19.17
     - 19.14
     - 0.1548
     - 0.1566
     - 1.2%
   * - M6
     - 11.93
     - 11.93
     - 0.1558
     - 0.1561
     - 0.2%
   * - M7
     - 12.69
     - 12.69
     - 0.1347
     - 0.1352
     - 0.4%

The committed table is the fit of route-h0 (the same RTL built with
route-b's table and extracted by sign-off in ``h0-par``), which lies within
1.6% of h-corr-3's table in every value. route-h1 was
built with it, and a fresh fit on route-h1 with sign-off's extraction
``build/signoff/h1-par`` (figures in ``build/h-corr-4/figures``) gave::

    Layer RC fitted to 14193 routed nets of 20.0 um and more: capacitance on their lengths by layer in
    the global-route estimate, resistance on their routed lengths
    fit residual, capacitance on estimated lengths: median ratio 1.002, 58.4% of nets within 10%
    pass  committed table tech/iru_layer_rc.tcl within 2% of the fit: all 12 values
    RC FIT PASS

.. list-table:: Committed table against the fresh fit of route-h1
   :header-rows: 1

   * - layer
     - R table ohm/um
     - R fit ohm/um
     - C table fF/um
     - C fit fF/um
     - largest drift
   * - M2
     - 30.92
     - 30.60
     - 0.1677
     - 0.1674
     - 1.0%
   * - M3
     - 32.45
     - 32.36
     - 0.1413
     - 0.1404
     - 0.7%
   * - M4
     - 18.40
     - 18.51
     - 0.1717
     - 0.1710
     - 0.6%
   * - M5
     - 19.12
     - 19.13
     - 0.1567
     - 0.1566
     - 0.1%
   * - M6
     - 11.95
     - 11.93
     - 0.1570
     - 0.1573
     - 0.2%
   * - M7
     - 12.66
     - 12.67
     - 0.1367
     - 0.1354
     - 1.0%

The table is thus at its fixed point on both layouts of the reverse-map RTL
that were built with a table of this kind, and the rc_fit row leaves
signoff/pending.

h-corr-3 routed with no router violation and met hold (+10.0 ps), but the
flow's own timing after the ECO read -12.8 ps of setup, where the
correlation check's timing of sign-off's extraction reads +24.1 ps. Its
global route left 214 tracks of overflow on 204 gcell edges, route-h0 189
with route-b's table and route-h1 168 with the committed one, so the new
RTL routes so whatever the table.

What was not checked
--------------------

The fixed point was met once, on h-corr-3; a later RTL or flow change needs
another round (``make layer-rc-round``) on the final layout. The drift
figures rest on sign-off's SS extraction alone, as the kit has one set of
extraction rules. Whole sign-off was not run on h-corr-1 to h-corr-3.
