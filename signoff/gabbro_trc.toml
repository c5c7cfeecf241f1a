# Gabbro-TRC sign-off configuration: the specification's limits plus what
# follows the implementation
# the bump feed points come from the power grid stage (flow/pdn.tcl)
include = ["signoff/gabbro_trc.limits.toml", "build/pdn/sources.toml"]
design = "design.json"
# the clock check of a block of this size needs more than the default time
patience = 3

[files]
synth = "build/syn/gabbro_trc.v"
def = "build/final/gabbro_trc.def"
gds = "build/final/gabbro_trc.gds"

[[mode]]
name = "func"
sdc = ["constraints/gabbro_trc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gabbro_trc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the clock gate and time counter checks look inside the design, so they
# run in a bench of their own
[[extra_bench]]
top = "gabbro_trc_probe_tb"
files = ["model/trc_ref_model.sv", "tb/trc_tb_pkg.sv", "tb/gabbro_trc_probe_tb.sv"]
plusargs = ["+test=gates", "+test=time_carry"]

# resets
[[crossing]]
scheme = "reset"
from = ["trace_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["trace_rst_n"]
modes = ["shift"]
reason = "scan_mode puts the reset pins straight onto the logic so that test controls reset"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_csr_port.acknowledge", "u_csr_port.trace_up", "u_csr_port.reset_seen"]
reason = "request and acknowledge levels of the four-phase handshake, the trace side's reset state and its reply, each through a trc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_we", "u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_csr_port.read_hold"]
reason = "address, write flag, write data and read data are held while the request or acknowledge level that qualifies them crosses"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"
