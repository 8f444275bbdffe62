CI with the source checks beside the flow (ci-a)
================================================

``.ci/run`` now calls ``make -j4 --output-sync=target ci THREADS=8``. The
source checks (``signoff run --only lock,design,bench,coverage,mutants``)
run beside the flow, and the early sign-off and the placed-design checks
start once placement is written, while the clock tree and routing go on.
Each stage is built once. No check was dropped.

A clone of dad3035 ran ``.ci/run`` with an empty HOME while a release run,
a bench build and two sign-off runs shared the machine (load average 15 to
25 on 15 cores).

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
   * - synthesis and flow through the ECO
     - 01:44 to 01:58
     - 14
   * - early sign-off on the placed DEF
     - 01:48 to 01:58
     - 10
   * - equivalence and layout checks
     - 01:58 to 02:03
     - 5
   * - source checks (design, bench, coverage, mutants)
     - 01:44 to 02:23
     - 39

The whole run took 2,367 s (39.5 minutes), against 52 minutes for the
serial CI of 3fb4c93 on a quieter machine. The source checks are now the
longest branch. In the last serial run alone they took 15 minutes (design
61 s, bench 177 s, coverage 209 s, mutants 459 s), so on a quiet machine the
run would be near the flow's branch, about 25 minutes. That figure is an
estimate and was not measured.

Every step passed except the mutants check, at 24 of 30 in the first draw:
dad3035 carried the bench before the cases for the new reverse map's
survivors (b3779b2). With that bench the same check passes, 26 of 30 and
16 of 20 in control (build/signoff/lead-mut). ``.ci/run`` was not run again
after b3779b2; the release run covers the same checks.

The lock check reads N/A in a clone outside the project's own folder,
since it compares with a lock that only the project's machine holds;
``signoff lock`` in the checkout passes.

A fresh build folder and split source checks (ci-b)
===================================================

``.ci/run`` linked ``build/`` to a fixed cache folder that outlived each run,
so a second run could begin from the first one's results. It now makes a
fresh, empty folder for every run (``mktemp`` under ``/var/tmp``, or under
``CI_BUILD_ROOT``), links ``build/`` to it, and removes it after a passing
run. In a checkout that already has ``build/`` the developer's link is left
alone and CI runs on a copy of the committed tree. The source checks now run
as three sign-off runs side by side (lock and design, bench and coverage,
mutants), with ``make -j6``, and the bench runs a second time with the array
bound checks of ``tb/iru_bounds.sv``, which sign-off's bench cannot hold. No
check was dropped.

A clone of 3a35dc1 ran ``.ci/run`` with HOME set to an empty folder, from
10:01:30 to 10:47:26 UTC, and passed (exit 0). The machine was shared with
the release run of 1.0.1 (its flow and then its whole sign-off run), a
sign-off check of the same layout built in a developer's folder and a
model check, so the load average stood at 15 to 26 on 15 cores.

.. list-table::
   :header-rows: 1

   * - branch
     - minutes
     - from the log
   * - lock and design
     - 0.2
     - design 14 s
   * - synthesis, flow through the ECO, equivalence
     - 26
     - equivalence passed at 10:27:21
   * - early sign-off on the placed DEF
     - 16.5
     - its last check (sdc) at 987 s
   * - bench and coverage
     - 38
     - bench at 2,254 s, coverage at 2,286 s
   * - mutants
     - about 45
     - the run's end, 2,682 s
   * - bench with the array bound checks
     - under 45
     - twelve runs, 224.2 s of simulation

The whole run took 2,682 s (44.7 minutes). The sign-off runs of the bench
and of the mutants are the longest branches, and on this machine they were
slowed most by the load: mutants alone took 22 minutes in an earlier run
beside two lighter jobs. The flow's branch took 26 minutes.

A clone of 48b7757 (the same flow and checks as 3a35dc1, with records
added) ran ``.ci/run`` again with an empty HOME from 12:04:53 to 12:32:51
UTC and passed in 1,678 s (28.0 minutes), on a machine that still ran the
release run's project scripts (correlation and clock-path slew) until 12:25.
Its build folder under ``/var/tmp`` was removed at the end, as a passing
run does.

.. list-table::
   :header-rows: 1

   * - branch
     - minutes
     - from the log
   * - lock and design
     - 0.2
     - design 10 s
   * - synthesis, flow through the ECO, equivalence
     - 14.2
     - equivalence passed at 12:19:06
   * - early sign-off on the placed DEF
     - 8.4
     - its last check (sdc) at 502 s
   * - bench and coverage
     - 24.5
     - bench at 1,390 s, coverage at 1,471 s
   * - mutants
     - 27.8
     - 1,666 s
   * - bench with the array bound checks
     - under 28
     - twelve runs, 81.4 s of simulation

