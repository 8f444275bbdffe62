# Carnelian-IRU

Carnelian-IRU is the nested interrupt remapping unit of one I/O root complex
of a virtualized server SoC. It takes MSI writes from the I/O fabric, looks
each one up in a shadow cache of 2,048 composed entries, and sends a posted
interrupt for the host. Misses are served by walks that read the guest and
host remapping entries over an AXI4 read port, through a second-stage
translation cache. Invalidations and configuration arrive on a command
stream; faults, parity reports and completions leave on an event stream,
and a reverse map of doubly linked chains, from which each invalidation's
walk splices the slots that it kills, finds every shadow entry of an
invalidated key. The block is one flat level, `iru`, of about 87,000 cells
and 34 SRAM macros, on ASAP7 at 1.15 GHz, in one layout that is built for a
faster grade of 1.25 GHz. Neither grade is signed off. Both meet every
layout, timing and logic check that sign-off makes, but the bench's
`workload` run fails its check that page invalidations slow misses by at
most 1%, on the RTL itself, so the items that need that run (bench,
gate-level simulation, coverage, mutants, power, drop and the goals that
read it) stand in signoff/pending for both grades, and the specification's claim behind
the check is not met (section Expected walks).

![routed layout](runs/layout.png)

**Release 1.5 is commit 8cdee61.** The picture is its routed layout, as the
release run release-h built it from a clean checkout of 052ca13 with an
empty build folder (runs/release-h.rst); the commits after 052ca13 up to
8cdee61 change documents, run records, the bench's make include, sign-off's
time-out and a measurement script, none of which the layout reads.
Release 1.5 mends two faults of the walker's second-stage fill: a fill that
waited for the cache port through a domain slot configuration was written
after the configuration had dropped the slot's lines, so a later walk read
its guest entry through the old table, and a descriptor beat taken while
an earlier fill waited lost its fill (runs/fill.rst). The bench's `order`
run now ends with those cases, which fail on release 1.4's walker. With
fills kept, the `workload` run's first miss phase runs at 10.65 cycles a
miss at 869.5 ps as at 800 ps, and its 1% check fails at both grades:
release 1.4 passed it at 1.15 GHz only because lost fills cost that phase
descriptor reads. The link engine's jobs take 7.1 cycles against the 5.8
derived, and installs come in rounds at one every 7 cycles, so the engine
has no room for the invalidations during a round; on the claim's own
stream (the `inval_load` run, kept out of sign-off's list) misses run
19.39% slower (runs/inval-load.rst).

On the release layout the 1.15 GHz grade's sign-off ended SIGNOFF OPEN:
20 checks pass, with setup +84.4 ps at SS and hold +10.1 ps at FF, and
bench, coverage, mutants, gate-level simulation, power, drop and three
goals stand in signoff/pending, all on the workload run. The 1.25 GHz
grade's whole run ended SIGNOFF FAIL, because its clocks, sdc, constrained
and exceptions checks stopped when the timing audit ran past its time-out
on a busy machine; those four, run again alone with patience 4, pass, so
at 1.25 GHz too all that fails is on the pending list (runs/release-h.rst).
`make signoff` also fails on the
RC fit, correlation and claims scripts, while its scan shift, reset, SLVT,
utilization and clock-slew scripts pass. The lock check reads N/A in a
clone outside the project's folder; `signoff lock` in the checkout passes.

Release 1.4 remains commit 7f248bc (runs/release-g.rst), release 1.3
commit f250079 (runs/release-f.rst), release 1.2 commit 0105c48
(runs/release-e.rst), release 1.1 commit 9177e57 (runs/release-d.rst),
release 1.0.1 commit 3a35dc1 (runs/release-c.rst) and release 1.0 commit
eb75d7b (runs/release-b.rst); each builds from its own commit.

## Targets and results

`signoff run signoff/iru.toml` is the project's sign-off command, at the
1.15 GHz grade (named `iru-1150`); `-D grade=1250` runs the 1.25 GHz grade
(`make signoff SIGNOFF_GRADE=1250`). The project counts a grade signed off
only when that command ends SIGNOFF PASS and every script of `make
signoff` passes with no row left in signoff/pending. Every figure names
its run (runs/) and commit. Figures of release-h are from the layout built
from a clean checkout of 052ca13 with an empty build folder. The 1.25 GHz
column gives only what differs from the 1.15 GHz column.

| target | specification | 1.15 GHz grade (869.5 ps) | 1.25 GHz grade (800 ps) | run, commit |
|---|---|---|---|---|
| core clock | the grade's period at SS with 5% OCV; setup uncertainty 26.1 ps (3% of 869.5 ps, 3.26% of 800 ps) | setup +84.4 ps (func, SS); shift mode +341.6 ps | setup +19.9 ps (func, SS); shift mode +272.1 ps | release-h |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 20 checks pass; bench, gate-level simulation, coverage, mutants, power, drop and three goals stand in signoff/pending, all on the workload run's 1% check | not signed off: the whole run ended SIGNOFF FAIL on four timing checks stopped by the audit's time-out; run again alone, all four pass, so all that fails is listed, as at 1.15 GHz | release-h |
| hold | no negative slack at FF | +10.1 ps at FF | the same layout and hold | release-h |
| stage margins | placement 40, clock tree 25, global route 15 ps of setup; 10 ps of hold | at 800 ps: placement +48.7 ps, clock tree +26.2 ps, global route +14.9 ps (0.1 ps under), ECO +17.6 ps after hold repair, hold +10.3 ps | the layout is built at this grade | flow stage reports, release-h |
| cells | about 85,000 (limit 113,000) | 86,761 after synthesis at 59 walk entries, 29,853 registers; 103,833 placed cells (1.4: 105,142) | the same layout | release-h |
| outline | die at most 67,100 um2; the cells and macros at 62% of the core less the keep-out | 290.14 x 223.29 um, 64,786 um2; starting utilization 61.97%, 819 rows of 5,333 sites against the rule's 818.62 of 5,333.05 | the same layout | utilization script, release-h |
| SLVT share | at most 28% | 7.70% of instances (7,990 of 103,833); 1.4: 12.05% | the same layout | project script, release-h |
| cell area | none (the project's own record) | 19,089 um2 of standard cells (1.4: 19,157) | the same layout | release-h |
| static IR drop | 3% per rail | not measured: the drop is read at the workload's power, and the workload run fails its 1% check (listed); 1.4: 1.02% on VDD, 0.91% on VSS | not measured | release-h |
| power | goal: at most 117.0 mW on the bench's workload at 1.15 GHz | not measured by sign-off, since the workload run fails its 1% check (listed); the flow's own estimate on the workload's activity, which ends on that error alone, is 104.45 mW at TT (macros 78.04, of them 56.0 the specification's adders, so an estimate; clock 12.25, flops 11.26, other logic 2.89); 1.4's sign-off figure 106.3 mW | not measured by sign-off; the flow's own estimate 108.04 mW at TT | `make power`, release-h layout (runs/release-h.rst) |
| routing | no router violation, clean DRC | 0 router violations; DRC deck 0 markers outside the rules that stock blocks break; 140 tracks over adjusted capacity at global route | the same layout | release-h |
| LVS, equivalence, gate-level simulation | pass | LVS and equivalence pass; gate-level simulation passes every run but `workload` (listed) | the same | release-h |
| crossings, structure, electrical, clocks | pass | all pass; clock skew 26.9 ps, port skew 6.0 ps, register clock slew 35.6 ps at TT | all pass (clocks, sdc, constrained and exceptions in a run of their own); the same clock figures | release-h |
| hit latency | at most 7 cycles after the MSI leaves the intake FIFO | 6 cycles from the FIFO read to `irq_valid` in every one of 6,228 judged hits (CI's bound bench, bound into the design) | in cycles, as at 1.15 GHz | ci-j at 8cdee61 (runs/ci.rst, runs/hit-latency.rst) |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% (the bench's figure; the goal is not judged, since the run fails its 1% check) | 100.00%, the same | bench `workload`, release-h |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.65 = 628.35 by the run's window (10.80 over whole rounds, 637.2); not judged by sign-off (listed) | 59 x 10.65 = 628.35, the same | bench `workload`, release-h; runs/inval-load.rst |
| misses under page invalidations | the specification's claim: at most 1% slower with a page invalidation of 16 entries every 240 cycles | not met: 11.17 cycles a miss against 10.65 on the workload run (2.5% over whole rounds); 19.39% slower on the claim's stream (`inval_load`); listed | not met: 11.19 against 10.65; `inval_load` 19.39% slower; listed | bench `workload` and `inval_load`, release-h |
| second-stage fills | never written after a drop that covers them; none lost | met: the `order` run's 57 beat offsets around a slot configuration in two flavours and two fills of one set 0 to 3 cycles apart pass (release 1.4's walker fails 40 offsets in each flavour and loses a fill at 0 to 2 cycles) | the same | bench `order`, release-h; runs/fill.rst |
| invalidation | one kill a cycle | every entry found by its chains, no sweep; in steady state 2.74 cycles a kill (guest page 1.90, second-stage 2.13, host entry 22.12), 1.99 back to back, 0.021 extra kills an invalidation (open, `kill_rate`) | as at 1.15 GHz, in cycles | bench `sweep` and `steady`, release-h |
| bench | every run passes | eleven of twelve pass, `workload` fails its 1% check (listed) | the same | release-h |
| coverage | 90% of lines and branches | not judged, since a run fails (listed) | the same | release-h |
| mutants | 85% of 30, 70% of 20 in control | not judged, since a run fails with no mutant on (listed) | the same | release-h |
| scan | 16 chains of at most 2,000 flops, shifting | 16 chains (5 x 1,957, 10 x 1,958, 464 on `fab_clk`); all shift in simulation, 2,058 edges at 10 ns | the same | `make scan-shift-sim`, release-h |
| reset | no control output unknown after reset | none unknown | the same | `make reset-x-sim`, release-h |
| RC fit | M2 to M7 fitted to this block's extraction, within 2% | not met: the committed table, fitted on a 1.3 layout, lies 2 to 3% above a fresh fit of release-h in the capacitance of M2 to M7 (M2 0.174 against 0.169 fF/um); a refit rebuilds the layout and was not run (listed, `rc_fit`) | the same layout | project script, release-h |
| correlation | capacitance within 5% at the median, within 10% for 95% of nets; 500 worst endpoints within 30 ps | median ratio 1.0180 (met); 75.8% of nets within 10%; 11 of the 500 worst endpoints more than 30 ps apart, worst 40.4 ps pessimistic at `u_inval.kill_push` (not met, listed); with the constraints at 800 ps, as make gives them | not run at this grade | `make signoff`, release-h |
| clock-path slew | 60 ps in both modes' SDC | 58.3 ps worst (`clk`, func, SS), no pin over | the same layout | project script, release-h |
| timing models | each model within 40 ps of the flat netlist and never optimistic on its own check | not made for release 1.5 (`make handoff` was not run on release-h); 1.4's views were within -18.9 to 0.0 ps (SS) and -11.8 to 0.0 ps (FF) | the same | release-g |
| protocol models | no error | message model 11.3 M states, pipeline model 1,197,551 states, chain model 4,454,428 states, no error; each new model mutant fails its check | the same | `make model` at 105e473 (model/murphi/README.rst) |
| reproducibility | the same inputs give the same layout | the release run's DEFs at every stage and its final netlist are byte-equal to those of a developer's build of f90b4ea's flow inputs (fill-b) | the same layout | runs/release-h.rst |

