# =============================================================================
# siskin_uoc.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/siskin_uoc.limits.toml"
design  = "designs/siskin_uoc.json"

[files]
synth = "build/siskin_uoc/synth/siskin_uoc.v"
def   = "build/siskin_uoc/orfs/results/asap7/siskin_uoc/base/6_final.def"
gds   = "build/siskin_uoc/orfs/results/asap7/siskin_uoc/base/6_final.gds"

# Hardened partitions and data macros
# The partitions' views are those of their routed layouts, one per corner,
# each written in a session of its own.
[[macro]]
name  = "uoc_bank"
model = ["rtl/uoc_bank.sv"]
lef   = "build/uoc_bank/abstract/final/uoc_bank.lef"
gds   = "build/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.gds"

[macro.lib]
slow    = "build/uoc_bank/abstract/final/uoc_bank_slow.lib"
typical = "build/uoc_bank/abstract/final/uoc_bank_typical.lib"
fast    = "build/uoc_bank/abstract/final/uoc_bank_fast.lib"

[[macro]]
name  = "uoc_delivery"
model = ["rtl/uoc_delivery.sv"]
lef   = "build/uoc_delivery/abstract/final/uoc_delivery.lef"
gds   = "build/uoc_delivery/orfs/results/asap7/uoc_delivery/base/6_final.gds"

[macro.lib]
slow    = "build/uoc_delivery/abstract/final/uoc_delivery_slow.lib"
typical = "build/uoc_delivery/abstract/final/uoc_delivery_typical.lib"
fast    = "build/uoc_delivery/abstract/final/uoc_delivery_fast.lib"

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
from   = ["u_reg_port.request", "u_reg_port.u_request_sync.stage2", "u_reg_port.done"]
reason = "four-phase request of the register port, the clk side's view of it and its answer, each synchronized in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_data"]
reason = "taken on reg_clk only as the request rises, which waits until the clk side has seen the previous request fall, and read on clk only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_data"]
reason = "written on clk only at the first access of a request and held until it falls, and taken into reg_rdata on reg_clk once per request when the synchronized answer is first seen"
