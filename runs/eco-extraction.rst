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