RTL freeze: the RTL was frozen at 564586a with the outline. Five changes
followed, each for a stated reason: the reverse map of doubly linked chains
(f829a59, review case C5 and the failing `sweep` run), the MSI data bits
31:16 dropped from the pipeline (1e1a7fa, unused by the interface), tag
sweeps waiting for interrupt room (1247436, a credit wrap found by the
bench), the reverse map's third design for the kill rate (ff23883 to
545ae74, release 1.1), and the walker's second-stage fill (d9773d4,
release 1.5, two faults of the fill request). Release 1.1 kept the outline
frozen with the RTL. Releases 1.2 to 1.4 change no RTL, and the outline
follows each netlist by the 62% rule, as it does for 1.5. The floorplan
document (Cells since the freeze) gives the cells, registers and area of
each unit at the freeze, at release 1.0 and at release 1.1.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, clocks, resets, hit pipeline, walks, invalidation, reverse map, parity, protocol models |
| doc/floorplan.rst | floorplan, clocking, port budgets, power grid and scan |
| doc/interface.rst | ports, memory formats, commands, events and the outcome wherever requests meet |
| doc/integration.rst | integration notes: pins, budgets, clocks, resets, AXI port, scan, supply, keep-out and the hand-off views |
| doc/flow_library.rst | the flow library handed off with the block: technology set-up, cell lists, layer RC table and stage margins |
| doc/release_notes.rst | what releases 1.0 to 1.5 contain, their hand-off views and their open items |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the table of runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building

