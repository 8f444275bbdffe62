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

![placed layout](runs/layout.png)

The picture is the routed layout of run route-a (runs/route-a.rst), which
still has router violations. It is not signed off.

## Targets and results

The design is not signed off: no full `signoff run` has been made yet, and
every open item stands in signoff/pending. Figures name their run (runs/)
or the sign-off run folder and the commit they were measured on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 869.5 ps at SS with OCV | placed WNS +27.2 ps; routed +24.7 ps (router's timing, not extracted) | place-b, route-a |
| hold at FF | no negative slack | sign-off slack check +8.4 ps at FF; the flow's extracted check reads -29.0 ps (open) | route-b, d303796 |
| trial placement bar | WNS no worse than -43 ps | +27.2 ps | place-b |
| cells | about 85,000 (limit 113,000) | 86,326 at 59 walk entries | place-b, bd7e053 |
| starting utilization | 62% | 62.05%, die 283.0 x 217.6 um (1.30:1) | route-a |
| hit latency | at most 7 cycles | 6 cycles | bench `lookup`, 1b26b9d |
| hit throughput | goal: at least 99% of MSIs taken | 100.00% | bench `workload`, 1b26b9d |
| miss throughput | goal: walks x interval at most 640 | 59 x 10.82 = 638 (tight) | bench `workload`, 2a76f18 |
| bench | every run passes | all 11 runs pass, 33 to 43 s in all (38 s at 2a76f18) | `make bench`, 5c072a7 |
| coverage | 90% of lines and branches | 98.95% lines, 98.05% branches (nine runs) | build/signoff/tb-mut-nine, 1b26b9d |
| mutants | 26 of 30, 14 of 20 in control | 17 of 30, 12 of 20 (open) | build/signoff/tb-mut-nine, 1b26b9d |
| protocol models | no error | message model 11.3 M states, pipeline model 5.7 M, no error | `make model`, 38ae4a8 |
| routing | no overflow, no DRC | 40 gcell edges over adjusted capacity, 4 router markers on M4 (open) | route-b, d303796 |
| static IR drop | 3% per rail | 2.2% VDD, 1.7% VSS (router's estimate, not sign-off's) | route-a |
| SLVT share | at most 28% | 9,356 SLVT cells, 4.2% of all instances with fill (flow report; the project's own script is not yet written) | route-a |
| scan | 16 chains, at most 2,000 flops | 16 chains, about 1,566 flops each, fabric chain 904 | place-a |
| RC fit and correlation | 5% median, 10% at 95%; 30 ps on 500 endpoints | not yet made (open) | |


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
(`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, Verilator, rumur, and the machine's
`signoff` command, which is the project's sign-off. The tools that
synthesize, place and route, simulate and prove equivalence are named in
tools/README.rst. `build/` may be a link to a scratch folder.

| command | result |
|---|---|
| `make synth` | the synthesized netlist, build/iru/synth.v |
| `make place` | floorplan, power grid, placement and scan chains, build/iru/3_place.def |
| `make picture` | the layout picture |
| `make bench` | the testbench's runs on the RTL |
| `make model` | the two Murphi protocol models (outside CI) |
| `make ci` | the landing checks; `.ci/run` calls it |

The test command is `make ci`. It runs `signoff run signoff/iru.toml
--only lock,design,bench,mutants`, the flow at full size as far as it goes
(now placement), `signoff run --early` on the placed DEF, and the project's
own layout checks: the floorplan and scan targets, the flow gate
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies and negative slack that signoff/pending does not list),
and a self-test that shows both checks failing on bad inputs.
