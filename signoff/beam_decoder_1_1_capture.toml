include = "signoff/beam_decoder.limits.toml"
name = "beam_decoder-1.1-capture"
design = "build/r11/src/design.json"
patience = 3

# Release 1.1's final layout, timed with scan capture as a third mode.
[vars]
netlist = "build/r11/flow/synth/beam_decoder.v"
layout = "build/r11/flow/final/beam_decoder.def"
stream = "build/r11/flow/gds/beam_decoder.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/r11/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/r11/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/r11/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r11/src/tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beam_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_decoder_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beam_decoder_capture.sdc"]

# CAPTURE CLOCKS AND PORTS
# The 1.2 GHz limits have no capture mode. These rows carry exactly the
# capture values of the 1.333 GHz grade's locked limits.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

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
