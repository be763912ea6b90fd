# ============================================================================
# lrp_part_1125.toml
# Sign-off configuration of the hardened partition at the 1,125 MHz grade
# ============================================================================

include = ["signoff/lrp_part_1125.limits.toml", "signoff/lrp_part.common.toml"]
design  = "designs/lrp_part_1125.json"

# The speed grade chooses the clk period (constraints/grade.tcl)
[[mode]]
name = "func"
sdc  = ["constraints/lrp_part_func.sdc"]
vars = { LRP_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/lrp_part_shift.sdc"]
vars = { LRP_GRADE = "1125" }
