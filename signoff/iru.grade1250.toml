# Speed grade 1.25 GHz: core clock 800 ps, the period that the layout is built for. Every other limit is the
# specification's; setup uncertainty stays 26.1 ps, the specification's floor, which is 3.26% of 800 ps.
name = "iru-1250"
design = "designs/iru-1250.json"

# the grade's period: the core clock's, at most 800 ps
[[goal]]
figure = "period_ns"
max = 0.800

[[mode]]
name = "func"
sdc = ["constraints/iru_func.sdc"]
vars = { IRU_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/iru_shift.sdc"]
vars = { IRU_CORE_PERIOD = "800" }
