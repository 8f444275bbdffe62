Whole sign-off of the third reverse map (rc-r3)
===============================================

Commit a762388 (RTL 545ae74, dead lists in flops) was cloned with an empty
build folder, built by ``make gds`` in 745 s at 8 threads, and signed off by
``make signoff`` with the sign-off command's figures recorded. The bench of
that commit was the one before the sixth review's cases and the counting of
killed slots left linked (1cbcadf and later).

::

    SIGNOFF FAIL iru (not signed off): 25 passed; failed: coverage, mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    ERROR coverage  run test=steady ... the invalidation of host entry 0123 of a chain of 20 slots took 35 cycles, over 29
    FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught; control: 80 % (at least 70), 16 of 20
    SCAN SHIFT PASS: 16 chains, 2062 edges at 10 ns
    RESET X PASS
    RC FIT FAIL (1): M6 C 0.157 against 0.161, more than 2% from the committed table

Every check of the layout passed: setup at SS +21.5 ps and hold at FF +9.7
ps in the functional mode, shift setup +329.5 ps, clock skew 29.9 ps and
port skew 11.8 ps, IR drop 1.31% (VDD) and 1.11% (VSS), 120.5 mW on the
workload run, DRC and LVS clean, equivalence of the final netlist with the
synthesized one and with the RTL, gate-level simulation of all twelve runs,
and the crossings. Synthesis gave 103,250 cells and 29,911 registers. The
bench passed all twelve runs in the simulator's build, with ``steady`` at
2.78 cycles a kill (guest page 1.74, second-stage 2.20, host entry 25.06),
17.79 slots a chain and 1.80 cycles a kill back to back, and ``workload``
at 638.38 cycles of miss occupancy.

Coverage failed because its build of ``steady`` drew other pages, and the
walk of host entry 0x0123 visited 6 slots that the back-to-back run had
killed and left linked once the dead list was full. The specification
counts such slots in a walk's length, but that check counted valid entries
only. The bench at bdde960 counts them, and a separate coverage run on the
same RTL then passed with 98.83% of lines and 98.48% of branches. The
mutant draw caught 25 of 30, one short, and the bench at bdde960 adds a run
of four host invalidations back to back that catches the survivor at the
command port's class decode, 26 of 30 and 16 of 20 in a separate run (both
runs named in the bench description).

The layer RC table was checked against a fresh fit on this layout and is
off by 2.5% on M6 capacitance, past the check's bar of 2%, so it must be
refitted and the flow run again to its fixed point before a release.

Not done in this run: a whole sign-off with the bench at a30c52b, the
refit of the RC table, and ``make handoff`` on this layout.
