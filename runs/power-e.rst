Power of release 1.2 (release-e)
================================

Release 1.2 of the block, commit 0105c48, was signed off in the release
run release-e. Its power check timed the final layout at TT with the TT
extraction and the toggle rates of the bench's ``workload`` run, in the
functional mode, and gave 121.4 mW. This record splits that figure by
kind, class, unit and cell group, and counts the hold delay cells of the
same layout by cause. Every figure below is of release-e at 0105c48 and
comes from sign-off's power check on ``workload`` at TT, unless a table
says otherwise.

Two parts of the total are not measured. The kit's SRAM Liberty has a
typical view only, so the macros' Liberty figures are estimates. Sign-off
also adds the specification's assumption of 2.0 mW for each 256-word macro
and 0.8 mW for each smaller one (56.0 mW for the 34 macros), which no
SRAM model here confirms. The activity comes from a simulation without cell
delays, so glitch power is left out.

The tables come from ``checks/power_groups.py`` and
``flow/hold_causes.tcl``, run on release-e's build folder (``<build>``)::

    make -j4 hold-causes RESULTS=<build>/iru SIGNOFF_OUT=<build>/signoff/iru TECH_DIR=<build>/tech FIGURE_THREADS=1
    make power-groups SIGNOFF_OUT=<build>/signoff/iru

``make power-groups`` reads the sign-off output folder (report.json, the
power of each instance, the toggle rates, sign-off's DEF and the macro
Liberty that the power check read) and fails unless its groups and its
units each add up to sign-off's total within 0.01 mW. Once
``make hold-causes`` has run, it also splits the hold cells' power by
cause. ``make hold-causes`` runs one timer session for each mode and
corner and then the summary, 5 min 14 s in all with the four sessions side
by side on one thread each.

Where the power goes
--------------------

The macros take 78.5 mW (65%), the flops 25.9 mW (21%) and the clock
tree with its gates 13.7 mW (11%). The logic, the hold cells and the port
buffers draw 3.3 mW together. The instance figures add up to sign-off's
own, by kind and by class, to the microwatt.

.. list-table:: Power by kind and by class, release-e, workload at TT, mW
   :header-rows: 1

   * - kind
     - mW
     - class
     - mW
   * - internal
     - 49.143
     - clock (tree buffers and clock gates)
     - 13.668
   * - switching
     - 11.743
     - sequential
     - 25.937
   * - leakage
     - 4.545
     - combinational
     - 3.304
   * - macro adders
     - 56.000
     - macro (22.522 Liberty, 56.000 adders)
     - 78.522
   * - total
     - 121.431
     - total
     - 121.431

The cell groups below are exclusive and are taken in this order: macros,
fill and tap, clock gates (``ICG*``), clock-tree cells (every other driver
of a net that the DEF marks ``USE CLOCK``), hold delay cells, flops, port
buffers (``input*`` and ``output*``) and the rest of the logic. All 1,287
clock-tree cells found by their nets are named ``clkbuf_*``. The hold
delay cells are the union of every ``HB*`` cell (5,119) and every
instance named ``hold*`` (5,075). The union holds 5,301 cells, since 182
``hold*`` instances were later resized to plain buffers and 226 port input
buffers are ``HB`` cells.

.. list-table:: Power by cell group, release-e, workload at TT
   :header-rows: 1

   * - group
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share
   * - SRAM macros, sign-off's adders
     - 34
     -
     -
     -
     - 56.000
     - 46.1%
   * - SRAM macros, Liberty (estimate)
     - 34
     - 18.025
     - 0.114
     - 4.383
     - 22.522
     - 18.5%
   * - flops ``SDFHx1`` (RVT 28,424, LVT 582, SLVT 188)
     - 29,194
     - 24.610
     - 0.325
     - 0.014
     - 24.949
     - 20.5%
   * - flops ``SDFHx2`` to ``x4`` and ``DFF*``
     - 717
     - 0.929
     - 0.054
     - 0.004
     - 0.988
     - 0.8%
   * - clock-tree buffers (LVT)
     - 1,287
     - 4.111
     - 8.962
     - 0.004
     - 13.077
     - 10.8%
   * - clock gates
     - 639
     - 0.549
     - 0.015
     - 0.028
     - 0.591
     - 0.5%
   * - logic RVT
     - 68,358
     - 0.540
     - 1.186
     - 0.007
     - 1.733
     - 1.4%
   * - logic LVT
     - 8,262
     - 0.130
     - 0.341
     - 0.007
     - 0.479
     - 0.4%
   * - logic SLVT
     - 7,694
     - 0.181
     - 0.629
     - 0.097
     - 0.907
     - 0.7%
   * - hold delay cells
     - 5,301
     - 0.054
     - 0.079
     - 0.000
     - 0.134
     - 0.1%
   * - port buffers
     - 378
     - 0.013
     - 0.037
     - 0.001
     - 0.051
     - 0.0%
   * - fill, decap and tap
     - 141,124
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 262,988
     - 49.143
     - 11.743
     - 4.545
     - 121.431
     - 100%

