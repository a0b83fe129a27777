include = "signoff/beam_decoder_1333.limits.toml"
name = "beam_decoder_1333-1.1.1"
design = "build/g111/src/design.json"
patience = 3

# The grade's release 1.1.1 is a metal-only change of the 1.333 GHz grade's
# final layout, which gates bs_valid, reg_ack and reg_rdata with the
# synchronised reset. The grade is release 1.1's function laid out anew for a
# 750 ps core clock, inside release 1.0's outline and pins. The netlist is the
# synthesis of the mended sources, which make g111-src makes, against which
# the layout's netlist is proved.
[vars]
netlist = "build/g111/flow/synth/beam_decoder.v"
layout = "build/g111/flow/final/beam_decoder.def"
stream = "build/g111/flow/gds/beam_decoder.gds"
base = "build/g1333/flow/final/beam_decoder.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# THE RELEASED BASE
# Cells, fill, pins and outline stay exactly as released in the grade, whose
# outline, pins and pin order are release 1.0's. Only metal and vias may
# change.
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

# GRADE TARGETS
# Hold at FF keeps the 10 ps that the top's view of the block assumes, in every mode.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.010

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/g111/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/g111/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/g111/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/g111/src/tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beam_decoder_1333.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_decoder_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beam_decoder_capture.sdc"]

# TEST PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports only in the test modes. In functional
# mode the chains hold still, and a fifth of the core period outside is the
# project's own budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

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
# make g111-views rebuilds them from its final layout. The abstract and the pin
# order must equal release 1.0's, since the outline, pins and straps stay.
[[rebuilt]]
committed = "views/1333-1.1.1/beam_decoder.lef"
built = "build/g111/views/beam_decoder.lef"

[[rebuilt]]
committed = "views/1333-1.1.1/beam_decoder_*.lib"
built = "build/g111/views/beam_decoder_*.lib"

[[rebuilt]]
committed = "views/1333-1.1.1/beam_decoder_*.sdc"
built = "build/g111/views/beam_decoder_*.sdc"

[[rebuilt]]
committed = "views/1333-1.1.1/beam_decoder_pins.csv"
built = "build/g111/views/beam_decoder_pins.csv"

[[rebuilt]]
committed = "views/beam_decoder.lef"
built = "build/g111/views/beam_decoder.lef"

[[rebuilt]]
committed = "views/beam_decoder_pins.csv"
built = "build/g111/views/beam_decoder_pins.csv"
