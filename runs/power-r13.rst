Power recovery for release 1.3
==============================

Release 1.2 drew 121.4 mW on the bench's ``workload`` run (release-e,
runs/power-e.rst). Of its 65.4 mW outside the macros' fixed adders, 21.5 mW
went to 15,610 enable flops whose clock ran in every cycle, although
14,709 of them changed their output on fewer than 1% of their edges. The
RTL gated only the SRAMs, the FIFO words, the reverse-map heads and the
tracker's keys. That made clock gating the first change. The release record
also showed the global-route stage resizing 4,529 cells with no endpoint
failing, and delay cells on the worst setup path. The trials below took
these in turn. Each ran the whole flow from synthesis at 8 threads in its
own build folder; the power figures are sign-off's power check alone
(``signoff run ... --only power``) on the trial's final layout, at TT on
the workload, and the SRAM part rests on typical-only Liberty and the
specification's adders, so it is an estimate.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change, on top of the one before
     - cells after synthesis
     - global route: setup before and after its repair, cells resized
     - ECO setup on its own extraction
     - power
   * - release-e
     - release 1.2
     - 103,284
     - +20.4 ps after repair; 4,529 resized
     - +37.9 ps
     - 121.4 mW
   * - gate-a
     - synthesis gates every enable of 8 bits or more (1,267 gates for
       13,541 bits); the floorplan joins their test enables to ``scan_en``
     - 84,625
     - +35.8 ps (repair's own reading), 5,053 resized, 3,163 of them to
       another threshold voltage
     - +36.2 ps
     - 104.0 mW
   * - gate-b
     - registers that drive SRAM pins and the port skid buffers get no
       gate (design review G1 and G2)
     - 85,882
     - -2.6 to +29.0 ps; 16,205 resized
     - +10.8 ps
     - not run
   * - gate-c
     - global route repairs setup only below its margin, and then only
       the cells of failing paths
     - 85,882
     - -2.6 to +24.5 ps; 8 resized
     - +12.1 ps
     - not run
   * - gate-d
     - the invalidation key ``u_inval.fields`` gets no gate
     - 85,973
     - +27.9 ps, no repair; +9.5 ps after hold repair
     - +10.9 ps
     - 103.5 mW
   * - gate-e
     - hold repair at the tree and global route keeps the stage's setup
       margin
     - 85,973
     - +17.4 ps, no repair
     - +11.3 ps
     - not run
   * - gate-f
     - the ECO repairs setup on its extraction up to the global-route
       margin, on failing paths alone
     - 85,973
     - as gate-e
     - +15.1 ps (one cell swapped to another threshold voltage)
     - not run
   * - gate-g
     - the layer RC table refitted on gate-f's layout
     - 85,973
     - -7.6 to +33.7 ps; repair on failing paths
     - +21.4 ps, no ECO change needed
     - not run
   * - release-f
     - release 1.3, the inputs of gate-g from a clean checkout of f250079
     - 85,973
     - +39.6 ps, no repair
     - +40.2 ps, no setup repair needed
     - 104.6 mW

Clock gating
------------

Gating took sign-off's power from 121.4 to 104.0 mW in gate-a: sequential
25.9 to 10.6 mW, clock tree 13.7 to 12.0 mW and logic 3.3 to 2.8 mW, while
the macros stayed at 78.5 mW and leakage at 4.5 mW. The multiplexers in
front of the gated flops went too, so synthesis ended at 84,625 cells and
35,714 um2 against 103,284 cells and 37,200 um2, and the outline that
62% gives shrank from 832 rows of 5,422 sites to 817 of 5,323.

The design review of the change (doc/design_review.rst, G1 and G2) showed
registers that drive SRAM pins moved onto gated branches of their own,
away from the branch their macro is balanced against, and 122 gates that
open in nearly every cycle. Synthesis leaves both groups ungated from
gate-b on. gate-b then closed at +10.8 ps on a path from
``u_inval.fields[25]`` to ``u_tracker.stale[6]``, the compare that must set
a stale bit in the cycle of broadcast. The key register sat behind
``clockgate$_687`` and its clock arrived at 383.7 ps against the stale
bit's 336.5 ps, so the launch came 47 ps late::

    352.5 ^ clockgate$_687/CLK (ICGx8DC_ASAP7_75t_L)
    381.9 ^ clockgate$_687/GCLK (ICGx8DC_ASAP7_75t_L)
    383.7 ^ u_inval.fields[25]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
    ...
     10.8   slack (MET)

From gate-d on ``u_inval.fields`` stays ungated, which left 1,119 gates
for 11,819 bits. gate-d drew 103.5 mW: sequential 11.0, clock tree and
gates 11.0, logic 3.0 and macros 78.5 mW.

Repair at global route
----------------------

Called on a layout whose slack already passed the margin, the router's
setup repair resized every cell it could for slack and area: 5,053 cells
in gate-a, 3,163 of them to another threshold voltage, with no endpoint
under the margin. On gate-b's layout, 2.6 ps under the margin, it resized
16,205. The stage now repairs only when an end is under its margin, and
then only the cells of the failing paths (gate-c: 8 cells, +24.5 ps by the
repair's own reading).

Hold delay on setup paths
-------------------------

gate-d met the global-route margin before repair (+27.9 ps), but hold
repair at the same stage took it to +9.5 ps, since it ran with no setup
margin. Its worst path after the ECO ran from the command input
``cmd_valid`` to ``u_inval.fields[62]`` through three delay cells, 159 ps of
the path at SS::

    754.2 v hold36474/A (HB1xp67_ASAP7_75t_R)        42.5
    996.2 v hold35152/A (HB3xp67_ASAP7_75t_R)        78.1
   1074.4 v hold38694/A (HB1xp67_ASAP7_75t_R)        38.3
     10.9   slack (MET)

Hold repair at the tree and global route now keeps the stage's setup
margin (25 and 15 ps), as the ECO keeps zero. In gate-e global route ended
at +17.4 ps, and the router's extraction then read +11.3 ps on a path of
weak cells in the reverse-map engine (``u_inval.g_way[7].raw_tag_q[2]`` to
``u_inval.ahead_word[0]``) that global route had no reason to size. The
ECO now repairs setup on its own extraction up to the global-route margin,
on the failing paths alone and without moving cells: in gate-f one cell
changed threshold voltage and setup went from +11.3 to +15.1 ps.

Power recovery on the routed layout
-----------------------------------

A power recovery step was tried on gate-a's routed layout, on the ECO's
extraction: ``repair_timing -recover_power 100 -setup_margin 15
-skip_size_down`` swapped the threshold voltage of 324 cells, 301 of them
from SLVT to LVT or RVT, and resized 9 more, which a routed layout can't take without placing and
routing them again. The flow's setup went from +36.2 to +18.0 ps. With
``-match_cell_footprint`` in place of ``-skip_size_down`` it changed
nothing. The step was not taken, since it spent 18 ps of setup on a few
hundred cells of a group (SLVT logic) that drew 0.9 mW in release-e, and no
power figure was measured for it.

Estimates against sign-off
--------------------------

The trials were judged by sign-off's power check alone, since the flow's
own estimate (``make power``, runs/power-flow.rst) was written while they
ran. It was run afterwards on the same layouts, on the ECO stage's
extraction, with every pin annotated:

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - layout
     - flow's estimate (``make power``)
     - sign-off's power check
   * - release-e
     - 122.47
     - 121.43
   * - gate-a
     - 103.90
     - 103.97
   * - gate-d
     - 103.55
     - 103.50
   * - release-f
     - 104.76
     - 104.55

Both figures carry the same macro estimate (typical-only Liberty and the
specification's adders) and leave glitches out.

Not done
--------

The hold delay cells were left as they are. In release-e 3,927 of the
5,301 sit on scan shift paths, and most of them are needed only against
the flow's 10 ps hold margin (runs/power-e.rst); together they draw
0.13 mW. The macros' 78.5 mW (56 mW of it the specification's adders) was
not changed, since their clocks are already gated by access.
