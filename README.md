# Carnelian-IRU

Carnelian-IRU is the nested interrupt remapping unit of one I/O root complex
of a virtualized server SoC. It takes MSI writes from the I/O fabric, looks
each one up in a shadow cache of 2,048 composed entries, and sends a posted
interrupt for the host. Misses are served by walks that read the guest and
host remapping entries over an AXI4 read port, through a second-stage
translation cache. Invalidations and configuration arrive on a command
stream; faults, parity reports and completions leave on an event stream,
and a reverse map of doubly linked chains finds every shadow entry of an
invalidated key. The block is one flat level, `iru`, of about 92,000 cells
and 34 SRAM macros, on ASAP7 at 1.15 GHz. The block is not signed off by
the project's own definition: the sign-off command ends SIGNOFF PASS on the
release layout, but `make signoff` fails on its correlation script, and the
invalidation kill rate is open (signoff/pending).

![routed layout](runs/layout.png)

**Release 1.0.1 is commit 3a35dc1.** The picture is its routed layout, as
the release run release-c rebuilt it from a clean checkout with an empty
build folder (runs/release-c.rst). Its whole sign-off run ended SIGNOFF
PASS in both modes (27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable), and `make handoff` built and read
back every view. Release 1.0.1 keeps the netlist of 1.0 and changes the
flow and the hand-off: the ECO stage repairs hold on the routed layout's
extraction, the router's timer reads as sign-off's, and the timing models
are made safe for hold and carry recovery and removal arcs for the resets
(doc/release_notes.rst). Two of the project's own
targets remain open, as the table below says: invalidations kill more
slowly than one a cycle, and the RC correlation hand-off target is not met.
`make signoff` therefore exits non-zero, while its scan shift, reset, RC
fit, SLVT, outline and clock-slew scripts pass. The lock check reads N/A in
a clone outside the project's folder; `signoff lock` in the checkout
passes. Release 1.0 remains commit eb75d7b (runs/release-b.rst).

The main branch after 1.0.1 carries the reverse map's third design, aimed
at one kill a cycle, and is not a release. Its first build (ff23883) failed
four bench runs on faults of the design (design review, First build of the
third reverse map), and the fixes, each class's dead list in flops and the
drain behind walks of the same class, were reviewed again (Sixth review)
and built at 545ae74, on which all twelve bench runs pass in the
simulator's own build. In the ``steady`` run it kills at 2.78 cycles a kill
on a quiet engine (guest page 1.74, second-stage 2.20, host entry 25.06)
and 1.80 back to back, against release 1.0's 3.96 (runs/rmap-third-2.rst).
Its layout from a clean clone of a762388 met the flow's own setup by 13.2
ps and hold by 10.2 ps at the frozen outline with no routing violation,
and a whole sign-off run of that layout (run rc-r3) passed every check of
the layout, timing in both modes included, but failed coverage and mutants
with the bench of that commit: the coverage build drew a host bucket whose
bound left out killed slots that the design leaves linked, and 25 of 30
mutants were caught against 26 required. The bench at a30c52b counts those
slots and catches one more mutant, and separate sign-off runs of coverage
and mutants then pass on the same RTL (98.83% of lines, 26 of 30 and 16 of
20 mutants), but no whole run has yet passed, so the third design is not
signed off.
Release 1.0.1 above is built from its own commit.

## Targets and results

