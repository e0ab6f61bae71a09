include = ["signoff/monviso.limits.toml", "signoff/monviso_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/monviso.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/monviso_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monviso_shift.sdc"]

# PORTS THAT THE LOCKED LIMITS DO NOT NAME
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "ARID is always 0 and AXI returns reads of one ID in order, so RID carries nothing"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
