ECO hold repair on the extraction (eco-x)
=========================================

The ECO stage called ``extract_parasitics`` and then repaired hold, but the
extraction does not reach the timer on its own. Hold repair found no
parasitics, warned that it estimated them from the placement, and repaired
2 ends that missed on that estimate with 54 buffers (the router's own log
lines are quoted in tools/README.rst)::

    eco: hold -27.4 ps before, 10.2 ps after; setup 66.9 ps before, -2.3 ps after

The "before" figures were timed with no wires at all and the "after" ones on
the placement estimate, so none of them described the routed layout.

Fix
---

The ECO stage now extracts the routed database, writes the result to
``5_2_route.spef`` and reads it back, and only then reads the constraints,
because their port delays follow the tree's mean arrival on the wires that
are loaded. Hold is repaired on that extraction, at FF, against the 10 ps
margin, and setup is checked on it at SS. After the ECO's own routing the
stage extracts again, writes ``6_final.spef`` and reads it back for its
closing figures and reports. The route stage gives its closing figures the
same way, and reads the constraints again once its extraction is loaded.

On the extraction the router's hold repair by default also pads ends that
already meet the margin narrowly. On release 1.0's routed database it then
added 3,186 buffers where 8 ends missed the margin (+0.5% of cell area,
3,181 nets to route again, worst hold 13.0 ps). The router's own
routed-design repair, tried on the same database, padded the same way
(hold 13.0 ps, setup 20.2 ps). The ECO therefore mends only the ends that
miss; the option that says so is kept with the router's settings in tools/.

Result
------

Both rows start from the same routed database, release-b's
``5_2_route.odb`` (commit eb75d7b). eco-x ran flow/eco.tcl of this change
on a copy of it (build/h6-eco), and sign-off's slack check read the result
(build/signoff/h6-eco-1).

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - flow hold after, ps
     - flow setup after, ps
     - sign-off hold (FF), ps
     - sign-off setup (SS), ps
   * - on the estimate (release-b)
     - 54 hold, 2 port buffers
     - +10.2 (placement estimate)
     - -2.3 (placement estimate)
     - +6.8
     - +20.8
   * - on the extraction (eco-x)
     - 21 hold, 2 port buffers
     - +10.2
     - +19.6
     - +6.8
     - +30.0

Hold repair found 41 ends under the 10 ps margin and inserted 21 buffers::

    eco: 23 hold cells added, 46 nets routed again
    eco: hold 7.7 ps before, 10.2 ps after; setup 19.6 ps before, 19.6 ps after, on extracted wires
    PASS  slack        42 of 42 items passed, 578 s
    figures: period_ns=0.8695 setup_slack_ns=0.030034 hold_slack_ns=0.006756

Setup now reads within 10.4 ps of sign-off at SS, where the old figure was
23 ps off and on the wrong wires. Sign-off setup rose by 9.2 ps, because
fewer delay cells went into late paths. Hold reads 3.4 ps better in the
flow than in sign-off; that is the two timers' own difference, which the
correlation record takes up. With the constraints read after the extraction
the routed database reads 7.7 ps of hold; read before it, 9.3 ps.

Not checked here: the route stage's closing figures were not rerun on this
database (they are in the rebuilt layout of release 1.0.1), and sign-off's
other checks were not run on eco-x.

On release 1.0.1
----------------

The release run release-c (3a35dc1) built the whole flow with this ECO and
with the router's timer reading as sign-off's. The route stage closed at
+18.6 ps of setup and +8.2 ps of hold on its extraction, the ECO added one
port buffer and three delay cells and closed at +18.6 and +10.3 ps, and
sign-off read +25.6 and +9.1 ps on the same layout. The flow now reads hold
1.2 ps better than sign-off and setup 7.0 ps worse.

On sign-off's extraction (eco-rcx)
----------------------------------

On release 1.3 (release-f) sign-off read hold +7.93 ps at FF from
``u_lookup.ins_entry[113]`` to ``wd_in[113]`` of
``u_lookup.g_way[7].u_entry.u_macro``. The ECO stage had read the same path
at +10.28 ps and left it alone. The router's extraction spreads the
capacitance of the clock trunks differently along their resistance from
OpenROAD's, which sign-off uses, as the record "Release 1.2 review" traces
in its section "Hold at the entry macro".

