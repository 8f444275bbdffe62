# Speed grade 1.15 GHz: the specification's core clock, 869.5 ps, on the layout built for 1.25 GHz.
# Sign-off's name, and its rows in runs/signoff.csv, stay "iru".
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
