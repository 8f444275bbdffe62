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
invalidated key. The block is one flat level, `iru`, of about 86,000 cells
and 34 SRAM macros, on ASAP7 at 1.15 GHz, in one layout that is built for a
faster grade of 1.25 GHz. The 1.15 GHz grade is signed off by the sign-off
command (SIGNOFF PASS), but not by the project's own definition: `make
signoff` fails on its RC fit and correlation scripts, and the invalidation
kill rate is open (signoff/pending). The 1.25 GHz grade meets every layout,
timing and logic check at 800 ps, and is not signed off: the bench's
`workload` run fails its 1% check at that clock on the RTL itself
(signoff/pending).

![routed layout](runs/layout.png)

**Release 1.4 is commit 7f248bc.** The picture is its routed layout, as the
release run release-g built it from a clean checkout of 9d3d92b with an
empty build folder (runs/release-g.rst); 7f248bc changes only documents,
run records and signoff/pending after 9d3d92b, and both sign-off runs ran
at 7f248bc on that build. Release 1.4 is the block's 1.25 GHz speed grade:
the RTL, bench, pins and outline rule of 1.3, with the flow building the
layout for 800 ps. On the same GDS the 1.15 GHz grade's whole sign-off run
ended SIGNOFF PASS in both modes (27 checks passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), with setup +99.1 ps at
SS, hold +10.1 ps at FF and 106.3 mW on the bench's workload (1.3: 104.6
mW, goal 117.0 mW). The 1.25 GHz grade's run at 800 ps ended SIGNOFF
OPEN: it passed every layout, timing and logic check, with setup +33.8 ps
at SS and hold +10.1 ps at FF, and the bench's `workload` run fails: its
second miss phase, with a page invalidation every 240 cycles, runs 2.5% slower than the first
where the bench allows 1%. The run fails on the RTL too, and at 865 and
1,000 ps as well, so it is a weakness of the design that the 1.15 GHz grade
passes only near its own period (at 860 ps and from 869.5 to 900 ps among
those tried; runs/grade-1250.rst). The items that need
the workload stand in signoff/pending for that grade. The kill rate, the RC
fit and the correlation targets remain open, so `make signoff` exits
non-zero, while its scan shift, reset, SLVT, utilization and clock-slew
scripts pass. The lock check reads N/A in a clone outside the project's
folder; `signoff lock` in the checkout passes.

Release 1.3 remains commit f250079 (runs/release-f.rst), release 1.2
commit 0105c48 (runs/release-e.rst), release 1.1 commit 9177e57
(runs/release-d.rst), release 1.0.1 commit 3a35dc1 (runs/release-c.rst) and
release 1.0 commit eb75d7b (runs/release-b.rst); each builds from its own
commit. The main branch after 1.4 adds run records, documents and the
project's own pending rows (`rc_fit`, the correlation figures of release-g).

## Targets and results

`signoff run signoff/iru.toml` is the project's sign-off command, at the
1.15 GHz grade; `-D grade=1250` runs the 1.25 GHz grade (`make signoff
SIGNOFF_GRADE=1250`). The project counts a grade signed off only when that
command ends SIGNOFF PASS and every script of `make signoff` passes with no
row left in signoff/pending. Every figure names its run (runs/) and commit.
Figures of release-g are from the layout built from a clean checkout of
9d3d92b with an empty build folder, signed off at 7f248bc. The 1.25 GHz
column gives only what differs from the 1.15 GHz column.

| target | specification | 1.15 GHz grade (869.5 ps) | 1.25 GHz grade (800 ps) | run, commit |
|---|---|---|---|---|
| core clock | the grade's period at SS with 5% OCV; setup uncertainty 26.1 ps (3% of 869.5 ps, 3.26% of 800 ps) | setup +99.1 ps (func, SS); shift mode +355.1 ps | setup +33.8 ps (func, SS), from `axi_rdata[40]` to `u_walker.u_rport.skid_data[40]` through three delay cells that the port path needs for hold (runs/grade-1250.rst); shift mode +285.6 ps | release-g |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF OPEN, not signed off: 20 checks pass, the workload run fails (bench, gate-level simulation, coverage, mutants, power, drop and two goals stand in signoff/pending for this grade) | release-g |
| hold | no negative slack at FF | +10.1 ps at FF; the ECO stage, now on an extraction made as sign-off makes it, closed at +10.1 ps (runs/eco-extraction.rst) | the same layout and hold | release-g |
| stage margins | placement 40, clock tree 25, global route 15 ps of setup; 10 ps of hold | at 800 ps: placement +23.0 ps (under its margin, runs/grade-1250.rst), clock tree +24.2 ps (0.8 ps under), global route +18.4 ps, ECO +28.8 ps after hold repair, hold +10.1 ps | the layout is built at this grade | flow stage reports, release-g |
| cells | about 85,000 (limit 113,000) | 85,951 at 59 walk entries, 29,911 registers; 105,142 placed cells (1.3: 102,155) | the same layout | release-g |
| outline | die at most 67,100 um2; the cells and macros at 62% of the core less the keep-out | 289.93 x 223.02 um, 64,659 um2; starting utilization 61.99%, 818 rows of 5,329 sites against the rule's 817.93 of 5,328.52 | the same layout | utilization script, release-g |
| SLVT share | at most 28% | 12.05% of instances (12,668 of 105,142); 1.3: 6.15% | the same layout | project script, release-g |
| cell area | none (the project's own record) | 19,157 um2 of standard cells (1.3: 19,048, +0.6%) | the same layout | release-g |
| static IR drop | 3% per rail | 1.02% on VDD, 0.91% on VSS | not measured: the drop is read at the workload's power | release-g |
| power | goal: at most 117.0 mW on the bench's workload at 1.15 GHz | 106.3 mW: 78.5 mW in macros (56.0 mW of it the specification's adders, the rest typical-only Liberty, so an estimate), 11.2 mW sequential, 13.4 mW clock, 3.2 mW combinational; 1.3 drew 104.6 mW on its own layout, so building for 800 ps costs 1.7 mW here | not measured, since the workload run fails; derived from the 1.15 GHz figures with the Liberty's dynamic power scaled by 869.5/800 and the adders and leakage kept, about 110.3 mW | release-g |
| routing | no router violation, clean DRC | 0 router violations; DRC deck 0 markers outside the rules that stock blocks break; 108 tracks over adjusted capacity at global route | the same layout | release-g |
| LVS, equivalence, gate-level simulation | pass | all pass | LVS and equivalence pass; gate-level simulation fails on the workload run alone | release-g |
| crossings, structure, electrical, clocks | pass | all pass; clock skew 22.4 ps, port skew 8.1 ps, register clock slew 35.8 ps at TT | all pass, the same figures | release-g |
| hit latency | at most 7 cycles after the MSI leaves the intake FIFO | 6 cycles from the FIFO read to `irq_valid` in every one of 6,099 judged hits (CI's bound bench, bound into the design) | in cycles, as at 1.15 GHz | ci-i at 32ed203 (runs/ci.rst, runs/hit-latency.rst) |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% | 100.00% (the run then fails its invalidation check) | bench `workload`, release-g |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.82 = 638.38 (tight); 10.91 cycles a miss under page invalidations every 240 cycles | 59 x 10.65 = 628.35; 10.92 cycles under page invalidations, 2.5% slower, over the bench's 1% (open) | bench `workload`, release-g; RTL bench at 0.8 ns (runs/grade-1250.rst) |
| invalidation | one kill a cycle | every entry found by its chains, no sweep; in steady state 2.78 cycles a kill (guest page 1.74, second-stage 2.20, host entry 25.06), 1.80 back to back, 0.021 extra kills an invalidation (open, `kill_rate`) | in steady state 2.69 cycles a kill (guest page 1.90, second-stage 2.05, host entry 20.05), 1.86 back to back | bench `sweep` and `steady`, release-g |
| bench | every run passes | the twelve runs pass | eleven pass, `workload` fails | release-g |
| coverage | 90% of lines and branches | 98.83% of lines, 98.48% of branches | not judged, since a run fails | release-g |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | not judged, since a run fails | release-g |
| scan | 16 chains of at most 2,000 flops, shifting | 16 chains (7 x 1,961, 8 x 1,962, 464 on `fab_clk`); all shift in simulation | the same | `make scan-shift-sim`, release-g |
| reset | no control output unknown after reset | none unknown in 600 cycles | the same | `make reset-x-sim`, release-g |
| RC fit | M2 to M7 fitted to this block's extraction, within 2% | not met: the committed table, fitted on a 1.3 layout, lies 2.2 to 3.0% above a fresh fit of release-g in five capacitances (M2 to M5, M7); a refit rebuilds the layout and was not run (listed, `rc_fit`) | the same layout | project script, release-g |
| correlation | capacitance within 5% at the median, within 10% for 95% of nets; 500 worst endpoints within 30 ps | median ratio 1.0203 (met); 74.3% of nets within 10%; 17 of the 500 worst endpoints more than 30 ps apart (1.3: 60), worst 43.0 ps pessimistic (not met, listed) | the same figures with the constraints at 800 ps | `make correlation BUILD_GRADE=1150` and `make signoff`, release-g |
| clock-path slew | 60 ps in both modes' SDC | 55.4 ps worst at SS, no pin over | the same layout | project script, release-g |
| timing models | each model within 40 ps of the flat netlist and never optimistic on its own check | see the 1.25 GHz column; the 1.15 GHz grade's views are in their own folder | SS model (setup, recovery) -18.9 to 0.0 ps; FF model (hold, removal) -11.8 to 0.0 ps | `make handoff`, release-g |
| protocol models | no error | message model 11.3 M states, pipeline model 1,197,551 states, chain model 4,454,428 states, no error; each new model mutant fails its check | the same | `make model` at 105e473 (model/murphi/README.rst) |
| reproducibility | the same inputs give the same layout | two clean builds in different folders at 4 threads, and the release run, a developer's build and CI's build at 8 threads, byte-equal at every stage; the GDS files differ only in their date fields | the same layout | runs/reproducibility.rst, ci-i |

RTL freeze: the RTL was frozen at 564586a with the outline. Four changes
followed, each for a stated reason: the reverse map of doubly linked chains
(f829a59, review case C5 and the failing `sweep` run), the MSI data bits
31:16 dropped from the pipeline (1e1a7fa, unused by the interface), tag
sweeps waiting for interrupt room (1247436, a credit wrap found by the
bench), and the reverse map's third design for the kill rate (ff23883 to
545ae74, release 1.1). Release 1.1 kept the outline frozen with the RTL.
Release 1.2 changes no RTL and sizes the outline again by the 62% rule for
the shipped netlist. Release 1.3 changes no RTL either: synthesis gates the
clock of enables, and the outline follows the smaller netlist by the same
rule. Release 1.4 changes no RTL: synthesis and the layout aim at 800 ps,
and the outline follows that netlist by the same rule. The floorplan document (Cells since the freeze) gives
the cells, registers and area of each unit at the freeze, at release 1.0
and at release 1.1.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, clocks, resets, hit pipeline, walks, invalidation, reverse map, parity, protocol models |
| doc/floorplan.rst | floorplan, clocking, port budgets, power grid and scan |
| doc/interface.rst | ports, memory formats, commands, events and the outcome wherever requests meet |
| doc/integration.rst | integration notes: pins, budgets, clocks, resets, scan, supply, keep-out and the hand-off views |
| doc/flow_library.rst | the flow library handed off with the block: technology set-up, cell lists, layer RC table and stage margins |
| doc/release_notes.rst | what releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.4 contain, their hand-off views and their open items |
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
| `make bench` | the testbench's runs on the RTL |
| `make signoff` | the whole sign-off run of the 1.15 GHz grade, then the scan shift and four-state reset simulations and the layout figures (RC fit, correlation, SLVT share, starting utilization, clock-path slew); `SIGNOFF_GRADE=1250 SIGNOFF_SCRIPTS=` runs the 1.25 GHz grade's sign-off alone, into build/signoff/iru-1250 |
| `make power` | the flow's own power estimate of the final layout on the bench's workload (about 28 minutes, mostly the gate-level simulation) |
| `make power-groups`, `make hold-causes` | sign-off's power split by kind, class, unit and cell group, and the hold delay cells by cause |
| `make unit-table UNIT_RUN=...` | the floorplan document's table of cells, registers and area by unit, from a results folder's netlist |
| `make model` | the two Murphi protocol models (outside CI) |
| `make rc-fit`, `make layer-rc-round` | the layer RC table against a fresh fit on the final layout, and one round of its fixed point |
| `make correlation` | the global-route stage's estimate of the final netlist against sign-off's extraction, part of `make signoff` |
| `make -j6 ci` | the landing checks, the source checks beside the flow; `.ci/run` calls it |

The test command is `make -j6 --output-sync=target ci THREADS=8`, which
`.ci/run` calls in a fresh, empty build folder of its own (a checkout that
already has build/ keeps it, and CI then runs on a copy of the committed
tree). A run from a clean clone took 16.0 minutes (runs/ci.rst, ci-i). It
runs `signoff run signoff/iru.toml --only` on lock and design, on
bench and coverage, and on mutants, as three runs side by side, the
bench's twelve runs again with the array bound checks (tb/README.rst), the flow at full size through
detailed routing and the ECO, equivalence of the final netlist with the
RTL, `signoff run --early` on the placed DEF at the 1.25 GHz grade that the layout is built for, and the project's own layout
checks: the floorplan and scan targets, the flow gate at placement and on
the final layout (constraints that match nothing, unconstrained endpoints,
illegal macros, unconnected supplies, unrouted nets, router violations and
negative slack that signoff/pending does not list), and a self-test that
shows those checks failing on bad inputs.