The project needs the ASAP7 kit and the open flow scripts' platform
(`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, Verilator, KLayout, rumur, and the
machine's `signoff` command, which is the project's sign-off. The tools
that synthesize, place and route, simulate and prove equivalence are named
in tools/README.rst. `build/` may be a link to a scratch folder.

| command | result |
|---|---|
| `make synth` | the synthesized netlist, build/iru/synth.v, for the grade that the layout is built for (`BUILD_GRADE`, 1250 by default) |
| `make place` | floorplan, power grid, placement and scan chains, build/iru/3_place.def |
| `make route` | clock tree, global and detailed routing, build/iru/5_2_route.def |
| `make eco` | hold repair on the routed wires, build/iru/6_final.def and 6_final.v |
| `make gds picture` | the merged GDS and the layout picture |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make handoff` | the hand-off views of the final layout in build/iru/handoff, with the 1.25 GHz grade's constraints, each read back (after `make signoff`, whose extraction it takes); `HANDOFF_GRADE=1150` writes the 1.15 GHz grade's to build/iru/handoff-1150 |
| `make handoff-selftest` | breaks each view in turn and requires its read-back to fail |
| `make bench` | the testbench's runs on the RTL; `make -f tools/sim.mk claims` runs the claims that the design misses (tb/runs_claims.txt) |
| `make signoff` | the whole sign-off run of the 1.15 GHz grade, then the scan shift and four-state reset simulations, the layout figures (RC fit, correlation, SLVT share, starting utilization, clock-path slew) and the claims list at the grade's period; `SIGNOFF_GRADE=1250 SIGNOFF_SCRIPTS=` runs the 1.25 GHz grade's sign-off alone, into build/signoff/iru-1250 |
| `make power` | the flow's own power estimate of the final layout on the bench's workload (about 30 minutes, mostly the gate-level simulation); `POWER_ACCEPT_ERROR` names the one listed error that the run may end with, and `BUILD_GRADE=1150` times it at 869.5 ps |
| `make power-groups`, `make hold-causes` | sign-off's power split by kind, class, unit and cell group, and the hold delay cells by cause |
| `make unit-table UNIT_RUN=...` | the floorplan document's table of cells, registers and area by unit, from a results folder's netlist |
| `make model` | the two Murphi protocol models (outside CI) |
| `make rc-fit`, `make layer-rc-round` | the layer RC table against a fresh fit on the final layout, and one round of its fixed point |
| `make correlation` | the global-route stage's estimate of the final netlist against sign-off's extraction, part of `make signoff` |
| `make -j6 ci` | the landing checks, the source checks beside the flow; `.ci/run` calls it |

The test command is `make -j6 --output-sync=target ci THREADS=8`, which
`.ci/run` calls in a fresh, empty build folder of its own (a checkout that
already has build/ keeps it, and CI then runs on a copy of the committed
tree). A run from a clean clone of 8cdee61 passed in 33.2 minutes beside the release run's sign-off (runs/ci.rst, ci-j); while the workload run fails, its coverage and mutant checks stay open and judge nothing. It runs `signoff run signoff/iru.toml --only` on lock and
design, on bench and coverage, and on mutants, as three runs side by side
(they end SIGNOFF PARTIAL with the workload's items open, as listed), the
bench's twelve runs again with the array bound checks (tb/README.rst), in
which the `workload` run's listed 1% error counts as a listed miss and any
other failure fails, the flow at full size through detailed routing and the
ECO, equivalence of the final netlist with the RTL, `signoff run --early`
on the placed DEF at the 1.25 GHz grade that the layout is built for, and
the project's own layout checks: the floorplan and scan targets, the flow
gate at placement and on the final layout (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies, unrouted
nets, router violations and negative slack that signoff/pending does not
list), and a self-test that shows those checks failing on bad inputs.
