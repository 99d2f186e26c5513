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
