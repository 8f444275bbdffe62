Release run release-a: electrical check failed on two port buffers
==================================================================

A clean checkout of 299204d, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from 02:08 UTC. The flow rebuilt
route-h1 byte for byte (the same ``6_final.def`` and ``synth.v``). Sign-off
then failed one check::

    FAIL  electrical   12 of 13 items passed, 2156 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: msi_did[3], msi_did[9]

In the netlist, ``msi_did[3]`` drives its buffer ``rebuffer11086`` and also
the XOR ``remap16049``, which timing repair's remapping had hung on the port
net, and ``msi_did[9]`` likewise. The ECO stage now buffers every input
port whose net reaches any cell other than a buffer or delay cell, with one
``BUFx4_ASAP7_75t_R`` at the port for all its loads (eb75d7b). On route-h1's
database it buffered exactly those two ports.

The run was stopped at 03:08, 2,666 s into sign-off, so that the fixed
commit could be run from a clean checkout. Until then it had passed size,
design, placement, structure, grid, crossings, LVS, bench, equivalence,
coverage, parasitics, slack, corners, macros and rtl. The lock check read
N/A, since the clone stood outside the project's own folder; ``signoff
lock`` in the checkout passed. Mutants, gate-level simulation, routing, DRC,
power, IR drop, clocks and the constraint checks were not reached, and it
wrote no report.json. Its timing reports gave setup +20.7 ps (func, SS) and
hold +6.8 ps (func, FF), against the flow gate's +20.7 and +5.6 ps on
route-h1.

A second fault was found beside this run: the scan chain trace stopped at
a ``CKINVDCx20_ASAP7_75t_L`` that timing repair put behind ``scan_in[2]``'s
input buffer, so the scan shift script would have failed. The tracer now
follows clock inverters (c8369ed), and all 16 chains of route-h1 shift in
simulation (build/lead-scan). The release checkout was fast-forwarded to
c8369ed during sign-off; that commit changes only the tracer and documents.
