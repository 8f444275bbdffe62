Hold-cause table of another layout in make power-groups (power-groups)
======================================================================

``make power-groups`` could fail where ``checks/power_groups.py``, run
directly on the same sign-off output, passed. The failure was reproduced on
release-f's sign-off output with release-e's hold-cause table of the
functional mode at FF left in the figures folder, as an earlier run leaves
it. Every delay cell of that table was reported, and the run ended::

    FAIL  hold cause table names input18204, which instances.tsv lacks
    ...
    POWER GROUPS FAIL (5301)

Cause
-----

The rule passed ``$(FIGURES)/hold_causes/func-FF.tsv`` to the script
whenever such a file existed, with no rule that tied it to the sign-off
output being split. The table was made by ``make hold-causes`` from
``$(RESULTS)/6_final.def``, while the power report comes from
``SIGNOFF_OUT``, so the two could describe different layouts. A table of
another layout names delay cells that sign-off's ``instances.tsv`` lacks,
and each one fails. A table of the same layout that was cut short passed
without notice and split only the cells that it held.

Fix
---

``make power-groups`` now depends on the table, and each session's table
has a stamp in the manner of the flow's stages. The stamp holds the
checksums of the DEF, the session's SPEF, the constraints, the hold-cause
and margin scripts, the kit set-up, sign-off's Liberty copies and the core
period, and it is rewritten only when they change. It is also rewritten
when the table differs from the checksum that its last session recorded.
A table older than its stamp is made again. The inputs are read and not
made, so the target never starts the flow or sign-off. The sessions time
the DEF that sign-off read (``$(SIGNOFF_OUT)/layout/final.def``), so the
table and the power report name the same cells. ``checks/power_groups.py``
also fails when the table lacks some of the delay cells of
``instances.tsv``.

Runs
----

Every run read release-f's sign-off output and set-up (``<release-f>``)
and wrote to a figures folder of its own (``<figures>``). Release-f was
built and signed off at a core period of 869.5 ps, so the constraints were
read at that period with ``BUILD_GRADE=1150``. Make's default grade would
read them at 800 ps, and the stamp would then make the tables again::

    make power-groups BUILD_GRADE=1150 SIGNOFF_OUT=<release-f>/signoff/iru \
        TECH_DIR=<release-f>/tech FIGURES=<figures>
    make -j3 hold-causes BUILD_GRADE=1150 SIGNOFF_OUT=<release-f>/signoff/iru \
        TECH_DIR=<release-f>/tech FIGURES=<figures> FIGURE_THREADS=1

The "before" runs used the rule and check of 6ee6834, the "after" runs
those of 5f4ba1e.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - release-e's table (5,301 cells), dated before the run
     - FAIL on 5,301 cells, 6 s
     - table made again (5,951 delay cells), PASS, 2 min 12 s
   * - the same command again, nothing changed
     -
     - no session, PASS, 7 s
   * - ``constraints/iru_func.sdc`` and ``flow/hold_causes.tcl`` touched,
       content unchanged
     -
     - no session, PASS, 8 s
   * - release-f's table cut to 2,998 cells, written after the stamp
     - PASS, 2,998 cells by cause (0.119 mW)
     - table made again, PASS, 5,951 cells (0.168 mW), 2 min 25 s
   * - the cut table given to ``checks/power_groups.py`` directly
     -
     - FAIL, "hold cause table lacks 2953 of the 5951 delay cells"

After the fix the hold delay cells of release-f split by cause as
follows. The session found 5,951 delay cells in 4,606 chains, 1,687 of
them needed, and 28 on no constrained hold path.

========== ===== =====
cause      cells mW
========== ===== =====
scan       4,251 0.014
macro      1,067 0.053
input      566   0.100
functional 67    0.001
========== ===== =====

``make -j3 hold-causes`` then made the tables of the other three sessions
and the summary in 3 min 11 s, and kept the table of the functional mode at
FF, whose stamp had not changed. The summary read all four sessions and
passed with 5,951 cells.

Not checked
-----------

The rule was not run at the 800 ps grade or on a sign-off output other
than release-f's. Sign-off's copy of the DEF equals release-f's
``6_final.def`` byte for byte, so the figures do not depend on which of the
two the sessions time.