By threshold voltage, the 8,482 SLVT standard cells leak 0.133 mW of the
0.162 mW that all standard cells leak, and draw 1.881 mW in all. Leakage
is 4.545 mW, and 4.383 mW of it is the macros' Liberty figure.

Each top-level instance below counts its own cells and macros. The logic
that synthesis and timing repair left without a hierarchical name
(54,579 cells named ``_N_`` and 18,917 named ``remap*``, 1.917 mW) is
counted in the unit whose registers, macros or ports it feeds, as the unit
area script does, and ``iru`` is the logic that feeds only output ports.
Cells that the layout flow added (clock tree, repair and port buffers,
hold cells) stay in groups of their own.

.. list-table:: Power by unit, release-e, workload at TT, mW
   :header-rows: 1

   * - unit
     - cells
     - cells mW
     - macros
     - macro Liberty mW
     - macro adders mW
     - unnamed logic fed, cells and mW
     - total mW
   * - ``u_lookup``
     - 6,702
     - 5.792
     - 16
     - 12.617
     - 32.000
     - 11,636, 0.385
     - 50.794
   * - ``u_inval``
     - 8,507
     - 5.281
     - 8
     - 3.568
     - 16.000
     - 17,072, 0.485
     - 25.334
   * - ``u_walker``
     - 7,316
     - 9.746
     - 10
     - 6.337
     - 8.000
     - 20,930, 0.492
     - 24.574
   * - ``u_tracker``
     - 5,959
     - 2.725
     -
     -
     -
     - 14,635, 0.221
     - 2.947
   * - ``u_config``
     - 1,210
     - 1.682
     -
     -
     -
     - 2,341, 0.003
     - 1.685
   * - ``u_composer``, ``u_events``, ``u_intake`` and the four synchronizers
     - 1,400
     - 1.303
     -
     -
     -
     - 2,398, 0.080
     - 1.383
   * - ``iru``, logic to the output ports alone
     -
     -
     -
     -
     -
     - 4,479, 0.250
     - 0.250
   * - clock-tree buffers
     - 1,287
     - 13.077
     -
     -
     -
     -
     - 13.077
   * - repair, slew and port buffers, ``hold*`` and other top-level cells
     - 15,953
     - 1.387
     -
     -
     -
     -
     - 1.387
   * - fill, decap and tap
     - 141,124
     - 0.000
     -
     -
     -
     -
     - 0.000
   * - total
     - 262,954 with the unnamed
     - 42.909
     - 34
     - 22.522
     - 56.000
     - 73,496, 1.917 (5 cells feed nothing known)
     - 121.431

Most of ``u_walker``'s own 9.7 mW is its flops (next section). Without
its macros and their adders, ``u_lookup`` draws 6.2 mW and ``u_inval``
5.8 mW.

Flops and clock gating
----------------------

A flop counts as free-running where its clock pin toggles within 1% of its
clock port's rate in the workload (2.2988e9 toggles/s on ``clk``,
1.59996e9 on ``fab_clk``) and as gated below that. An enable flop is one
that synthesis built from an enable register (``$_DFFE_``, ``$_SDFFE_``
and the like) without a clock gate, so its enable is logic ahead of the
flop. Idle flops are free-running flops whose output changes on fewer
than 1% of their clock edges.

.. list-table:: Flops by clocking, release-e, workload at TT, cells and mW
   :header-rows: 1

   * - unit
     - free, plain
     - free, enable
     - gated
     - free and idle
   * - ``u_walker``
     - 101, 0.153
     - 6,872, 9.582
     - 0, 0.000
     - 6,272, 8.383
   * - ``u_inval``
     - 390, 0.590
     - 3,117, 4.246
     - 4,608, 0.082
     - 2,647, 3.574
   * - ``u_lookup``
     - 2,061, 3.067
     - 1,890, 2.597
     - 2,496, 0.071
     - 2,203, 2.993
   * - ``u_tracker``
     - 137, 0.195
     - 1,631, 2.136
     - 4,012, 0.244
     - 1,705, 2.234
   * - ``u_config``
     - 6, 0.008
     - 1,204, 1.673
     - 0, 0.000
     - 1,210, 1.682
   * - ``u_composer``
     - 6, 0.010
     - 484, 0.647
     - 0, 0.000
     - 268, 0.362
   * - ``u_events``
     - 0, 0.000
     - 396, 0.551
     - 0, 0.000
     - 396, 0.551
   * - ``u_intake``
     - 20, 0.023
     - 16, 0.020
     - 456, 0.032
     - 0, 0.000
   * - synchronizers
     - 8, 0.010
     - 0, 0.000
     - 0, 0.000
     - 8, 0.010
   * - total
     - 2,729, 4.056
     - 15,610, 21.452
     - 11,572, 0.429
     - 14,709, 19.787

