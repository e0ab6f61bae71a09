include = ["signoff/monviso_1g25.limits.toml", "signoff/monviso_1g25_bumps.toml"]
# The added benches bind in every run but a release's, and a run that binds them is named
# monviso_1g25-added, where the pending row of the added bench's listed miss stands. A release
# leaves the bench out and takes -D added= to keep the level's own name, because the row would
# stand over nothing there.
name = "monviso_1g25$added"
design = "build/1g25/design.json"
patience = 3

[vars]
added = "-added"

[files]
synth = "build/1g25/synth/monviso.v"
def = "build/1g25/pnr/6_final.def"
gds = "build/1g25/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/monviso_func.sdc"]
vars = { CLK_PERIOD_PS = "800", AXI_DELAY_PS = "320", STREAM_DELAY_PS = "360" }

[[mode]]
name = "shift"
sdc = ["constraints/monviso_shift.sdc"]
vars = { CLK_PERIOD_PS = "800", AXI_DELAY_PS = "320", STREAM_DELAY_PS = "360" }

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
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ADDED BENCHES
[[extra_bench]]
top = "monviso_buffer_tb"
files = ["build/1g25/src/tb/monviso_reference_pkg.sv", "build/1g25/src/tb/ahb_master.sv", "build/1g25/src/tb/axi_memory.sv", "build/1g25/src/tb/stream_monitor.sv", "tb_grade/write_buffer_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.8", "+seed=2 +period_ns=0.8", "+seed=3 +period_ns=0.8", "+seed=4 +period_ns=0.8"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.engine.axi_error_flag", "u_control.engine.done_req", "u_control.engine.engine_busy", "u_control.engine.engine_reset_flag", "u_control.engine.start_ack", "u_control.registers.done_ack", "u_control.registers.engine_reset_ack", "u_control.registers.pending", "u_control.engine.row_req", "u_control.registers.row_ack"]
reason = "four-phase handshake levels (start, done, row mark, engine reset) and status levels (busy, AXI error), each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_stages"]
reason = "the engine reset asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.registers.config_*"]
to = ["u_control.engine.shadow_*", "u_control.engine.cfg_*"]
reason = "the configuration registers are held static while a start is pending, and the shadow registers load on the rising edge of the synchronized start request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "ARID is always 0 and AXI returns reads of one ID in order, so RID carries nothing"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every burst has eight beats and the fetch unit counts them; RLAST is checked only by an assertion"

[[allow]]
what = "unread_input"
names = ["s_ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, so the slave needs no HTRANS[0]"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock"]
reason = "one ID, eight-beat INCR bursts of 16 bytes, no exclusive access, as the interface specification fixes"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every burst starts on a 128-byte boundary"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "each 12-bit pixel sits in a 16-bit field whose top four bits are zero, as the beat format fixes"

[power]
workload = "test=workload,period_ns=0.8"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
