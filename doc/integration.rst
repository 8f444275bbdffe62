Carnelian-IRU integration notes
===============================

Carnelian-IRU is delivered as one hard block, ``iru``, on ASAP7. The SoC
places four copies, one for each I/O root complex. Each copy takes MSI
writes from its root complex on the west edge, sends posted interrupts and
events to the adjacent interrupt controller from the north edge, reads the
remapping tables over an AXI4 read port on the east edge and takes
invalidations and configuration on a command stream on the south edge. The
outline is about 278 by 214 um. The delivered LEF gives the exact figure,
which is derived in Carnelian-IRU floorplan, clocking and power, section
Outline.

Views
-----

========= ================================================================
view      contents
========= ================================================================
GDS       the routed block, with the macros' layouts merged
LEF       outline, pins, routing obstructions and the M9 supply pins
Liberty   the block's timing model at the slow corner (SS, 0.63 V,
          100 C) and at the fast corner (FF), for the functional mode
netlist   the routed gate-level netlist, scan chains included
SPEF      parasitics extracted from the routed block, for flat timing
SDC       one file for each mode, ``func`` and ``shift``
========= ================================================================

Every functional input is captured by a register and every output is driven
by one, and no path runs from an input to an output inside the block. No
port path passes through a macro, so the Liberty arcs do not depend on the
macros' typical-only timing. For flat timing at the top, the netlist and
SPEF are read once for each copy's instance path.

Clocks
------

=========== =========================== ========== ==========================
clock       source                      functional shift
=========== =========================== ========== ==========================
``clk``     core clock of the SoC       1.15 GHz   100 MHz from the tester
``fab_clk`` fabric clock of the root    800 MHz    100 MHz from the tester
            complex
=========== =========================== ========== ==========================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. The intake FIFO is the only data crossing. In shift
no scan chain crosses between the clocks, so the tester may drive both from
one source or from two. Port budgets count from the mean clock arrival at
the block's registers, which the Liberty model gives as the block's clock
latency. The SoC balances its own registers on the far side of each port
against that latency.

Resets
------

``rst_n`` resets the core domain and is also the reset of the AXI port, so
the interconnect's side of that port must be reset by the same signal. While
``rst_n`` is asserted, ``axi_arvalid`` and ``axi_rready`` are low, as AXI
requires. ``fab_rst_n`` resets the fabric domain only.

The fabric port resets with ``rst_n`` as well. Either reset empties the
intake FIFO, and an MSI that was accepted but not yet read is lost. After a
release, both sides of the FIFO stay in reset until both domains have seen
it, and ``msi_ready`` stays low until then. The root complex must therefore
treat ``rst_n`` as a reset of its intake port, even when ``fab_rst_n`` stays
high.

Either pin may be asserted and released at any time relative to either
clock. Each reset must last at least 4 cycles of ``clk`` and 4 cycles of
``fab_clk`` with both clocks running, which at the functional frequencies is
5 ns, set by ``fab_clk``. The same length serves when both are asserted.
After each release of ``rst_n`` the block clears its arrays, and it accepts
the first command at most 300 ``clk`` cycles later. The outcomes of each
reset are given in Carnelian-IRU interface, section Reset and first access,
and the derivation of the lengths in Carnelian-IRU specification, section
Resets.

Supply
------

The block has one supply, VDD and VSS, with no power domains or switches.
Its supply pins are the M9 mesh. The design assumes that VDD and VSS enter
from the SoC's bump array at M9, with feed points on a 40 um pitch for each
rail over the whole block. The block's static IR drop is at most 3% of the
supply on each rail, counted from those feed points. Any drop in the bumps,
the package or an SoC grid above them is outside that figure and must be
budgeted by the SoC.

The macro power in the IR analysis is assumed at 2 mW for each 256-word
macro and 0.8 mW for each smaller one, 56 mW a copy, because the kit's SRAM
models give typical figures only.

