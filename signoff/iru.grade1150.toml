# Speed grade 1.15 GHz: the specification's core clock, 869.5 ps, on the layout built for 1.25 GHz.
# Named iru-1150, so that a pending row can name this grade alone; "iru" names both.
name = "iru-1150"
design = "design.json"

# power on the workload, at most 117 mW, from release 1.2's 121.4 mW
[[goal]]
figure = "power_mw"
max = 117.0

[[mode]]
name = "func"
sdc = ["constraints/iru_func.sdc"]
vars = { IRU_CORE_PERIOD = "869.5" }

[[mode]]
name = "shift"
sdc = ["constraints/iru_shift.sdc"]
vars = { IRU_CORE_PERIOD = "869.5" }
