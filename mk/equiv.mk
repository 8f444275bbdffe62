# equivalence of the last netlist with the RTL, kept with the tool commands
include tools/equiv.mk
