Flow gate hold reading
======================

At the routed stage the flow gate read the worst hold slack of route-f at
-15.7 ps, into an SRAM data pin, while sign-off's slack check passed at
+10.7 ps. On the layout of route-g (``build/h-flow``, the same DEF as
``build/route-g``) it read -13.0 ps of hold and +90.8 ps of setup, where
sign-off run final-g read +6.4 ps and +57.9 ps.

Cause
-----

The gate timed the routed layout without any wires. OpenROAD's
``extract_parasitics`` fills the database's parasitic model, but the timer
reads parasitics only from SPEF, so every net was timed as a bare pin load.
In the same session, timing before extraction and after it gave identical
figures, and the timer reported every driver as unannotated::

    PROBE none                         setup 90.8 hold -13.0
    PROBE extracted                    setup 90.8 hold -13.0
    Found 105404 unannotated drivers.

Without wires the clock tree's latency at FF fell from about 177 ps to
106 ps at the launching register, and the short data path into
``u_inval.g_way[3].u_rmap.u_macro/wd_in[15]`` lost its wire delay. Its 50 ps
macro hold time was then missed by 13.0 ps. With the extraction read, the
same path has 45.7 ps of slack.

The extraction itself agrees with sign-off's. Sign-off defines the rules'
model 0 as its process corner and sets the kit's cut resistances on the
technology's via layers, and the gate did neither, but both extract with
the kit's one rules file and a coupling threshold of 0.1 fF. The SPEF that
the gate wrote for route-g differs from sign-off's ``parasitics/SS.spef`` of
final-g only in its date line. Extraction rules, corner, coupling treatment
and via resistance are therefore ruled out.

Fix
---

At the routed stage the gate now writes its extraction to ``gate.spef``
beside the DEF and reads it back, ahead of the constraints. Sign-off also
reads the parasitics first, and the order matters because the port delays
take their reference register from the clock arrivals at the time the SDC
is read. With the SDC read first, setup read 56.8 ps rather than 57.1 ps.

.. list-table:: Worst slack on route-g's layout, functional mode
   :header-rows: 1

   * - reading
     - setup ps (SS)
     - hold ps (FF)
   * - flow gate before, no wires
     - +90.8
     - -13.0
   * - flow gate after, extraction read back
     - +57.1
     - +5.6
   * - sign-off final-g, slack check
     - +57.9
     - +6.4

The gate's worst hold is a scan path between two registers of
``u_lookup.u_events`` (+5.6 ps), and sign-off's is ``scan_in[14]`` into
``u_walker.u_arport.main_data[43]`` (+6.4 ps). The gate loads both corners
in one session with the kit's Liberty as installed, while sign-off times one
corner a session with its own copies of the register libraries, which may
account for the remaining 0.8 ps.

The gate followed sign-off on the two layouts built after the fix as well
(records in the clock-path slew run record):

.. list-table::
   :header-rows: 1

   * - layout
     - gate setup ps
     - sign-off setup ps
     - gate hold ps
     - sign-off hold ps
   * - h-flow-run1 (route-g's netlist, new clock tree)
     - +29.1
     - +28.4
     - +6.7
     - +7.8
   * - h-flow-run2 (main at 6c9af54)
     - +20.8
     - +22.0
     - +7.0
     - +8.4

The route stage's report and the first reading of the ECO stage use the
router's ``extract_parasitics`` in the same way and show the same figures
(``5_2_route.summary.rpt``: setup 90.8 ps, hold -13.0 ps). The ECO's
closing figures of +23.3 and +10.4 ps come from an estimate that the router
keeps after its incremental global route, not from extraction.

Not checked
-----------

The gate was run at the functional SDC alone, as CI runs it. The shift mode was not timed in the gate.
