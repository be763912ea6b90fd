# ============================================================================
# lrp_part.common.toml
# Sign-off configuration of the hardened partition shared by both speed
# grades: one layout, its memories, port budgets and scan
# ============================================================================

[files]
synth = "build/lrp_part/synth/netlist.v"
def   = "build/lrp_part/final/final.def"
gds   = "build/lrp_part/final/final.gds"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Port budgets, as derived in Kankakee-LRP timing, section 4. They are the
# same at both speed grades: the top's fixed parts of each stay, and the
# faster grade's 53 ps come out of the partition's inside share.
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
