Reproducibility of the layout across build folders
===================================================

Trial gate-g and the release run release-f were built from the same inputs
and gave different layouts. gate-g, built in a developer's folder, read
+33.7 ps of setup at global route after repair (-7.6 ps before it) and
+21.4 ps after the ECO. release-f, built from a clean clone, read +39.6 ps
at global route with no repair and +40.2 ps after the ECO, and CI's build of
the same commit in a third folder gave the same figures.

Cause
-----

The difference came from an incremental rebuild, not from the folder. A
stage reruns when the checksum stamp of its inputs changes. The placement
stamp listed the floorplan database, the scripts, the design settings and
the constraints, but not the layer RC table, although placement reads it
through the kit's ``rc.tcl`` for timing-driven global placement and for
repair. Only the stamps of the clock tree and the global route named the
table. gate-g was the first build after the table was refitted, and its log
shows the rebuild starting at the clock tree::

    cp build/figures/layer_rc.tcl tech/iru_layer_rc.tcl
    make gds
    tclsh flow/tech.tcl build/tech
    ... STAGE=4_cts ... flow/cts.tcl ...

gate-g therefore kept the placement of the folder's previous full build,
gate-e's, which was timed with release 1.2's table, while every later stage
used the new one. release-f and CI placed with the new table. Trial r1 of
release 1.2 was rebuilt from the clock tree after its refit in the same way
(run record of release 1.2's floorplan), which accounts for its difference
from release-e as well.

Two smaller dependences changed no layout. The kit named ``rc.tcl`` by its
absolute path in the build folder, so ``kit.tcl`` and every stamp that
carries it differed from one folder to the next. The ECO's extraction of the
routed layout, which OpenROAD now makes, writes the time into the date line
of its SPEF, and the ECO stamp hashes that file, so every new extraction
reran the ECO even on the same wires.

Fix
---

The stamps of placement, clock tree, global route, routing and ECO now
carry ``kit.tcl`` and ``rc.tcl`` by content, and the floorplan stamp carries
``kit.tcl``. Since ``rc.tcl`` holds the table's lines, the separate rule that
tied the clock tree and global route to the table is removed. ``kit.tcl``
now finds ``rc.tcl`` beside itself when it is read, so it is the same file in
every folder. The ECO's extraction empties the date line of its SPEF, and it
is made again when ``rc.tcl`` changes, since it reads the cut resistances
there.

The stamps were computed with only the table changed (the former table of
release 1.2 in place of the refitted one), with every stage output held by
``make -o`` so that no stage ran:

.. list-table::
   :header-rows: 1

   * - stamp
     - 6ee6834
     - with the fix
   * - technology
     - changed
     - changed
   * - synthesis, floorplan
     - same
     - same
   * - placement
     - same
     - changed
   * - clock tree, global route
     - changed
     - changed
   * - routing, ECO
     - same
     - changed

Clean builds
------------

Every build ran ``make eco THREADS=4`` from an empty build folder. The
folders' paths are 19, 20 and 21 characters long, and the builds of one
commit ran in separate clones. Three builds were made of 6ee6834, two of
them with the stamp and kit changes (359 to 381 s each), and two of c0192a2,
whose ECO repairs hold on OpenROAD's extraction, with all of the fix (472
and 502 s). The builds of each commit are byte-equal in every file compared
(72 at 6ee6834, 73 at c0192a2): the netlist of synthesis, the DEF of every
stage, the final netlist, the SPEF files, the scan chain order, the power
sources and every stage report. No file needed a date line removed, since
every SPEF date line is empty. The stamps and ``kit.tcl`` are byte-equal
between the folders with the fix.

