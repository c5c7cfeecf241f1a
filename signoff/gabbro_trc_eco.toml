# Gabbro-TRC sign-off of the stall count ECO (release 1.2): the specification's
# limits, the patched copy's netlist, bench and model, and the layout that the
# ECO stage made from release 1.1's final database
include = ["signoff/gabbro_trc.limits.toml", "build/pdn/sources.toml"]
name = "gabbro_trc_eco"
design = "build/stall_eco/design.json"
# the clock check of a block of this size needs more than the default time
patience = 3

[files]
synth = "build/stall_eco/syn/gabbro_trc.v"
def = "build/stall_eco/final/gabbro_trc.def"
gds = "build/stall_eco/final/gabbro_trc.gds"

# Release 1.1's final layout is the start. The change adds no register, so
# the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/final/gabbro_trc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals from the change's synthesized difference: the stall cones of the
# four cores grow by 33 cells and 10 control registers each in the patched
# copy's synthesis. By hand that is 8 cells a core and 22 nets whose pins
# change (8 new, 13 with a new load, 1 with one load less).
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88

[[mode]]
name = "func"
sdc = ["constraints/gabbro_trc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gabbro_trc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The clock gate and time counter checks look inside the design, so they
# run in a bench of their own (the patched copy's, which equals 1.1's)
[[extra_bench]]
top = "gabbro_trc_probe_tb"
files = ["build/stall_eco/source/model/trc_ref_model.sv", "build/stall_eco/source/tb/trc_tb_pkg.sv",
         "build/stall_eco/source/tb/gabbro_trc_probe_tb.sv"]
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
