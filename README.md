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
and 34 SRAM macros, on ASAP7 at 1.15 GHz. The block is not signed off by
the project's own definition: the sign-off command ends SIGNOFF PASS on the
release layout, but `make signoff` fails on its correlation script, and the
invalidation kill rate is open (signoff/pending).

![routed layout](runs/layout.png)

**Release 1.3 is commit f250079.** The picture is its routed layout, as the
release run release-f built it from a clean checkout with an empty build
folder (runs/release-f.rst). Release 1.3 is the block's power recovery: the
RTL, bench, pins and outline rule of 1.2, with synthesis now gating the
clock of every enable of 8 bits or more (runs/power-r13.rst). On the
bench's workload it draws 104.6 mW, against 121.4 mW in 1.2 and the goal of
117.0 mW. Its whole sign-off run ended SIGNOFF PASS in both modes (27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
not applicable), with setup +43.8 ps at SS and hold +7.9 ps at FF, in an
outline of 290.20 x 223.29 um that 62% gives the gated netlist.
The kill rate and the RC correlation hand-off target remain open
(signoff/pending), so `make signoff` exits non-zero, while its scan shift,
reset, RC fit, SLVT, utilization and clock-slew scripts pass. The lock
check reads N/A in a clone outside the project's folder; `signoff lock` in
the checkout passes.

Release 1.2 remains commit 0105c48 (runs/release-e.rst), release 1.1
commit 9177e57 (runs/release-d.rst), release 1.0.1 commit 3a35dc1
(runs/release-c.rst) and release 1.0 commit eb75d7b (runs/release-b.rst);
each builds from its own commit. The main branch after 1.3 adds run records,
documents and `make power`, the flow's own power estimate, which changes no
input of the layout or of sign-off.

## Targets and results