Every enable flop that synthesis built runs free. The 11,572 gated flops,
behind the 639 clock gates of the RTL's wrappers, draw 0.037 uW each on
average, and a free-running enable flop draws 1.374 uW.

SRAM macros
-----------

The access rate is the share of core clock cycles in which the macro's
clock pin toggles (its clock is gated by its own enable, so the two rates
are equal), and the write rate is the share of time that its write enable
is high, both averaged over the macros of a kind. The register file has
``rclk``/``wclk`` and ``ren_in``/``wen_in`` on one gated clock. All
Liberty figures are estimates.

.. list-table:: Macros by kind, release-e, workload at TT (Liberty figures are estimates)
   :header-rows: 1

   * - macro
     - count
     - internal mW
     - switching mW
     - leakage mW
     - Liberty mW
     - adder mW
     - Liberty / adder
     - accessed
     - written
   * - ``fakeram7_256x34`` (tags)
     - 8
     - 5.776
     - 0.007
     - 1.031
     - 6.814
     - 16.000
     - 0.43
     - 23.2%
     - 1.8%
   * - ``fakeram_256x128`` (entries)
     - 8
     - 4.749
     - 0.023
     - 1.031
     - 5.803
     - 16.000
     - 0.36
     - 19.1%
     - 1.0%
   * - ``fakeram_256x64`` (reverse map)
     - 8
     - 2.477
     - 0.060
     - 1.031
     - 3.568
     - 16.000
     - 0.22
     - 9.9%
     - 5.3%
   * - ``fakeram_32x46`` (second stage)
     - 8
     - 2.280
     - 0.000
     - 1.031
     - 3.312
     - 6.400
     - 0.52
     - 9.1%
     - 0.3%
   * - ``fakeregfile_128x64`` (walk context)
     - 2
     - 2.744
     - 0.023
     - 0.258
     - 3.025
     - 1.600
     - 1.89
     - 35.9%
     - 8.2%
   * - total
     - 34
     - 18.025
     - 0.114
     - 4.383
     - 22.522
     - 56.000
     - 0.40
     -
     -

The adders are 2.5 times the macros' Liberty power in all, and only the
register files' Liberty figure exceeds its adder. The macro total of
78.5 mW, 65% of the block, therefore rests mostly on the specification's
assumption.

Hold delay cells by cause
-------------------------

``flow/hold_causes.tcl`` times release-e's final DEF with sign-off's
extraction, one mode and one corner a session, with the kit's LEF and
Liberty and the constraints of the mode, and with the timing settings of
sign-off (5% OCV, propagated clocks, recovery and clock-gating checks). It
reads the three sequential libraries from sign-off's copies, in which the
clock gates' CLK to GCLK fall arc has no ``when`` condition. With the
kit's own files, the shift sessions lost the gated clocks at the gates and
left 3,807 of the 5,301 cells on no constrained hold path.

The cells are the 5,301 hold delay cells of the cell groups above. Each
gets the first cause that applies:

.. list-table::
   :header-rows: 1

   * - cause
     - rule
   * - scan
     - every endpoint of its fan-out cone is a scan input (``SI``)
   * - input
     - its fan-in cone reaches a data input port (clock ports aside)
       before any register
   * - macro
     - some endpoint of its fan-out cone is a macro input
   * - functional
     - the rest

The cones are walked through combinational cells on the DEF's
connectivity. Delay cells that drive one another form a chain. A cell is
needed by a mode and corner where the worst hold slack through its output,
less the summed minimum delay of its whole chain, is negative. The rule
keeps every wire and takes out the whole chain, so it counts a cell in a
chain as needed when the chain is. The last column counts the cells
needed in some session against the flow's hold margin of 10 ps instead of
zero.

.. list-table:: Hold delay cells of release-e by cause and by the sessions that need them (power from the workload at TT)
   :header-rows: 1

   * - cause
     - cells
     - in chains
     - needed, func and shift at FF
     - needed, func and shift at SS
     - needed by none
     - needed against 10 ps
     - power mW
   * - scan
     - 3,927
     - 1,343
     - 576
     - 16
     - 3,351
     - 2,982
     - 0.013
   * - input
     - 598
     - 283
     - 134
     - 6
     - 464
     - 337
     - 0.073
   * - macro
     - 741
     - 166
     - 452
     - 1
     - 289
     - 646
     - 0.047
   * - functional
     - 35
     - 22
     - 6
     - 0
     - 29
     - 21
     - 0.001
   * - total
     - 5,301
     - 1,814
     - 1,168
     - 23
     - 4,133
     - 3,986
     - 0.134