`signoff run signoff/iru.toml` is the project's sign-off command. The
project counts the block signed off only when that command ends SIGNOFF PASS
and every script of `make signoff` passes with no row left in
signoff/pending. Every figure names its run (runs/) and commit. Figures of
release-c are from a clean checkout of 3a35dc1 with an empty build folder.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 869.5 ps at SS with 5% OCV | setup slack +25.6 ps (func, SS); shift mode +300.5 ps | release-c, 3a35dc1 |
| hold | no negative slack at FF | +9.1 ps at FF; the ECO stage read +10.3 ps on the same extraction | release-c |
| cells | about 85,000 (limit 113,000) | 91,503 at 59 walk entries, 26,202 registers | release-c |
| outline | die at most 61,600 um2, kept from the freeze | 282.96 x 217.62 um, 61,578 um2; starting utilization 63.80% (62% sized the outline at the freeze) | release-c; utilization script, release-c |
| SLVT share | at most 28% | 3.20% of instances | project script, release-c |
| static IR drop | 3% per rail | 1.40% on VDD, 1.07% on VSS | release-c |
| power | for the record | 115.9 mW on the bench's workload, 79.1 mW of it in macros | release-c |
| routing | no router violation, clean DRC | 0 router violations; DRC deck 0 markers outside the rules that stock blocks break; 175 tracks over adjusted capacity at global route | release-c |
| LVS, equivalence, gate-level simulation | pass | all pass | release-c |
| crossings, structure, electrical, clocks | pass | all pass; clock skew 36.3 ps, port skew 22.1 ps (limit 43.5 ps), register clock slew 33.9 ps at TT | release-c |
| hit latency | at most 7 cycles | 6 cycles | bench `lookup`, release-c |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% | bench `workload`, release-c |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.82 = 638.38 (tight) | bench `workload`, release-c |
| invalidation | one kill a cycle | every entry found by its chains, no sweep; through a reused slot 17 cycles for 8 kills (was 273); in steady state 3.96 cycles a kill (guest page 3.05, second-stage 3.53, host entry 20.94), 0.042 extra kills an invalidation (open, `kill_rate`) | bench `sweep` and `steady`, release-c |
| bench | every run passes | the twelve runs pass; the array bound checks pass in CI's second bench | release-c; ci-b |
| coverage | 90% of lines and branches | 99.37% of lines, 98.72% of branches | release-c |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | release-c |
| scan | 16 chains of at most 2,000 flops, shifting | 16 chains (11 x 1,714, 4 x 1,715, 464 on `fab_clk`); all shift in simulation | `make scan-shift-sim`, release-c |
| reset | no control output unknown after reset | none unknown in 600 cycles | `make reset-x-sim`, release-c |
| RC fit | M2 to M7 fitted to this block's extraction | the committed table, fitted on route-h0, within 2% of a fresh fit on the release layout in all 12 values | project script, release-c |
| correlation | capacitance within 5% at the median, within 10% for 95% of nets; 500 worst endpoints within 30 ps | median ratio 1.008 (met); 75.4% of nets within 10%; 57 of the 500 worst endpoints more than 30 ps apart, worst 57.1 ps pessimistic, all on parasitics, the two timers within 3.4 ps (not met, listed) | project script, release-c |
| clock-path slew | 60 ps in both modes' SDC | 53.8 ps worst at SS and 46.0 ps at FF in both modes, no pin over | project script, release-c |
| timing models | each model within 40 ps of the flat netlist and never optimistic on its own check | SS model (setup, recovery) -18.3 to 0.0 ps; FF model (hold, removal) -12.2 to 0.0 ps | `make handoff`, release-c |
| protocol models | no error | message model 11.3 M states, pipeline model 1,201,227 states, chain model of the third reverse map 896,583 states, no error; each new model mutant fails its check | model runs of 02407e2 and e977f47 (model/murphi/README.rst) |

RTL freeze: the RTL was frozen at 564586a with the outline. Three changes
followed, each for a stated reason: the reverse map of doubly linked chains
(f829a59, review case C5 and the failing `sweep` run), the MSI data bits
31:16 dropped from the pipeline (1e1a7fa, unused by the interface), and tag
sweeps waiting for interrupt room (1247436, a credit wrap found by the
bench). The outline stayed as frozen.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, clocks, resets, hit pipeline, walks, invalidation, reverse map, parity, protocol models |
| doc/floorplan.rst | floorplan, clocking, port budgets, power grid and scan |
| doc/interface.rst | ports, memory formats, commands, events and the outcome wherever requests meet |
| doc/integration.rst | integration notes: pins, budgets, clocks, resets, scan, supply, keep-out and the hand-off views |
| doc/flow_library.rst | the flow library handed off with the block: technology set-up, cell lists, layer RC table and stage margins |
| doc/release_notes.rst | what releases 1.0 and 1.0.1 contain, their hand-off views and their open items |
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
| `make model` | the two Murphi protocol models (outside CI) |
| `make rc-fit`, `make layer-rc-round` | the layer RC table against a fresh fit on the final layout, and one round of its fixed point |
| `make -j6 ci` | the landing checks, the source checks beside the flow; `.ci/run` calls it |

The test command is `make -j6 --output-sync=target ci THREADS=8`, which
`.ci/run` calls in a fresh, empty build folder of its own (a checkout that
already has build/ keeps it, and CI then runs on a copy of the committed
tree). A run from a clean clone took 28.0 minutes (runs/ci.rst, ci-c). It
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
