# the bench targets, kept with the simulator commands
include tools/sim.mk
