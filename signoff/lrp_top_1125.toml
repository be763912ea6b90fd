# ============================================================================
# lrp_top_1125.toml
# Sign-off configuration of the top level at the 1,125 MHz grade
# ============================================================================

include = ["signoff/lrp_top_1125.limits.toml", "signoff/lrp_top.common.toml"]
design  = "designs/lrp_top_1125.json"

# The speed grade chooses the clk period, the functional outside budgets and
# the one-period bounds (constraints/grade.tcl)
[[mode]]
name = "func"
sdc  = ["constraints/lrp_top_func.sdc"]
vars = { LRP_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/lrp_top_shift.sdc"]
vars = { LRP_GRADE = "1125" }

# One partition layout and one set of its views serve both grades; the
# levels check takes the partition's run at this grade
[[macro]]
name   = "lrp_part"
lef    = "build/lrp_part/views/lrp_part.lef"
gds    = "build/lrp_part/final/final.gds"
lib    = { slow = "build/lrp_part/views/lrp_part_ss.lib", typical = "build/lrp_part/views/lrp_part_tt.lib", fast = "build/lrp_part/views/lrp_part_ff.lib" }
report = "build/signoff/lrp_part_1125/report.json"

# ----------------------------------------------------------------------------
# Functional ports in shift keep the grade's functional budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["ev_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = ["dmi_*", "dmo_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.402]
output_ns = [0.0, 0.402]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.354]
output_ns = [0.0, 0.354]