The block uses every layer from M1 to M9, so SoC wires route around it.

Process monitor keep-out
------------------------

A 40 by 40 um square at the southeast corner of the block is kept for the
die's process monitor. The block places no instance and routes no signal on
M1 to M4 there, and its LEF leaves those layers of the square open. Block
signals on M5 to M7 and the power straps and mesh above M4 cross the
square, so the monitor and its wires must stay on M1 to M4. They reach it
across the south or east edge of the block, where no block pin lies within
the square. Every copy has the keep-out.

Ports and budgets
-----------------

=================== ============================= ===== ================ =====
interface           far side                      edge  outside delay    load
=================== ============================= ===== ================ =====
intake              the root complex's fabric     west  625 ps           5 fF
interrupts, events  the adjacent interrupt        north 350 ps           5 fF
                    controller
AXI read master     the coherent fabric           east  470 ps           10 fF
command stream      the command source            south 390 ps           5 fF
scan                the tester                    south 50% of period    5 fF
=================== ============================= ===== ================ =====

The outside delay is the SoC's share of the period on the far side of the
port, counted from the mean clock arrival at the block's registers. In
shift every port has 50% of the 10 ns period. Each input is assumed to be
driven by ``BUFx4_ASAP7_75t_R``, and each output loaded as shown. A weaker
driver or a larger load takes time from the block's side. What each budget
leaves inside the block is given in Carnelian-IRU floorplan, clocking and
power, section Port budgets.

AXI read port
-------------

The port is a read-only AXI4 master with 48-bit addresses and 128-bit data.
It has no write channels, and no lock, QoS, region or user signals, which
the interconnect ties to their defaults. Every read is one beat of 16 bytes
at a 16-byte aligned address, and the other address-channel fields are
constant.

================= ======= ====================================================
field             value   meaning
================= ======= ====================================================
``axi_arlen``     0       one beat
``axi_arsize``    4       16 bytes
``axi_arburst``   1       INCR
``axi_arcache``   4'b0010 normal, non-cacheable, non-bufferable
``axi_arprot``    3'b010  privileged, non-secure, data
================= ======= ====================================================

``axi_arid`` is the number of the walk, below ``WALK_ENTRIES`` (64 planned).
Each ID has at most one read outstanding, and up to ``WALK_ENTRIES`` reads
may be outstanding together. Beats may return in any order between IDs.
Every beat must have ``axi_rlast`` high, and SLVERR or DECERR ends the walk
with a fault record. The miss throughput was sized for a read latency of
300 core cycles. The four copies use the same ID values, so the
interconnect must extend the ID to tell them apart.

Four copies
-----------

Each copy has its own clocks, resets, command stream, event stream and AXI
master, and shares nothing with the others. Each copy also has its own
configuration, its domain slots and host table base, written by
configuration packets on its own command stream. An invalidation acts only
in the copy that receives it. Software must send it to every copy that may
hold entries built from the changed table, and a wait on each of those
copies confirms it.

The views describe the block in orientation N. A copy placed in FN, S or FS
keeps its macros in legal orientations, and its pin edges and keep-out move
with it.

Scan
----

================= ===== ======================================================
port              width use
================= ===== ======================================================
``scan_en``       1     shift enable, 1 in shift and 0 in functional operation
``scan_in``       16    chain inputs, bit 15 for the ``fab_clk`` chain
``scan_out``      16    chain outputs, bit 15 for the ``fab_clk`` chain
================= ===== ======================================================

Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``fab_clk``. No chain
is longer than 2,000 flops, so one load takes at most 2,000 shift cycles,
20 us at 100 MHz. The netlist gives the order and length of each chain. In
shift ``scan_en`` is 1, both resets are held high, and every clock gate
passes its clock. Synchronizer stages and the macros are not in the chains.
For power-on test of the arrays, a configuration packet can force a parity
error, as given in Carnelian-IRU interface, section Commands.
