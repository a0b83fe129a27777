include = "signoff/beam_decoder.limits.toml"
name = "beam_decoder-1.0.1"
design = "build/r101/src/design.json"
patience = 3

# Release 1.0.1 is a metal-only change of release 1.0's final layout, which
# gates bs_valid, reg_ack and reg_rdata with the synchronised reset. Its
# netlist is the synthesis of the mended RTL, against which the layout's
# netlist is proved.
[vars]
netlist = "build/r101/flow/synth/beam_decoder.v"
layout = "build/r101/flow/final/beam_decoder.def"
stream = "build/r101/flow/gds/beam_decoder.gds"
base = "build/flow/final/beam_decoder.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# THE RELEASED BASE
# Cells, fill, pins and outline stay exactly as released. Only metal and vias
# may change.
[frozen]
start = "$base"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/r101/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/r101/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/r101/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r101/src/tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beam_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_decoder_shift.sdc"]

# TEST PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports only in shift. In functional mode the
# chains hold still, and a fifth of the core period outside is the project's own
# budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1667]
output_ns = [0.0, 0.1667]

# POWER
[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_int", "u_registers.ack_core"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write", "u_reg_port.req_addr", "u_reg_port.req_wdata"]
reason = "held by the register port while its request is high; the core reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_core"]
reason = "held by the core while its acknowledge is high; the port captures it when the synchronised acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address bits below the word, which the register map ignores"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 15"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where chain 0 passes from the clk_core flops to the clk_reg flops"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after placement; functional mode holds the shift enable low"

# HAND-OFF VIEWS
# make r101-views rebuilds them from the 1.0.1 layout. The abstract and the pin
# order stay release 1.0's, since the outline, pins and straps stay.
[[rebuilt]]
committed = "views/beam_decoder.lef"
built = "build/r101/views/beam_decoder.lef"

[[rebuilt]]
committed = "views/beam_decoder_*.lib"
built = "build/r101/views/beam_decoder_*.lib"

[[rebuilt]]
committed = "views/beam_decoder_*.sdc"
built = "build/r101/views/beam_decoder_*.sdc"

[[rebuilt]]
committed = "views/beam_decoder_pins.csv"
built = "build/r101/views/beam_decoder_pins.csv"
