Carnelian-IRU runs
==================

Every run is of the full design, 34 macros, at 869.5 ps, except where a
run names 800 ps, the 1.25 GHz grade's period. Timing is at SS
with 5% OCV (10% on the macros, whose Liberty is typical only, so slack
through a macro is an estimate) and the specification's uncertainties; hold
is at FF. WNS and TNS are functional-mode setup, hold is the worst hold
slack, overflow is global-route overflow in tracks and DRC is the router's
count of violations. Area is standard cells and macros on the scan-inserted
netlist at the floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - place-a
     - 9fceed6, 59 walks
     - placement
     - -33.5
     - -600.6
     - +2.0 (ideal clocks)
     - not run
     - not run
     - 36,297
   * - place-b
     - the fixes of 9ad051b to bd7e053, placed before their commit; 59 walks
     - placement
     - +27.2
     - 0
     - -24.0 (ideal clocks)
     - not run
     - not run
     - 36,551
   * - route-a
     - working tree at 11:00 with those fixes in progress; 59 walks; the routing stages not yet committed
     - detailed route and GDS
     - +24.7
     - 0
     - +10.0
     - 42
     - 736
     - 36,574
   * - route-b
     - d303796, 59 walks
     - detailed route and GDS; whole sign-off (full-b)
     - +129.1 (sign-off +33.7)
     - 0
     - -29.0 (sign-off +8.4)
     - 40
     - 4
     - 36,574
   * - route-c
     - 41dd681, with the ECO stage
     - routed ECO and GDS; sign-off full-c
     - +27.3
     - 0
     - +10.4
     - 30
     - 0
     - 36,574
   * - route-d
     - route-c with a 40 ps hold margin in the ECO
     - routed ECO
     - +5.7
     - 0
     - +14.3
     - 30
     - 0
     - 36,574
   * - route-e
     - 564586a, SRAM clocks gated
     - routed ECO and GDS
     - +39.0
     - 0
     - +10.3
     - 59
     - 0
     - 36,572
   * - route-f
     - fd72dff, grid with dense straps over the small macros, fitted RC
     - routed ECO and GDS; whole sign-off (final)
     - +18.2 (sign-off +46.1)
     - 0
     - +10.4 (sign-off +10.7)
     - 68
     - 0 (sign-off DRC: 69 M6.W.2)
     - 36,572
   * - route-g
     - 266d502, four-row stacks over the second-stage macros
     - routed ECO and GDS; whole sign-off (final-g)
     - +23.3
     - 0
     - +10.4
     - 62
     - 0
     - 36,572
   * - route-h0
     - 1247436, doubly linked reverse map, 59 walks
     - routed ECO; flow gate
     - -1.5 (flow gate +7.6)
     - -2.4
     - +10.1 (flow gate +6.1)
     - 189
     - 0
     - 37,629
   * - route-h1
     - 1247436, table refitted on route-h0
     - routed ECO and GDS; flow gate
     - -2.3 (flow gate +20.7)
     - -2.3
     - +10.2 (flow gate +5.6)
     - 168
     - 0
     - 37,629
   * - release-b
     - 1247436; eb75d7b, the ECO buffers two input ports
     - routed ECO and GDS from a clean checkout; whole sign-off, SIGNOFF PASS
     - +20.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 168
     - 0
     - 37,629
   * - eco-x
     - 1247436; release-b's routed database, ECO of c192f2c
     - ECO on the extraction, sign-off slack check only
     - +30.0 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 168
     - 0
     - 37,629
   * - h6-corr
     - 1247436; flow of 1984981 (timers read alike)
     - routed ECO and GDS; sign-off slack check only
     - +25.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 175
     - 0
     - 37,629
   * - release-c
     - 1247436; 3a35dc1, release 1.0.1
     - routed ECO and GDS from a clean checkout; whole sign-off, SIGNOFF PASS
     - +25.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 175
     - 0
     - 37,629
   * - trial-r3
     - 6a70b5a, third reverse map
     - routed ECO and GDS in a scratch copy with chains of 2,100 flops; no sign-off
     - +44.5 (flow)
     - 0
     - +10.0 (flow)
     - 56
     - 0
     - 40,456
   * - dev-r3b
     - 52b7d3f, dead lists in flops
     - routed ECO and GDS from a clean clone; no sign-off
     - +5.2 (flow)
     - 0
     - +10.1 (flow)
     - 619
     - 0
     - 39,858
   * - rc-r3
     - 545ae74; a762388, dead lists in flops
     - routed ECO and GDS from a clean clone; whole sign-off, SIGNOFF FAIL on coverage and mutants
     - +21.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 483
     - 0
     - 39,860
   * - release-d
     - 545ae74; 9177e57, release 1.1
     - routed ECO and GDS from a clean checkout; whole sign-off, SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 571
     - 0
     - 39,860
   * - c3
     - 545ae74; 4940fe3
     - routed ECO, floorplan for the 62% outline (floorplan-r12.rst)
     - +30.1
     - 0
     - +10.3
     - 56
     - 0
     - 39,860
   * - r1
     - 545ae74; 0105c48
     - routed ECO, c3 with the refitted layer RC table; sign-off's slack check
     - +33.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 72
     - 0
     - 39,860
   * - release-e
     - 545ae74; 0105c48, release 1.2
     - routed ECO and GDS from a clean checkout; whole sign-off, SIGNOFF PASS
     - +38.2 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 64
     - 0
     - 39,860
   * - gate-a
     - 545ae74; the working tree's clock gating of every enable, before 1023757
     - routed ECO and GDS; sign-off's power check alone
     - +36.2 (ECO's extraction)
     - 0
     - +10.1 (ECO)
     - 314
     - 0
     - 38,374
   * - gate-b
     - 545ae74; SRAM-pin registers and skid buffers ungated, 1023757
     - routed ECO and GDS
     - +10.8 (ECO's extraction)
     - 0
     - +10.3 (ECO)
     - 142
     - 0
     - 38,461
   * - gate-c
     - 545ae74; global-route repair on failing paths, 2756f3d
     - routed ECO and GDS
     - +12.1 (ECO's extraction)
     - 0
     - +10.3 (ECO)
     - 142
     - 0
     - 38,461
   * - gate-d
     - 545ae74; ``u_inval.fields`` ungated, 9e962db
     - routed ECO and GDS; sign-off's power check alone
     - +10.9 (ECO's extraction)
     - 0
     - +10.1 (ECO)
     - 172
     - 0
     - 38,535
   * - gate-e
     - 545ae74; hold repair keeps the stage margin, 6b68df7
     - routed ECO and GDS
     - +11.3 (ECO's extraction)
     - 0
     - +10.2 (ECO)
     - 144
     - 0
     - 38,535
   * - gate-f
     - 545ae74; ECO setup repair, 2cfef2a (gate-e's route)
     - routed ECO
     - +15.1 (ECO's extraction)
     - 0
     - +10.2 (ECO)
     - 144
     - 0
     - 38,535
   * - gate-g
     - 545ae74; layer RC table refitted, df6f9d9
     - routed ECO and GDS; sign-off's parasitics, slack, clocks and electrical checks
     - +29.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 124
     - 0
     - 38,535
   * - release-f
     - 545ae74; f250079, release 1.3
     - routed ECO and GDS from a clean checkout; whole sign-off, SIGNOFF PASS
     - +43.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 126
     - 0
     - 38,535
   * - t800-f
     - release-f's layout with 6ee6834's constraints at 800 ps
     - sign-off's timing checks only
     - -25.7 (sign-off, 800 ps)
     - -340.9
     - +7.9 (sign-off)
     - 126
     - 0
     - 38,535
   * - g0
     - 545ae74; 6ee6834, built at 800 ps
     - routed ECO and GDS; sign-off's timing checks at 800 ps
     - +25.4 (sign-off, 800 ps)
     - 0
     - +9.8 (sign-off)
     - 71
     - 0
     - 38,457
   * - g2
     - 545ae74; 3de3fee with placement's second repair, at 800 ps
     - routed ECO and GDS; sign-off's slack and electrical checks at 800 ps
     - +29.4 (sign-off, 800 ps)
     - 0
     - +10.0 (sign-off)
     - 97
     - 0
     - 38,457
   * - g3
     - 545ae74; c7aaa08, at 800 ps
     - routed ECO and GDS; whole sign-off at 800 ps, failed on the workload run
     - +33.8 (sign-off, 800 ps)
     - 0
     - +10.1 (sign-off)
     - 108
     - 0
     - 38,457
   * - g4
     - 545ae74; 3e9e62d with the clock capacitance factor, at 800 ps
     - routed ECO and GDS
     - +14.6 (ECO)
     - 0
     - +10.9 (ECO)
     - 108
     - 0
     - 38,457
   * - fill-a
     - d9773d4, the corrected walker, at 800 ps
     - routed ECO and GDS; sign-off's slack and electrical checks at 800 ps, electrical failed on two delay cells
     - +20.2 (sign-off, 800 ps)
     - 0
     - +10.0 (sign-off)
     - 140
     - 0
     - 38,524
   * - fill-b
     - d9773d4; f90b4ea's flow, a buffer after each delay cell over its slew limit, at 800 ps
     - routed ECO and GDS; sign-off's slack and electrical checks at 800 ps
     - +19.9 (sign-off, 800 ps)
     - 0
     - +10.1 (sign-off)
     - 140
     - 0
     - 38,524

place-a is the first placement that met the trial bar of -43 ps; its worst
paths and the fixes that took place-b to positive slack are in
place-timing.rst. route-a is recorded in route-a.rst.

route-b replaced route-a after the power grid was reworked (M5 straps
every 2.7 um, no M6 straps, two rows of cuts in each stack). It was the first
layout with a whole sign-off run, full-b, recorded in full-b.rst. Figures in
the table are the flow's own (the router's extraction) unless marked as
sign-off's.

route-c added the ECO stage, which repairs hold once more on the routed
wires, and moved the lower tag macros one stack gap down, which removed the
four router markers. OpenROAD's extraction of the same layout, in the flow
gate, reads the worst hold at -19.6 ps and setup at +94.3 ps, against the
router's +10.4 and +27.3 ps. route-d padded hold to 40 ps in the ECO to
cover that difference: it took 22,055 delay cells, reached only +14.3 ps and
cost 22 ps of setup, and was withdrawn.

route-e is the first layout with gated SRAM clocks (564586a). It routes with
no violation; global route left 59 gcell edges over the adjusted capacity.

route-f took the grid of the static drop record (ir.rst) and the layer RC
fitted on route-b. Its whole sign-off run passed every check but DRC, where
the full via arrays over the second-stage macros drew M6 pads taller than
the deck's 640 nm (69 markers of M6.W.2). route-g holds those stacks to four
rows of cuts; its sign-off is recorded in final.rst.

route-h0 and route-h1 carry the redesigned reverse map (route-h.rst). The
outline stays at the frozen 282.96 x 217.62 um, so starting utilization is
63.84% where the frozen RTL had 62.04%. route-h1 differs from route-h0 only
in the layer RC table, refitted on route-h0 (rc-fit.rst). Their ECO figures
are the router's own estimate, since the ECO's extraction does not reach
its timer; the flow gate's, in brackets, time the extraction written to
SPEF and read back (gate-hold.rst).

release-b is the release run of 1.0 (release-b.rst): route-h1's flow from a
clean checkout of eb75d7b, whose ECO stage also buffers the two input ports
that release-a's sign-off found bare (release-a.rst).

eco-x is release-b's routed database taken through the ECO stage that
repairs hold on the extraction (eco-extraction.rst). h6-corr is the layout
rebuilt with the router's timer reading as sign-off's (correlation.rst).
release-c is the release run of 1.0.1 (release-c.rst); its final DEF is
byte-identical to those of h6-corr and of a developer's build of the same
commit (h6-dev).

trial-r3 took the first RTL of the third reverse map through the flow with
the scan stitch's limit raised in a scratch copy, since its 30,082 scanned
``clk`` flops overflow the 15 chains (trial-third.rst).
The RTL of that design, its bench results and its synthesis are recorded
in rmap-third.rst.

dev-r3b is the first build of the dead lists in flops through the real
flow: 104,707 cells and 29,945 registers after synthesis, scan chains of
1,961 and 1,962 flops, 67.62% starting utilization and 69.0% after the ECO
stage. Its worst functional setup paths lie in the reverse-map engine, from
the job's own word to the parity bit of a macro's write register (+5.2 ps)
and from the operation's slot to the failure report (+9.6 ps), and the
walk's loop meets by 43.3 ps. The whole flow took 9 minutes at 8 threads.

rc-r3 is the whole sign-off of the dead lists in flops from a clean clone
(rc-r3.rst): every check of the layout passed, and coverage and mutants
failed on that commit's bench. The bench's later changes are recorded in
bench-review6.rst and its build time in bench-build.rst.

release-d is the release run of 1.1 (release-d.rst): the same RTL as rc-r3
with the layer RC table refitted on rc-r3's layout, from a clean checkout
of 9177e57. Its final DEF is byte-identical to a developer's build of the
same commit, on which the refit was checked (``s8-rc1``) and sign-off's
slack read +7.08 ps (``s8-slack1``) before the release run.

c3 and r1 are trials of the floorplan for the outline that 62% gives the
netlist (floorplan-r12.rst): c3 the floorplan of 4940fe3, r1 the same with
the layer RC table refitted on c3 and at its fixed point. release-e is the
release run of 1.2 (release-e.rst) from a clean checkout of 0105c48. Its
placement differs from r1's, although the floorplan and table are the same,
because the timing-driven placement's repair differed between the two build
folders.

gate-a to gate-g are the trials of the power recovery for release 1.3, each
a whole flow from synthesis in its own build folder (power-r13.rst):
synthesis's clock gating, the registers that it leaves out, and the way the
stages apply their setup margins. gate-g built the layout of the refitted
layer RC table, and sign-off's slack check read +29.8 ps on it before the
release run. release-f is the release run of 1.3 (release-f.rst) from a
clean checkout of f250079; its layout differs from gate-g's, built from the
same inputs in another folder.

t800-f timed release 1.3's layout at 800 ps in sign-off, and g0 to g4 are
the flow's trials at 800 ps for release 1.4, each a whole flow from
synthesis (grade-1250.rst). g3's final DEF is byte-equal to that of the
release run of 1.4 and of a developer's build of the same commit, so its
whole sign-off at 800 ps is that of the release layout. g4 carried the
clock capacitance factor of the global-route estimate, which was not taken
(correlation-r14.rst).

fill-a and fill-b carry the walker whose second-stage fills carry their own
stale flag and wait for the fill register (fill.rst). fill-b adds the flow
step that buffers a delay cell left driving a net over its slew limit.
