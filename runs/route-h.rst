route-h: the redesigned reverse map at the frozen outline
=========================================================

route-h0 is the first layout of the doubly linked reverse map (f829a59 with
1e1a7fa and 1247436), and route-h1 the same netlist built again with the
layer RC table refitted on route-h0. Both were run through the routed ECO
at 8 threads; route-h1 also to GDS.

Outline
-------

The new RTL synthesizes to 91,537 cells, against 87,505 for route-g's
netlist. Its cells take 16,668 um2 at the floorplan, against 15,611 um2.
Sized at 62% as before, the floorplan came out at 286.85 x 220.59 um, and the
power sources no longer matched the committed ones::

    signoff/iru.power.toml differs from the floorplan's; run make power-sources and commit it

The outline was frozen with the RTL, so the floorplan now takes it as a
setting (798 rows of 5,200 sites, die 282.96 x 217.62 um), and the floorplan
and utilization checks judge the outline. Starting utilization is 63.84% at
the frozen outline.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-h0 setup, hold ps
     - route-h1 setup, hold ps
   * - placement
     - +45.4, -7.9
     - +22.6, -0.1
   * - clock tree
     - +23.0, +10.0
     - +7.1, +9.8
   * - global route
     - -2.8, +10.4
     - +13.5, +10.3
   * - detailed route
     - +56.6, -37.8
     - +66.9, -27.4
   * - ECO
     - -1.5, +10.1
     - -2.3, +10.2
   * - flow gate on the ECO's layout
     - +7.6, +6.1
     - +20.7, +5.6

The ECO repairs hold, and its delay cells cost setup on two paths. On
route-h0 the worst was the command stream's ``cmd_valid`` into
``u_inval.fields``, with two delay cells at the input and two at the D pin.
On route-h1 it is the link engine's bucket register into the flush's row
counter (``u_inval.job_page_bucket[2]`` to ``u_inval.flush_tag_row[4]``),
about fifteen levels with one delay cell on a shared net. The flow gate
times the same layouts at +7.6 and +20.7 ps. Neither layout has a router
violation, and global route left 189 and 168 tracks over capacity, against
62 on route-g.

Not checked here
----------------

No whole sign-off run was made on route-h0 or route-h1 alone; sign-off's
``parasitics`` check extracted both for the RC fit (h0-par, h1-par).
