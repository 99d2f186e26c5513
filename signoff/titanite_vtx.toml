# ===========================================================================
# titanite_vtx.toml: sign-off configuration of the block
# ===========================================================================

include = "signoff/titanite_vtx.limits.toml"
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

# Power

[power]
# The chip's bump array on the M9 mesh, four points under each 16 um pad,
# as flow/bumps.tcl gives them for the current outline (make bumps).
sources.VDD = [
  ["M9", 16.080, 14.000], ["M9", 16.080, 18.000], ["M9", 16.080, 22.000], ["M9", 16.080, 26.000],
  ["M9", 16.080, 54.000], ["M9", 16.080, 58.000], ["M9", 16.080, 62.000], ["M9", 16.080, 66.000],
  ["M9", 16.080, 94.000], ["M9", 16.080, 98.000], ["M9", 16.080, 102.000], ["M9", 16.080, 106.000],
  ["M9", 16.080, 134.000], ["M9", 16.080, 138.000], ["M9", 16.080, 142.000], ["M9", 16.080, 146.000],
  ["M9", 16.080, 174.000], ["M9", 16.080, 178.000], ["M9", 16.080, 182.000], ["M9", 16.080, 186.000],
  ["M9", 56.080, 14.000], ["M9", 56.080, 18.000], ["M9", 56.080, 22.000], ["M9", 56.080, 26.000],
  ["M9", 56.080, 54.000], ["M9", 56.080, 58.000], ["M9", 56.080, 62.000], ["M9", 56.080, 66.000],
  ["M9", 56.080, 94.000], ["M9", 56.080, 98.000], ["M9", 56.080, 102.000], ["M9", 56.080, 106.000],
  ["M9", 56.080, 134.000], ["M9", 56.080, 138.000], ["M9", 56.080, 142.000], ["M9", 56.080, 146.000],
  ["M9", 56.080, 174.000], ["M9", 56.080, 178.000], ["M9", 56.080, 182.000], ["M9", 56.080, 186.000],
  ["M9", 96.080, 14.000], ["M9", 96.080, 18.000], ["M9", 96.080, 22.000], ["M9", 96.080, 26.000],
  ["M9", 96.080, 54.000], ["M9", 96.080, 58.000], ["M9", 96.080, 62.000], ["M9", 96.080, 66.000],
  ["M9", 96.080, 94.000], ["M9", 96.080, 98.000], ["M9", 96.080, 102.000], ["M9", 96.080, 106.000],
  ["M9", 96.080, 134.000], ["M9", 96.080, 138.000], ["M9", 96.080, 142.000], ["M9", 96.080, 146.000],
  ["M9", 96.080, 174.000], ["M9", 96.080, 178.000], ["M9", 96.080, 182.000], ["M9", 96.080, 186.000],
  ["M9", 136.080, 14.000], ["M9", 136.080, 18.000], ["M9", 136.080, 22.000], ["M9", 136.080, 26.000],
  ["M9", 136.080, 54.000], ["M9", 136.080, 58.000], ["M9", 136.080, 62.000], ["M9", 136.080, 66.000],
  ["M9", 136.080, 94.000], ["M9", 136.080, 98.000], ["M9", 136.080, 102.000], ["M9", 136.080, 106.000],
  ["M9", 136.080, 134.000], ["M9", 136.080, 138.000], ["M9", 136.080, 142.000], ["M9", 136.080, 146.000],
  ["M9", 136.080, 174.000], ["M9", 136.080, 178.000], ["M9", 136.080, 182.000], ["M9", 136.080, 186.000],
  ["M9", 176.080, 14.000], ["M9", 176.080, 18.000], ["M9", 176.080, 22.000], ["M9", 176.080, 26.000],
  ["M9", 176.080, 54.000], ["M9", 176.080, 58.000], ["M9", 176.080, 62.000], ["M9", 176.080, 66.000],
  ["M9", 176.080, 94.000], ["M9", 176.080, 98.000], ["M9", 176.080, 102.000], ["M9", 176.080, 106.000],
  ["M9", 176.080, 134.000], ["M9", 176.080, 138.000], ["M9", 176.080, 142.000], ["M9", 176.080, 146.000],
  ["M9", 176.080, 174.000], ["M9", 176.080, 178.000], ["M9", 176.080, 182.000], ["M9", 176.080, 186.000],
  ["M9", 216.080, 14.000], ["M9", 216.080, 18.000], ["M9", 216.080, 22.000], ["M9", 216.080, 26.000],
  ["M9", 216.080, 54.000], ["M9", 216.080, 58.000], ["M9", 216.080, 62.000], ["M9", 216.080, 66.000],
  ["M9", 216.080, 94.000], ["M9", 216.080, 98.000], ["M9", 216.080, 102.000], ["M9", 216.080, 106.000],
  ["M9", 256.080, 14.000], ["M9", 256.080, 18.000], ["M9", 256.080, 22.000], ["M9", 256.080, 26.000],
  ["M9", 256.080, 54.000], ["M9", 256.080, 58.000], ["M9", 256.080, 62.000], ["M9", 256.080, 66.000],
  ["M9", 256.080, 94.000], ["M9", 256.080, 98.000], ["M9", 256.080, 102.000], ["M9", 256.080, 106.000],
  ["M9", 296.080, 14.000], ["M9", 296.080, 18.000], ["M9", 296.080, 22.000], ["M9", 296.080, 26.000],
  ["M9", 296.080, 54.000], ["M9", 296.080, 58.000], ["M9", 296.080, 62.000], ["M9", 296.080, 66.000],
  ["M9", 296.080, 94.000], ["M9", 296.080, 98.000], ["M9", 296.080, 102.000], ["M9", 296.080, 106.000],
]
sources.VSS = [
  ["M9", 6.080, 34.000], ["M9", 6.080, 38.000], ["M9", 6.080, 42.000], ["M9", 6.080, 46.000],
  ["M9", 6.080, 74.000], ["M9", 6.080, 78.000], ["M9", 6.080, 82.000], ["M9", 6.080, 86.000],
  ["M9", 6.080, 114.000], ["M9", 6.080, 118.000], ["M9", 6.080, 122.000], ["M9", 6.080, 126.000],
  ["M9", 6.080, 154.000], ["M9", 6.080, 158.000], ["M9", 6.080, 162.000], ["M9", 6.080, 166.000],
  ["M9", 6.080, 194.000], ["M9", 6.080, 198.000], ["M9", 6.080, 202.000], ["M9", 6.080, 206.000],
  ["M9", 46.080, 34.000], ["M9", 46.080, 38.000], ["M9", 46.080, 42.000], ["M9", 46.080, 46.000],
  ["M9", 46.080, 74.000], ["M9", 46.080, 78.000], ["M9", 46.080, 82.000], ["M9", 46.080, 86.000],
  ["M9", 46.080, 114.000], ["M9", 46.080, 118.000], ["M9", 46.080, 122.000], ["M9", 46.080, 126.000],
  ["M9", 46.080, 154.000], ["M9", 46.080, 158.000], ["M9", 46.080, 162.000], ["M9", 46.080, 166.000],
  ["M9", 46.080, 194.000], ["M9", 46.080, 198.000], ["M9", 46.080, 202.000], ["M9", 46.080, 206.000],
  ["M9", 86.080, 34.000], ["M9", 86.080, 38.000], ["M9", 86.080, 42.000], ["M9", 86.080, 46.000],
  ["M9", 86.080, 74.000], ["M9", 86.080, 78.000], ["M9", 86.080, 82.000], ["M9", 86.080, 86.000],
  ["M9", 86.080, 114.000], ["M9", 86.080, 118.000], ["M9", 86.080, 122.000], ["M9", 86.080, 126.000],
  ["M9", 86.080, 154.000], ["M9", 86.080, 158.000], ["M9", 86.080, 162.000], ["M9", 86.080, 166.000],
  ["M9", 86.080, 194.000], ["M9", 86.080, 198.000], ["M9", 86.080, 202.000], ["M9", 86.080, 206.000],
  ["M9", 126.080, 34.000], ["M9", 126.080, 38.000], ["M9", 126.080, 42.000], ["M9", 126.080, 46.000],
  ["M9", 126.080, 74.000], ["M9", 126.080, 78.000], ["M9", 126.080, 82.000], ["M9", 126.080, 86.000],
  ["M9", 126.080, 114.000], ["M9", 126.080, 118.000], ["M9", 126.080, 122.000], ["M9", 126.080, 126.000],
  ["M9", 126.080, 154.000], ["M9", 126.080, 158.000], ["M9", 126.080, 162.000], ["M9", 126.080, 166.000],
  ["M9", 126.080, 194.000], ["M9", 126.080, 198.000], ["M9", 126.080, 202.000], ["M9", 126.080, 206.000],
  ["M9", 166.080, 34.000], ["M9", 166.080, 38.000], ["M9", 166.080, 42.000], ["M9", 166.080, 46.000],
  ["M9", 166.080, 74.000], ["M9", 166.080, 78.000], ["M9", 166.080, 82.000], ["M9", 166.080, 86.000],
  ["M9", 166.080, 114.000], ["M9", 166.080, 118.000], ["M9", 166.080, 122.000], ["M9", 166.080, 126.000],
  ["M9", 166.080, 154.000], ["M9", 166.080, 158.000], ["M9", 166.080, 162.000], ["M9", 166.080, 166.000],
  ["M9", 166.080, 194.000], ["M9", 166.080, 198.000], ["M9", 166.080, 202.000], ["M9", 166.080, 206.000],
  ["M9", 206.080, 34.000], ["M9", 206.080, 38.000], ["M9", 206.080, 42.000], ["M9", 206.080, 46.000],
  ["M9", 206.080, 74.000], ["M9", 206.080, 78.000], ["M9", 206.080, 82.000], ["M9", 206.080, 86.000],
  ["M9", 246.080, 34.000], ["M9", 246.080, 38.000], ["M9", 246.080, 42.000], ["M9", 246.080, 46.000],
  ["M9", 246.080, 74.000], ["M9", 246.080, 78.000], ["M9", 246.080, 82.000], ["M9", 246.080, 86.000],
  ["M9", 286.080, 34.000], ["M9", 286.080, 38.000], ["M9", 286.080, 42.000], ["M9", 286.080, 46.000],
  ["M9", 286.080, 74.000], ["M9", 286.080, 78.000], ["M9", 286.080, 82.000], ["M9", 286.080, 86.000],
]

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
