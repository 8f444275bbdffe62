# Carnelian-IRU

Carnelian-IRU is the nested interrupt remapping unit of one I/O root complex
of a virtualized server SoC. It takes MSI writes from the I/O fabric, looks
each one up in a shadow cache of 2,048 composed entries, and sends a posted
interrupt for the host. Misses are served by walks that read the guest and
host remapping entries over an AXI4 read port, through a second-stage
translation cache. Invalidations and configuration arrive on a command
stream; faults, parity reports and completions leave on an event stream.
The block is one flat level, `iru`, of about 85,000 cells and 34 SRAM
macros, on ASAP7 at 1.15 GHz.

![routed layout](runs/layout.png)

The picture is the routed layout of route-g, the final run (runs/runs.rst).
Its whole sign-off run, final-g, ended SIGNOFF PASS (runs/final.rst). The
project's own targets that remain open stand in signoff/pending and in the
table below: one kill a cycle after slots are reused, and the RC
correlation.

## Targets and results

`signoff run signoff/iru.toml` is the project's sign-off, and only its
SIGNOFF PASS signs the block off. Every figure names its run (runs/) and
commit.

Sign-off runs are named by their folder under build/signoff; layout runs
are in runs/runs.rst. route-g (flow at 266d502, RTL at 564586a) is the final
layout, and route-f (flow at fd72dff) the one before it, which differs only
in the stacks over the second-stage macros.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 869.5 ps at SS with 5% OCV | setup slack +57.9 ps (func, SS); shift mode +276.3 ps | sign-off final-g |
| hold | no negative slack at FF | +6.4 ps at FF (sign-off); OpenROAD's own extraction in the flow gate reads -15.7 ps (listed) | sign-off final-g; flow gate on route-f |
| cells | about 85,000 (limit 113,000) | 87,471 at 59 walk entries | route-g |
| starting utilization | 62%, 1.3:1 | 62.00%, die 282.96 x 217.62 um | project script, route-f |
| SLVT share | at most 28% | 2.11% of instances | project script, route-f |
| static IR drop | 3% per rail | 1.37% on VDD, 1.09% on VSS | sign-off final-g |
| power | for the record | 115.9 mW on the bench's workload | sign-off final-g |
| routing | no router violation, clean DRC | 0 router violations; DRC deck 0 markers outside the rules that stock blocks break; 62 gcell edges over adjusted capacity at global route | sign-off final-g |
| LVS, equivalence, gate-level simulation | pass | all pass | sign-off final-g; `make equiv` in CI |
| crossings, structure, electrical, clocks | pass | all pass; clock skew 16.9 ps, port skew 7.6 ps | sign-off final-g |
| hit latency | at most 7 cycles | 6 cycles | bench `lookup` |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% | bench `workload`, sign-off final-g |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.82 = 638.38 (tight) | bench `workload`, sign-off final-g |
| invalidation | one kill a cycle | a fresh chain 2.1 cycles a kill (fixed latency included); a chain through a reused slot sweeps, 34 cycles a kill (open, `kill_rate`) | bench `sweep` |
| bench | every run passes, under 40 s | the eleven sign-off runs pass, 26.9 s in sign-off; `sweep` fails as listed | sign-off final-g |
| coverage | 90% of lines and branches | 99.10% of lines, 98.05% of branches | sign-off final-g |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | sign-off final-g |
| scan | 16 chains of at most 2,000 flops, shifting | 16 chains (1,593, 14 x 1,594, 464 on `fab_clk`); all shift in simulation | `make scan-shift-sim`, route-f |
| reset | no control output unknown after reset | none unknown in 600 cycles | `make reset-x-sim` |
| RC fit | M2 to M7 fitted to this block's extraction | table fitted on route-b, in the flow since 8c51e38; route-f's own fit differs by up to 5.9% in capacitance (listed) | project script |
| correlation | capacitance within 5% at the median, within 10% for 95% of nets; 500 worst endpoints within 30 ps | route-f: median ratio 1.060, 54.7% of nets within 10%, endpoints up to 137.2 ps pessimistic; route-b: 1.050, 55.5%, 67.4 ps (listed) | project script, route-b |
| clock-path slew | measured where the SDC limits it | the SDC sets no clock-path limit; sign-off's clock slew 32.0 ps; the project script reads 64.8 ps worst at SS on route-f | sign-off final-g |
| protocol models | no error | message model 11.3 M states, pipeline model 5.7 M, no error | `make model`, 38ae4a8 |


RTL freeze: the RTL is frozen at 564586a, the last change that layout and
sign-off called for (SRAM clocks gated, from the power and static drop
report of full-b). Later RTL changes state their reason from a report, a
review or a failing test. Review case C5 (one kill a cycle after slots are
reused) is open and would be such a change.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, clocks, resets, hit pipeline, walks, invalidation, reverse map, parity, protocol models |
| doc/floorplan.rst | floorplan, clocking, port budgets, power grid and scan |
| doc/interface.rst | ports, memory formats, commands, events and the outcome wherever requests meet |
| doc/integration.rst | integration notes |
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
| `make bench` | the testbench's runs on the RTL |
| `make signoff` | the whole sign-off run, then the scan shift and four-state reset simulations and the layout figures (RC fit, correlation, SLVT share, starting utilization, clock-path slew) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make -j4 ci` | the landing checks, the source checks beside the flow; `.ci/run` calls it |

The test command is `make -j4 --output-sync=target ci THREADS=8`. It runs `signoff run signoff/iru.toml
--only lock,design,bench,coverage,mutants`, the flow at full size through
detailed routing and the ECO, equivalence of the final netlist with the
RTL, `signoff run --early` on the placed DEF, and the project's own layout
checks: the floorplan and scan targets, the flow gate at placement and on
the final layout (constraints that match nothing, unconstrained endpoints,
illegal macros, unconnected supplies, unrouted nets, router violations and
negative slack that signoff/pending does not list), and a self-test that
shows those checks failing on bad inputs.
