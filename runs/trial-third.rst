Layout trial of the third reverse map
=====================================

The RTL of the third reverse map at 6a70b5a was taken through the flow to
the routed ECO stage and the GDS at the frozen outline, in a scratch copy of
the repository whose only change raised the scan stitch's limit from 2,000
to 2,100 flops a chain. The real flow stops at the scan stitch, since the
15 ``clk`` chains would hold 2,005 or 2,006 flops each (30,082 in all), over
the plan's 2,000 (design review B4). The trial was made to see whether the
new engine's macro inputs, the walk's loop and the doubled page heads fit
the core and the clock. Its database was not kept, and it was not signed
off. 6a70b5a's engine was later taken back to ff23883's (1248809), whose
bench flushes in no run, and its cells differ from ff23883's by 1.1%.

.. list-table::
   :header-rows: 1

   * - figure
     - release-c (1.0.1)
     - third reverse map, trial
   * - cells after synthesis
     - 91,537
     - 109,475
   * - registers
     - 26,202
     - 30,604
   * - starting utilization (cells and macros, core less keep-out)
     - 63.84%
     - 68.63%
   * - utilization after the ECO stage
     - 65.0% (at global route)
     - 69.8%
   * - global-route overflow, tracks
     - 175
     - 56
   * - functional setup at global route, ps
     - +27.1
     - +37.2
   * - functional setup after the ECO stage, ps (flow)
     - +18.6
     - +44.5
   * - hold after the ECO stage, ps (flow)
     - +10.3
     - +10.0
   * - walk loop, macro read to the next macro's address, ps
     - +37.5
     - +45.2
   * - detailed-route violations
     - 0
     - 0

The walk loop's path after the ECO stage::

    Startpoint: u_inval.g_way[0].u_rmap.u_macro
    Endpoint: u_inval.g_way[3].u_rmap.u_macro
      u_inval.g_way[0].u_rmap.u_macro/rd_out[16] (fakeram_256x64)  239.8 605.0
      ... five gates of way and class select, two hold buffers
      u_inval.g_way[3].u_rmap.u_macro/addr_in[2] (fakeram_256x64)       1080.7
                                  45.2   slack (MET)

Release 1.0's worst setup path ran from the engine's state register through
15 levels to a reverse-map macro's address. In the trial no path into a
reverse-map macro but the walk's loop appears among the worst, since every
other input comes from a register beside its macro. The global route's
overflow fell to a third of release 1.0's, although the cells start 4.8
points higher, and the flow took 30 minutes from synthesis to GDS at 8
threads (detailed routing 21).

Not checked: sign-off of any kind, the scan chains at their real limit, the
head regions of the floorplan, and equivalence. The figures are the flow's
own, which in release-c read setup 7 ps worse and hold 1.2 ps better than
sign-off.
