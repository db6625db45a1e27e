# =============================================================================
# siskin_uoc.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/siskin_uoc.limits.toml"
design  = "designs/siskin_uoc.json"

[files]
synth = "build/siskin_uoc/synth/siskin_uoc.v"
def   = "build/siskin_uoc/placed.def"

# Hardened partitions and data macros
[[macro]]
name  = "uoc_bank"
model = ["rtl/uoc_bank.sv"]

[[macro]]
name  = "uoc_delivery"
model = ["rtl/uoc_delivery.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/siskin_uoc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/siskin_uoc.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.done"]
reason = "four-phase request and acknowledge of the register port, each synchronized in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_data"]
reason = "held on reg_clk while the request is up, and read on clk only in the access cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_data"]
reason = "written on clk only in the access cycle, and taken into reg_rdata on reg_clk when the synchronized acknowledge rises"
