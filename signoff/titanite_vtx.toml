# ===========================================================================
# titanite_vtx.toml: sign-off configuration of the block
# ===========================================================================

include = ["signoff/titanite_vtx.limits.toml", "signoff/titanite_vtx.power.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Capture runs on the tester's clocks, as shift does, so it takes shift's
# bars of the locked limits.

[[timing.clock]]
name           = ["*"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]   # hold, setup

[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Hand-off views, compared with those that make views has just built

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

# Macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "static pin, held for the whole of a test session"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.port_req", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register port, each taken through a two-register synchronizer (specification, section 11)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata"]
to     = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "access fields loaded only when the port starts an access, never during a port reset, and held until the acknowledge; the core loads them only when the synchronized request is seen, at most three clk cycles after the request falls, while the fields change at least five reg_clk cycles after it (specification, sections 9 and 11)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.reg_rdata"]
reason = "read data changes only for a request raised after the core's last reset, and is held from before the acknowledge rises until the request falls; the port loads it only when the synchronized acknowledge is seen and no core reset is seen (specification, sections 9 and 11)"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan output gates are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk to clk"

# Register port

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 24 bits, and writes keep only the low bits (interface, section 4.2)"

# Outline, fixed at RTL freeze by 53% starting utilization over the L
# (specification, section 10.1)

[[goal]]
figure = "die_width_um"
min    = 300.000
max    = 300.024

[[goal]]
figure = "die_height_um"
min    = 225.000
max    = 225.180
