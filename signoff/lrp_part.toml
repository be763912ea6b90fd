# ============================================================================
# lrp_part.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/lrp_part.limits.toml"
design  = "designs/lrp_part.json"

[files]
synth = "build/lrp_part/synth/netlist.v"
def   = "build/lrp_part/final/final.def"
gds   = "build/lrp_part/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lrp_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lrp_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Port budgets, as derived in Kankakee-LRP timing, section 4
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

[[timing.port]]
name     = ["rst_n", "part_index*", "bin_*", "cfg_*"]
input_ns = [0.0, 0.350]             # broadcast registers of the top under the partition

[[timing.port]]
name      = ["win_*", "cand_*"]
input_ns  = [0.0, 0.470]            # collect and predict registers in the north strip
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["edge_*"]
input_ns  = [-0.050, 0.520]         # the neighbour partition across a channel of 12 um
output_ns = [-0.050, 0.520]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports and ties scan_out low, layout swaps in scan flops and stitches the chains, and scan_en is low in functional mode"
