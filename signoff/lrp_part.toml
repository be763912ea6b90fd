# ============================================================================
# lrp_part.toml
# Sign-off configuration of the hardened partition at the 1,062.5 MHz grade
# ============================================================================

include = ["signoff/lrp_part.limits.toml", "signoff/lrp_part.common.toml"]
design  = "designs/lrp_part.json"

# The speed grade chooses the clk period (constraints/grade.tcl)
[[mode]]
name = "func"
sdc  = ["constraints/lrp_part_func.sdc"]
vars = { LRP_GRADE = "1062" }

[[mode]]
name = "shift"
sdc  = ["constraints/lrp_part_shift.sdc"]
vars = { LRP_GRADE = "1062" }
