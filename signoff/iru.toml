# Two speed grades of one layout, by core clock in MHz: 1150 (the specification's 1.15 GHz) and 1250.
# The grade's own file holds what differs: the core period that the SDC reads, the design description
# whose first clock the bench runs at, and its goals. Run with -D grade=1250 for the faster grade.
include = ["signoff/iru.limits.toml", "signoff/iru.power.toml", "signoff/iru.grade$grade.toml"]

# The timing audit of constraints and exceptions took about 27 minutes alone and over 60 beside the run's other
# checks at 800 ps, where three times the tools' time-out stopped it, so every time-out is four times its own.
patience = 4

# the flow's results folder; another run's with -D results=build/NAME
[vars]
results = "build/iru"
grade = "1150"

[files]
synth = "$results/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "one-beat reads of 16 aligned bytes with fixed size and attributes"

[[allow]]
what = "unread_input"
names = ["msi_data[16]", "msi_data[17]", "msi_data[18]", "msi_data[19]", "msi_data[20]", "msi_data[21]", "msi_data[22]", "msi_data[23]", "msi_data[24]", "msi_data[25]", "msi_data[26]", "msi_data[27]", "msi_data[28]", "msi_data[29]", "msi_data[30]", "msi_data[31]"]
reason = "the upper half of the MSI data is ignored by the interface; the lower half is the subhandle"

[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "command bits that no command format names, which the interface ignores"

# crossings between the fabric and core clocks, all at the intake, and the two raw resets

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.read_gray", "u_intake.write_gray"]
modes = ["func"]
reason = "FIFO pointers in Gray code, one bit changing per step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_intake.g_word[*].stored"]
modes = ["func"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, one core cycle after the pointer settles"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1", "u_fab_rst_sync.stage2"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2", "u_fab_rst_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset, passed to the other domain through a synchronizer of its own"
