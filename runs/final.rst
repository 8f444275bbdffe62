Sign-off run final-g
====================

The whole ``signoff run signoff/iru.toml -D results=build/route-g --record``
on the routed layout of route-g (flow at 266d502, RTL at 564586a, 59 walk
entries), in both modes, took 58 minutes and ended::

    SIGNOFF PASS iru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv, written by the run. Lines of the
report:

.. list-table::
   :header-rows: 1

   * - check
     - line
   * - slack
     - ``setup/func/SS 0.057915 ns (at least 0), axi_rid[6] to u_walker.u_rport.main_data[137]$_DFFE_PP_/D``;
       ``hold/func/FF 0.006405 ns (at least 0), scan_in[14] to u_walker.u_arport.main_data[43]$_DFFE_PP_/SI``;
       ``setup/shift/SS 0.27633 ns``
   * - ir
     - ``drop/VDD 1.3653 % (at most 3), 9.56 mV at u_lookup.g_way[2].u_tag.u_macro``;
       ``drop/VSS 1.0923 % (at most 3)``
   * - power
     - 115.9 mW on the bench's workload (208.3 mW on route-b, before the SRAM clocks were gated)
   * - drc, routing
     - 0 markers outside the rules that stock blocks break; 0 router violations
   * - coverage, mutants
     - 99.10% of lines, 98.05% of branches; 28 of 30 and 15 of 20 mutants caught
   * - clocks
     - skew 16.9 ps, port skew 7.6 ps, clock slew 32.0 ps

The run before it, final on route-f, passed every check but DRC: 69 markers
of ``M6.W.2`` ("Max. vertical width of M6 : 640nm") over the second-stage
macros, whose full via arrays drew M6 pads as tall as the 1.6 um M8 straps.
route-g holds those stacks to four rows of cuts, and nothing else changed.

The project's own checks on the final layouts: the scan shift simulation of
all 16 chains and the four-state reset simulation pass (route-f), SLVT is
2.11% of instances and the starting utilization 62.00% (route-f). The
correlation misses its bars (route-f: median capacitance ratio 1.060, 54.7%
of nets within 10%, 500 worst endpoints up to 137.2 ps off), and a fresh RC
fit on route-f differs from the committed table by up to 5.9%. These, the
bench's failing sweep run and the flow gate's hold reading stand in
signoff/pending. The layout figures were not measured again on route-g.
