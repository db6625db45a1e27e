# =============================================================================
# uoc_bank.b0.toml : B0 bank sign-off beyond A0's
# =============================================================================

[frozen]
start  = "build/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["fused_hit_en", "cmp_addr[0]"]
reason = "B0 adds the bank input fused_hit_en, its only new pin, in the next control slot west of cmp_addr[0], which then follows it on the edge; it removes the gates that its edits leave without a load, which the configuration's generator lists from the edit list; and A0 gates that its edits give another master, or that the sizing round sizes, move when they grow and are legalized, which it lists from the layout run"

[[timing.port]]
# The enable comes straight from its control register at the top
name = "fused_hit_en"
modes = ["func"]
input_ns = [0.060, 0.450]

[[timing.port]]
name = "fused_hit_en"
modes = ["shift"]
input_ns = [0.060, 3.0]
