# Core clock period in ps, that of the speed grade being built or signed off:
# 869.5 for 1.15 GHz (the specification's) or 800 for 1.25 GHz. Nothing is assumed when it is unset.
if {![info exists ::env(IRU_CORE_PERIOD)]} {
    error "IRU_CORE_PERIOD is unset: give the speed grade's core period in ps"
}
set core_period $::env(IRU_CORE_PERIOD)
set core_half_period [expr {$core_period / 2.0}]

# intake, fab_clk
set intake_inputs [get_ports {msi_valid msi_addr[*] msi_data[*] msi_rid[*] msi_did[*]}]
set intake_outputs [get_ports msi_ready]

# interrupts and events, clk
set interrupt_inputs [get_ports {irq_ready evt_ready}]
set interrupt_outputs [get_ports {irq_valid irq_addr[*] irq_gvec[*] irq_nvec[*] irq_dest[*] irq_flags[*] irq_did[*] evt_valid evt_data[*]}]

# axi read master, clk
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]

# command stream, clk
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]

# scan: chain 15 is the fab_clk chain, the others are clk
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_fabric_inputs [get_ports {scan_in[15]}]
set scan_fabric_outputs [get_ports {scan_out[15]}]

set resets [get_ports {rst_n fab_rst_n}]
