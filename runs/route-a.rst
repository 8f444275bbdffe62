route-a, first routed layout
============================

The first run through clock tree, global and detailed routing and GDS, with
59 walk entries. It ran on the working tree at 11:00, while the timing fixes
later committed as 9ad051b to bd7e053 were in progress, and with the flow's
clock-tree, routing and GDS stages before they were committed, so it cannot
be rebuilt exactly from a commit. Its figures stand until the next run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ps
     - hold ps
   * - placement
     - +70.4
     - -1.2
   * - clock tree
     - +25.5
     - +10.0
   * - global route
     - +21.3
     - +10.1
   * - detailed route
     - +24.7
     - +10.0

The clock tree reaches the ``clk`` registers between 311.9 and 330.3 ps at
SS, and the port registers lie within 9.4 ps of the mean. Global routing
left 42 tracks of overflow on 42 gcell edges. The router ended with 736
violations after 7 rounds, all on M4: 398 metal spacing, 105 end-of-line
spacing, 102 end-of-line keep-out, 78 shorts and 53 corner spacing, many of
them between signal wires and the VDD straps, for example::

    violation type: Corner Spacing
        srcs: net:_025976_ net:VDD
        bbox = (227.2040, 50.3760) - (227.2210, 50.4000) on Layer M4

Extraction refused the layout because of the 78 shorts, so no sign-off run
was made on it. The router's own static drop estimate on the routed grid
was 14.1 mV on VDD (2.2% of 0.63 V) and 10.8 mV on VSS (1.7%), against 3%.
The cause of the M4 violations is the next work: the signal wiring that the
macros' M4 pins and the M4 straps leave room for.
