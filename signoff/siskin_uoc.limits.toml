# Siskin-UOC top level: targets of the specification

kind = "block"
kit  = "asap7"

# The top's own logic is planned at 20,000 cells; this is a ceiling of twice that.
cells = 40000

[limits]
# Static drop is shared out between levels: 1.0% here and 1.0% in each partition.
ir_drop_pct = 1.0

[routing]
# The top level keeps to M1-M7, its supply grid and pins included; M8 and up
# belong to the core above it.
top_layer        = "M7"
top_supply_layer = "M7"

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Fetch, north edge
[[timing.port]]
name      = "lookup_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.420]

# Decoders, west edge
[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Micro-op queue, south edge
[[timing.port]]
name      = "uop_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Instruction cache invalidation, east edge
[[timing.port]]
name      = "inval_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Register port on reg_clk, east edge
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and any other port in func
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Dual-thread hit workload, from the bench's 'FIGURE uops_per_cycle' line
[[goal]]
figure = "bench_uops_per_cycle"
min    = 10.0

# Outline from the starting utilization: four banks and the delivery at 60%
# (bank strips of 480.000 x 49.140 um, delivery 480.000 x 20.520 um), the
# channel stack of the floorplan (50.49 um in all, no channel over 12 um) and
# a 2:1 rectangle give 535.14 x 267.57 um.
[[goal]]
figure = "die_area_um2"
max    = 143200
