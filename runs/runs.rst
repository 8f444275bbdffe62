Carnelian-IRU runs
==================

Every run is of the full design, 34 macros, at 869.5 ps. Timing is at SS
with 5% OCV (10% on the macros, whose Liberty is typical only, so slack
through a macro is an estimate) and the specification's uncertainties; hold
is at FF. WNS and TNS are functional-mode setup, hold is the worst hold
slack, overflow is global-route overflow in tracks and DRC is the router's
count of violations. Area is standard cells and macros on the scan-inserted
netlist at the floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - place-a
     - 9fceed6, 59 walks
     - placement
     - -33.5
     - -600.6
     - +2.0 (ideal clocks)
     - not run
     - not run
     - 36,297
   * - place-b
     - the fixes of 9ad051b to bd7e053, placed before their commit; 59 walks
     - placement
     - +27.2
     - 0
     - -24.0 (ideal clocks)
     - not run
     - not run
     - 36,551
   * - route-a
     - working tree at 11:00 with those fixes in progress; 59 walks; the routing stages not yet committed
     - detailed route and GDS
     - +24.7
     - 0
     - +10.0
     - 42
     - 736
     - 36,574

place-a is the first placement that met the trial bar of -43 ps; its worst
paths and the fixes that took place-b to positive slack are in
place-timing.rst. route-a is recorded in route-a.rst. No full sign-off run
has been made yet.
