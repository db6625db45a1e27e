# =============================================================================
# siskin_uoc.b0.toml : B0 top sign-off beyond A0's
# =============================================================================

[frozen]
start  = "build/siskin_uoc/orfs/results/asap7/siskin_uoc/base/6_final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.fused_hit_en$_SDFFE_PP0P_"]
reason = "B0 adds the register bit, a new register on the clock leaf of its neighbour u_regs.fill_disable and so a new sink of the tree, its write and read-back and the grant's fused-first first line as new cells, and drives the banks' new fused_hit_en pins; it removes the gates that its edits leave without a load, which the configuration's generator lists from the edit list, and A0 gates that the sizing rounds size move when they grow and are legalized, which it lists from the layout run"