The mutants are the longest branch, and the whole run ends within the
30-minute aim on a machine with light other work.

ci-d ran ``.ci/run`` in a clean clone of 4e6d9ee (release 1.1 with the
later bench) with an empty ``HOME``, on an otherwise idle machine, and
passed in 1,166 s. Its mutant draw took 576 s and left the same five
survivors as the draw recorded in bench-mutants.rst (23 and 26 of all, 93,
104 and 109 in control). A first attempt with an emptied environment
stopped its flow branch at once, because the flow needs ``FLOW_HOME`` from
the machine, and is not counted as a CI run. Its mutant branch ran to the
end (457 s), and that draw is the one quoted in bench-mutants.rst.

ci-e ran ``.ci/run`` in a clean clone of aecba45 (release 1.2's flow and
checks, with later records) with an empty ``HOME`` from 04:00:32 UTC and
passed in 1,073 s, while the release run release-e shared the machine with
its project scripts and hand-off. The mutant draw took 538 s and left the
same five survivors (23 and 26 of all, 93, 104 and 109 in control). The
bound bench printed the hit latency from the FIFO read in each of the
twelve runs: 6 cycles at most and typically, 6,099 hits judged in all, as
in runs/hit-latency.rst. The flow gate on the final layout read setup
+36.7 ps and hold +1.3 ps on OpenROAD's extraction, every net routed and
no router violation, and equivalence of the final netlist with the RTL
passed.

ci-f ran ``.ci/run`` again in a clean clone of bf3d940, with the release
records, on an otherwise idle machine with an empty ``HOME``, from 04:54:51
UTC, and passed in 1,085 s. The mutant draw (533 s) left the same five
survivors, and the flow gate read the same +36.7 ps setup and +1.3 ps hold
as ci-e.

ci-g ran ``.ci/run`` in a clean clone of f250079 (release 1.3) with an
empty ``HOME`` from 08:31:25 UTC, while the release run release-f built its
hand-off views, and passed in 811 s. The mutant draw (495 s) left the same
five survivors (23 and 26 of all, 93, 104 and 109 in control). The bound
bench read the hit latency from the FIFO read as 6 cycles at most and
typically in each of the twelve runs, 6,099 hits judged in all. The flow
gate on the final layout read setup +44.2 ps and hold +5.3 ps on OpenROAD's
extraction, every net routed and no router violation, and equivalence of
the final netlist with the RTL passed. CI's flow met the global-route
margin before repair (+39.6 ps) and ended the ECO at +40.2 ps, as the
release run did.

ci-h ran ``.ci/run`` again in a clean clone of a3067d4, which adds
``make power`` and the release records to f250079, with an empty ``HOME``
from 09:11:16 UTC, and passed in 770 s with the same figures as ci-g (five
mutant survivors, flow gate +44.2 ps setup and +5.3 ps hold, equivalence
passed).

ci-i ran ``.ci/run`` in a clean clone of 32ed203 (release 1.4's commit
7f248bc with documents and run records after it) with an empty ``HOME``
from 13:40:37 UTC, after the release run's sign-offs, and passed in 959 s.
The source checks ran at the 1.15 GHz grade and the flow, the early
sign-off and the flow gate at the 1.25 GHz grade that the layout is built
for. The mutant draw (445 s) caught 28 of 30 and 17 of 20 in control. The
bound bench read the hit latency from the FIFO read as 6 cycles at most and
typically, 6,099 hits judged in all. The flow gate on the final layout read
setup +34.3 ps and hold +8.3 ps at 800 ps on OpenROAD's extraction, every
net routed and no router violation, and equivalence of the final netlist
with the RTL passed. CI's build folder was kept: its outputs from synthesis
to the ECO are byte-equal to the release run's.

ci-j ran ``.ci/run`` in a clean clone of 8cdee61 (release 1.5) with an
empty ``HOME`` from 07:45 UTC, beside the release run's 1.15 GHz sign-off
and its scripts, and passed in 1,990 s. The source checks ended SIGNOFF
PARTIAL with bench, coverage and mutants open on the listed workload run:
coverage and mutants need every run to pass, so while that run fails CI
judges neither. The bound bench passed eleven runs and took the workload's
one listed error as a listed miss; it read the hit latency from the FIFO
read as 6 cycles at most and typically in every run, 6,228 hits judged in
all. Sign-off's bench took 60 s for the twelve runs, over the 40 s it
advises. The flow gate on the final layout read setup +19.4 ps and hold
+6.1 ps at 800 ps on OpenROAD's extraction, every net routed and no router
violation, and equivalence of the final netlist with the RTL passed. An
earlier attempt, ci-i2 at 81031ca, failed at once in the bound bench,
whose listed-miss lookup failed under the Makefile's pipefail (151e27b).