.. list-table:: Worst hold slack through the delay cells of release-e on sign-off's extraction, ps
   :header-rows: 1

   * - session
     - cells timed
     - worst
     - median
     - median chain delay
   * - func FF
     - 5,270
     - 12.9
     - 28.1
     - 18.1
   * - shift FF
     - 5,270
     - 12.9
     - 28.1
     - 18.1
   * - func SS
     - 5,270
     - 34.5
     - 85.5
     - 40.7
   * - shift SS
     - 5,270
     - 34.5
     - 85.5
     - 40.7

The two modes time hold alike. The shift mode changes the clock periods,
which a hold check does not see, and the case of ``scan_en``. No cell's
slack moved by more than 0.23 ps between them at FF, and none moved at SS. Sign-off's own hold figures
agree (+6.969 ps at FF and +23.008 ps at SS in both modes). Every cell
needed at SS (23) is also needed at FF, so the fast corner alone accounts
for the 1,168 cells that the rule needs. The other 4,133 cells (78%) would
leave hold positive without their delay, and 1,315 would still meet the
10 ps margin.

Three cells in four sit on scan connections, from a flop's ``QN`` to the
next flop's ``SI``, and 576 of those 3,927 are needed. A one-off trace of
sign-off's DEF, not kept in the project, found the write data of the
reverse-map macros (``fakeram_256x64``, ``wd_in``) behind 465 of the 741
macro cells, 373 of them needed, and the entry macros' write data behind
181. The input cells lie behind ``axi_rdata`` (336), ``cmd_data`` (208)
and ``cmd_valid`` (127), a cell counting once for each port that it
reaches. The 31 cells that no session times are the input cells that
``scan_en`` reaches, and both modes hold that port constant.

What could be recovered
-----------------------

The flops are the largest measured part, 25.9 mW, and 21.5 mW of it is in
the 15,610 enable flops that synthesis left on a free clock. Of all
free-running flops, 14,709 (19.8 mW) changed their output on fewer than 1%
of their clock edges in the workload. The gated flops show what a clock
gate leaves: 0.037 uW a flop against 1.374 uW free. Clock gates on the
enable groups of ``u_walker`` (6,872 enable flops, 9.6 mW), ``u_inval``
(4.2 mW), ``u_lookup`` (2.6 mW), ``u_tracker`` (2.1 mW) and ``u_config``
(1.7 mW) could therefore recover most of that power, less the gates' own
(639 gates draw 0.59 mW now). Gated branches would also take load off the
clock tree, whose 13.1 mW is 9.0 mW of switching. None of this was tried,
and the saving depends on each group's enable rate, which this record did
not measure (it has the flops' output rates only).

The SLVT cells leak 0.133 mW, so moving them back to LVT can save little
more than that, and the hold delay cells draw 0.134 mW in all. Neither
is worth a change for power alone. The hold cells cost setup and area
instead, and by the rule above 4,133 of them were not needed on the
release layout, 3,351 of those on scan connections.

The macros' 78.5 mW is 56.0 mW of fixed adders and 22.5 mW of
typical-only Liberty. It can be made firmer with a real SRAM model, but
the layout cannot reduce it.

Self-test
---------

The power script must fail on a bad input. A copy of the sign-off folder
in /tmp/power-bad, with links to every file except a shortened
instances.tsv, fails on a line cut in the middle and on a file cut
between lines::

    $ head -c 10000000 instances.tsv > /tmp/power-bad/power/instances.tsv
    $ checks/power_groups.py /tmp/power-bad
    POWER GROUPS FAIL: /tmp/power-bad/power/instances.tsv line 164874 not parsed: _136960_	AO331x1_ASAP7_75t_R	2.6611482795146912e-8	9.681420998219892e-9	1.3843208523933725e-10	3
    exit 1

    $ head -n 200000 instances.tsv > /tmp/power-bad/power/instances.tsv
    $ checks/power_groups.py /tmp/power-bad    # last lines
    FAIL  639 clock drivers of the DEF are not in instances.tsv
    FAIL  the units add up to 14.327 mW, sign-off gives 121.431 mW
    FAIL  the groups add up to 14.327 mW, sign-off gives 121.431 mW
    POWER GROUPS FAIL (3)
    exit 1

With report.json removed, it stops with ``POWER GROUPS FAIL:
/tmp/power-bad/report.json is missing``.

Not checked
-----------

The SRAM figures rest on typical-only Liberty and on the specification's
adders. Glitch power is not in the activity. The enable rates of the
free-running enable flops were not measured, so the gating saving above
is a bound, not an estimate. The hold rule takes out a cell's whole chain
and keeps every wire, and was not checked by removing cells and timing
again.