`signoff run signoff/iru.toml` is the project's sign-off command. The
project counts the block signed off only when that command ends SIGNOFF PASS
and every script of `make signoff` passes with no row left in
signoff/pending. Every figure names its run (runs/) and commit. Figures of
release-f are from a clean checkout of f250079 with an empty build folder.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 869.5 ps at SS with 5% OCV | setup slack +43.8 ps (func, SS), from the command input `cmd_valid` to `u_inval.fields[63]`; shift mode +317.1 ps | release-f, f250079 |
| hold | no negative slack at FF | +7.9 ps at FF, at an entry macro's write data; the ECO stage read that path at +10.3 ps on its own extraction, with its 10 ps hold margin met (+10.2 ps worst) | release-f |
| cells | about 85,000 (limit 113,000) | 85,939 at 59 walk entries, 29,911 registers, 1,119 clock gates inferred by synthesis beside the RTL's | release-f |
| outline | die at most 67,100 um2; the cells and macros at 62% of the core less the keep-out | 290.20 x 223.29 um, 64,798 um2; starting utilization 61.98%, 819 rows of 5,334 sites against the rule's 818.73 of 5,333.76 | utilization script, release-f |
| SLVT share | at most 28% | 6.15% of instances (6,284 of 102,155) | project script, release-f |
| static IR drop | 3% per rail | 1.01% on VDD, 0.86% on VSS | release-f |
| power | goal: at most 117.0 mW on the bench's workload (the project's own, from 1.2's 121.4 mW) | 104.6 mW: 78.5 mW in macros (56.0 mW of it the specification's adders, the rest typical-only Liberty, so an estimate), 11.0 mW sequential, 12.1 mW clock, 3.0 mW combinational; the flow's own estimate (`make power`) reads 104.8 mW on the same layout | release-f; runs/power-r13.rst |
| routing | no router violation, clean DRC | 0 router violations; DRC deck 0 markers outside the rules that stock blocks break; 126 tracks over adjusted capacity at global route | release-f |
| LVS, equivalence, gate-level simulation | pass | all pass | release-f |
| crossings, structure, electrical, clocks | pass | all pass; clock skew 24.5 ps, port skew 14.0 ps (limit 43.5 ps), register clock slew 34.5 ps at TT, worst signal slew 278.5 ps at SS (limit 320) | release-f |
| hit latency | at most 7 cycles after the MSI leaves the intake FIFO | 6 cycles from the FIFO read to `irq_valid` in every one of 6,099 judged hits (bound 7, bound into the design); 10.5 core cycles from the intake transfer with the clock crossing (the bench's bound 11) | CI's bound bench, ci-g at f250079 (runs/ci.rst, runs/hit-latency.rst); bench `lookup`, release-f |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% | bench `workload`, release-f |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.82 = 638.38 (tight); 10.91 cycles a miss under page invalidations every 240 cycles | bench `workload`, release-f |
| invalidation | one kill a cycle | every entry found by its chains, no sweep; through a reused slot 17 cycles for 8 kills; in steady state 2.78 cycles a kill (guest page 1.74, second-stage 2.20, host entry 25.06), 1.80 back to back, 17.79 slots a chain, 0.021 extra kills an invalidation (open, `kill_rate`) | bench `sweep` and `steady`, release-f |
| bench | every run passes | the twelve runs pass; the array bound and hit latency checks pass in CI's second bench | release-f; ci-g |
| coverage | 90% of lines and branches | 98.83% of lines, 98.48% of branches | release-f |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | release-f |
| scan | 16 chains of at most 2,000 flops, shifting | 16 chains (7 x 1,961, 8 x 1,962, 464 on `fab_clk`); all shift in simulation | `make scan-shift-sim`, release-f |
| reset | no control output unknown after reset | none unknown in 600 cycles | `make reset-x-sim`, release-f |
| RC fit | M2 to M7 fitted to this block's extraction | the committed table, fitted on a layout of the gated netlist, within 2% of a fresh fit on the release layout in all 12 values (1.4 to 1.8% above it) | project script, release-f |
| correlation | capacitance within 5% at the median, within 10% for 95% of nets; 500 worst endpoints within 30 ps | median ratio 1.0133 (met); 74.5% of nets within 10%; 60 of the 500 worst endpoints more than 30 ps apart, worst 54.9 ps pessimistic, the two timers within 5.4 ps (not met, listed) | project script, release-f |
| clock-path slew | 60 ps in both modes' SDC | 50.3 ps worst at SS and 45.0 ps at FF in both modes, no pin over | project script, release-f |
| timing models | each model within 40 ps of the flat netlist and never optimistic on its own check | SS model (setup, recovery) -15.6 to 0.0 ps; FF model (hold, removal) -12.1 to 0.0 ps | `make handoff`, release-f |
| protocol models | no error | message model 11.3 M states, pipeline model 1,197,551 states, chain model 4,454,428 states, no error; each new model mutant fails its check | `make model` at 105e473 (model/murphi/README.rst) |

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
rule. The floorplan document (Cells since the freeze) gives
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
| doc/release_notes.rst | what releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 contain, their hand-off views and their open items |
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
| `make synth` | the synthesized netlist, build/iru/synth.v |
| `make place` | floorplan, power grid, placement and scan chains, build/iru/3_place.def |
| `make route` | clock tree, global and detailed routing, build/iru/5_2_route.def |
| `make eco` | hold repair on the routed wires, build/iru/6_final.def and 6_final.v |
| `make gds picture` | the merged GDS and the layout picture |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make handoff` | the hand-off views of the final layout in build/iru/handoff, each read back (after `make signoff`, whose extraction it takes) |
| `make handoff-selftest` | breaks each view in turn and requires its read-back to fail |
| `make bench` | the testbench's runs on the RTL |
| `make signoff` | the whole sign-off run, then the scan shift and four-state reset simulations and the layout figures (RC fit, correlation, SLVT share, starting utilization, clock-path slew) |
| `make power` | the flow's own power estimate of the final layout on the bench's workload (about 28 minutes, mostly the gate-level simulation) |
| `make power-groups`, `make hold-causes` | sign-off's power split by kind, class, unit and cell group, and the hold delay cells by cause |
| `make model` | the two Murphi protocol models (outside CI) |
| `make rc-fit`, `make layer-rc-round` | the layer RC table against a fresh fit on the final layout, and one round of its fixed point |
| `make -j6 ci` | the landing checks, the source checks beside the flow; `.ci/run` calls it |

The test command is `make -j6 --output-sync=target ci THREADS=8`, which
`.ci/run` calls in a fresh, empty build folder of its own (a checkout that
already has build/ keeps it, and CI then runs on a copy of the committed
tree). A run from a clean clone took 13.5 minutes (runs/ci.rst, ci-g). It
runs `signoff run signoff/iru.toml --only` on lock and design, on
bench and coverage, and on mutants, as three runs side by side, the
bench's twelve runs again with the array bound checks (tb/README.rst), the flow at full size through
detailed routing and the ECO, equivalence of the final netlist with the
RTL, `signoff run --early` on the placed DEF, and the project's own layout
checks: the floorplan and scan targets, the flow gate at placement and on
the final layout (constraints that match nothing, unconstrained endpoints,
illegal macros, unconnected supplies, unrouted nets, router violations and
negative slack that signoff/pending does not list), and a self-test that
shows those checks failing on bad inputs.
