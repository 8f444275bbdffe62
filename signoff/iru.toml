include = ["signoff/iru.limits.toml", "signoff/iru.power.toml"]
design = "design.json"

[files]
synth = "build/iru/synth.v"
def = "build/iru/6_final.def"
gds = "build/iru/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iru_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*", "irq_flags[7]", "irq_flags[6]", "irq_flags[5]", "irq_flags[4]", "irq_flags[3]", "irq_flags[2]", "irq_flags[1]"]
reason = "one-beat reads of fixed size and attributes, and flag bits reserved by the interface"
