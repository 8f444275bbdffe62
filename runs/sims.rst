sims, scan shift and four-state reset
=====================================

The project's two sign-off simulations were first run on 24 December
against the routed netlist ``build/iru/6_final.v`` written at 15:36 (the
route after d303796's slew repair). The checksums of every flow stage matched the sources at
commit 8931798, so the netlist is that commit's design. Both pass.

Scan shift
----------

``make scan-shift-sim`` traces each chain in the routed netlist from
``scan_in[i]`` through scan flops, buffers and inverters to ``scan_out[i]``
and compares the order with the stitch's chain list. It then shifts a
pseudo-random pattern into all 16 chains at once, with ``scan_en`` high,
both resets inactive and both clocks at 10 ns, for the longest chain plus
100 edges. Every flop starts unknown, so the first known bit at a
``scan_out`` marks the chain's length as the simulator sees it. The trace
and the simulation agree on every chain, and every compared bit matched.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - polarity
     - first bit out after edge
     - bits compared
     - result
   * - 0
     - ``clk``
     - 1593
     - inverted
     - 1593
     - 102
     - pass
   * - 1 to 14
     - ``clk``
     - 1594 each
     - true
     - 1594
     - 101 each
     - pass
   * - 15
     - ``fab_clk``
     - 464
     - true
     - 464
     - 1231
     - pass

Chains 1 to 14 hold an even number of flops and chain 0 an odd number. The
router placed inverters on some links (111 SI pins are driven by an
inverter), but their number on each chain is even, so each polarity equals
the parity of the flop count. Every clock gate's SE pin traces back to
``scan_en``, and the shift shows that the gates pass the clock. The trace took 14 s and the simulation 4 s, with 0.4 GB.

Four-state reset
----------------

``make reset-x-sim`` runs the RTL with the macro models, whose contents
start unknown. All inputs are held at known values with nothing offered
and both ready inputs high. Both reset pins are held low for 5.11 ns, which
covers the specification's 4 cycles of ``fab_clk`` and therefore of
``clk``, and are released together between clock edges. Each control output
(``msi_ready``, ``irq_valid``, ``evt_valid``, ``axi_arvalid``,
``axi_rready``, ``cmd_ready`` and the 8 bits of ``irq_flags``) is sampled at
every falling edge of both clocks for 600 ``clk`` cycles after the release.
``cmd_ready`` rose in cycle 260, when the clear sweep had ended, and no
sample was unknown::

    both resets released after 5.110 ns low
    checked 600 clk cycles after release; cmd_ready first high at cycle 260
    RESET X PASS

The run takes under a second.

Self-tests
----------

``make sims-selftest`` (27 s) runs each simulation on a bad input. The scan
shift ran on a copy of the netlist in which the SI pin of flop 800 of chain
7 (``u_tracker.g_entry[5].key[7]``) is tied low, against the chains traced
in the good netlist. The reset simulation ran on a copy of the RTL without
the reset of the intake FIFO's write pointer in Gray code. Both failed as
they must::

    chain  7  1594 flops  true      first out after edge  795    45 of  101 bits wrong  FAIL
    SCAN SHIFT FAIL: 1 of 16 chains
    unknown msi_ready in cycles 4 to 599
    RESET X FAIL

Not checked
-----------

The scan shift runs without delays or timing checks, so it shows the
connection of the chains, the scan enable and the clock gates, not hold on
the shift paths, which the timing sign-off covers in the ``shift`` mode.
Capture with ``scan_en`` low is not simulated. The reset simulation runs on
the RTL only, with the inputs quiet, and does not check the payload outputs.
