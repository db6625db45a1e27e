# =============================================================================
# uoc_delivery.toml : sign-off configuration of the delivery partition
# =============================================================================

include = "signoff/uoc_delivery.limits.toml"
design  = "designs/uoc_delivery.json"

[files]
synth = "build/uoc_delivery/synth/uoc_delivery.v"
def   = "build/uoc_delivery/orfs/results/asap7/uoc_delivery/base/6_final.def"
gds   = "build/uoc_delivery/orfs/results/asap7/uoc_delivery/base/6_final.gds"

# Data macros of the banks, which the top's bench simulates around this partition
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/uoc_delivery.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uoc_delivery.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Partition port budgets, derived in the budget derivation document
[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [0.150, 0.550]

[[timing.port]]
name = "rdd_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "uop_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "fill_disable"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "wr_grant"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "inval_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "rd_data*"
modes = ["shift"]
input_ns = [0.150, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
