# ============================================================================
# lrp_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/lrp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/lrp_top/synth/netlist.v"
def   = "build/lrp_top/final/final.def"
gds   = "build/lrp_top/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lrp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lrp_top_shift.sdc"]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lrp_part"
lef  = "build/lrp_part/views/lrp_part.lef"
gds  = "build/lrp_part/final/final.gds"
lib  = { slow = "build/lrp_part/views/lrp_part_ss.lib", typical = "build/lrp_part/views/lrp_part_tt.lib", fast = "build/lrp_part/views/lrp_part_ff.lib" }

# ----------------------------------------------------------------------------
# Port budgets in shift, where functional ports keep their functional
# budgets, and of the scan ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["ev_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name      = ["dmi_*", "dmo_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each into a two-stage lrp_reset_sync in its own clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "shift mode selects the scan input of every swapped flop, so the reset paths there are not the functional ones, whose structure the functional mode checks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-stage lrp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.access_we", "u_reg_if.access_addr", "u_reg_if.access_wdata", "u_regs.access_rdata"]
reason = "held steady by the handshake while they cross, and taken only while the synchronized request or acknowledge level is high"