The ECO stage now repairs hold on OpenROAD's extraction of
``5_2_route.def``, made as sign-off makes its own. It uses the kit's rules
with their first model and the default coupling threshold and merge limit,
and it gives each cut the kit's resistance, which neither the technology LEF
nor the rules carry. Make writes the result to ``5_2_route_rcx.spef`` with
``flow/extract.tcl``, and the ECO reads it for both corners. On release-f's
``6_final.def`` the script writes sign-off's ``FF.spef`` again byte for
byte, apart from the date line. The ECO's closing figures are still taken on
the router's extraction of the final layout.

eco-rcx ran the ECO stage of this change at 869.5 ps (``BUILD_GRADE=1150``)
on a copy of release-f's ``5_2_route.odb``. Its final layout was extracted
with the same script and timed in OpenROAD with one corner a session, the
func constraints and the kit's Liberty files. That session gives sign-off's
+7.93 ps again on release-f's final layout. From the ECO's log::

    eco: 7 cells added, 1 resized or moved, 16 nets routed again
    eco: hold 7.3 ps before, 10.2 ps after; setup 43.5 ps before, 38.9 ps after, on extracted wires

.. list-table::
   :header-rows: 1

   * - figure
     - release-f, router's extraction
     - eco-rcx, OpenROAD's extraction
   * - ECO hold before repair, worst, ps
     - +5.8
     - +7.3
   * - ECO setup before repair, worst, ps
     - +40.2
     - +43.5
   * - ECO reading of the entry macro path, ps
     - +10.28
     - +8.38
   * - ends under the 10 ps hold margin
     - 3
     - 7
   * - cells added
     - 4 delay cells, 1 port buffer
     - 6 delay cells, 1 buffer made a delay cell, 1 port buffer
   * - ECO closing hold and setup, router's extraction of the final layout, ps
     - +10.2, +40.2
     - +10.2, +38.9
   * - final layout, hold at FF, OpenROAD's extraction, ps
     - +7.93 (sign-off)
     - +10.12 (``u_inval.dec_word[43]`` scan input)
   * - final layout, entry macro path at FF, ps
     - +7.93 (sign-off)
     - +30.26
   * - final layout, setup at SS, OpenROAD's extraction, ps
     - +43.79 (sign-off)
     - +43.79

OpenROAD reads the entry macro path at +7.93 ps on the routed layout too, so
the ECO's reading is now 0.45 ps optimistic, where it was 2.35 ps. The
remaining difference lies in the two timers, since both read the same file.
The launch arrives at 279.49 ps in both, and the capture clock differs at one
cell, ``clkbuf_0__032203_`` behind the way's clock gate (19.45 against
19.94 ps into 25.2 fF). The seven ends under the margin on the new extraction
are ``u_lookup.c4_pairs[334]`` (scan input, +7.32 ps), ``u_inval.fields[18]``
(+7.49), ``u_inval.fields[12]`` (+8.24), the entry macro path (+8.38),
``u_inval.fields[82]`` (+9.77), ``u_lookup.u_replay.g_entry[2].stored[38]``
(scan input, +9.86) and ``u_walker.arq_walk[14][5]`` (scan input, +9.98).

The extraction runs on one core. It took 52 to 61 s in three timed runs on
this block, with the machine at a load average of about 11 on 15 cores, and
peaked at 585 MB. Four threads did not shorten it. It replaces the router's
extraction inside the ECO (2.8 s on release-f), and reading the file for both
corners takes 1.7 s, so the flow through the ECO, which CI runs, takes about
50 s longer. Two extractions of the same DEF gave the same file apart from
the date line.

Not checked: sign-off did not run on eco-rcx, and only func hold at FF and
setup at SS were timed. The flow was not run from a clean checkout, nor at
800 ps. Slacks through the macros rest on their typical-only Liberty and are
estimates.
