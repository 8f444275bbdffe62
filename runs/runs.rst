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

route-b, on the committed flow at d303796 with 59 walk entries, replaced
route-a: the power via stacks over the macros and the M6 straps had taken
the only horizontal layer there, and the grid was reworked (M5 straps every
2.7 um, no M6 straps, two rows of cuts in each stack). Global route then
left 40 gcell edges over the adjusted capacity, and the router left 4 M4
spacing markers where the lower and upper tag macros meet. Sign-off's slack
check on the routed DEF (``--only slack,electrical,clocks``, before the slew
repair of d303796) passed setup at +158 ps (func, SS) and hold at +8.4 ps
(FF), while the flow's own extracted check read -29.0 ps of hold into the
walk-context write data; the difference is not yet explained. The flow's IR
estimate was 2.23% on VDD and 1.70% on VSS. Its electrical check found 42
``scan_en`` pins at 336 ps against 320 ps, and its clocks check was stopped
after 50 minutes.