.. list-table:: Clean builds at 800 ps, functional mode, from each stage's summary report
   :header-rows: 1

   * - output
     - byte-equal between folders
     - setup WNS
     - hold WNS
   * - ``synth.v``
     - yes
     -
     -
   * - ``2_floorplan.def``
     - yes
     -
     -
   * - ``3_place.def``
     - yes
     - -82.5 ps
     - -8.3 ps
   * - ``4_cts.def``
     - yes
     - +25.4 ps
     - +5.6 ps
   * - ``5_1_grt.def``
     - yes
     - +16.7 ps
     - +10.5 ps
   * - ``5_2_route.def``
     - yes
     - +20.5 ps
     - +9.9 ps
   * - ``6_final.def``, 6ee6834
     - yes
     - +20.5 ps
     - +10.4 ps
   * - ``6_final.def``, c0192a2
     - yes
     - +23.8 ps
     - +10.6 ps

Global route met its margin before repair (+16.7 ps) in every build. The
ECO added one cell and rerouted two nets at 6ee6834, and added three cells
and rerouted six nets at c0192a2.

Incremental builds
------------------

Folders were then rebuilt on top of their earlier results. The slacks are
those of the summary reports in functional mode.

.. list-table::
   :header-rows: 1

   * - build
     - stages rerun
     - placement setup
     - global route setup
     - ECO setup, hold
     - outputs
   * - 6ee6834 with the fix, former table
     - placement on
     - +32.0 ps
     - +15.1 ps
     - +15.4 ps, +10.1 ps
     -
   * - 6ee6834, former table
     - clock tree on
     - -82.5 ps
     - +15.3 ps
     - +0.9 ps, +10.1 ps
     - every DEF from placement on differs from the row above
   * - 6ee6834 with the fix, refitted table again
     - placement on
     - -82.5 ps
     - +16.7 ps
     - +20.5 ps, +10.4 ps
     - byte-equal to the clean builds of 6ee6834
   * - 6ee6834's results, then c0192a2 with the fix
     - extraction, ECO
     - -82.5 ps
     - +16.7 ps
     - +23.8 ps, +10.6 ps
     - byte-equal to the clean builds of c0192a2
   * - c0192a2 with the fix, extraction deleted
     - extraction
     -
     -
     -
     - SPEF byte-equal, ECO stamp unchanged

At 6ee6834 the placement DEF stayed byte-equal to that of the refitted
table, so the layout mixed two tables as gate-g's did, and its ECO ended
14.5 ps below the build that placed with the former table. With the fix, the
return to the refitted table reran placement and gave the clean build's
layout exactly.

Not checked
-----------

Every build ran at 4 threads. The stamps do not carry the thread count, and
whether the router's results depend on it was not tested, so a folder whose
stages ran at different counts may still differ from a clean build. CI and
release-f agreed at 8 threads in different folders, on their figures only.
The comparison was made at the 800 ps grade alone. gate-g's own DEFs were
overwritten in its folder, so its placement is known from its log, not from
a comparison. The refit check on gate-g (1.1 to 1.7% from a fresh fit)
was made on that mixed layout, while release-f's check was made on a clean
one.

At 8 threads
------------

The release run of 1.4 (release-g, a clean clone of 9d3d92b with an empty
build folder, /var/cache/iru-release7-build) and a developer's build of the
same commit (/var/cache/iru-build, rebuilt incrementally: synthesis,
floorplan and placement had been rebuilt once the constraints' text
changed after trial g3 at c7aaa08, and this build reran the clock tree and
the later stages under the new stamps) both ran at 8 threads. Every output from
synthesis to the ECO is byte-equal between them (synth.v, the DEFs of
floorplan, placement, clock tree, global route, route and ECO, and the
final netlist), and equal to g3's final DEF. The merged GDS files differ
in 1,408 bytes, the date fields of the library and of each structure that
KLayout writes; their size and every other byte are the same.

CI's run ci-i, in a third folder (/var/cache/iru-ci.QfGmrg/build) from a
clean clone of 32ed203, which changes no input of the flow after 9d3d92b,
gave the same bytes again in every output from synthesis to the ECO
(runs/ci.rst).
