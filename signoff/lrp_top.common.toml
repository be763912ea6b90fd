# ============================================================================
# lrp_top.common.toml
# Sign-off configuration of the top level shared by both speed grades: one
# layout, its memories, register and scan port budgets, scan, crossings
# and structure
# ============================================================================

# The bench's blank frame of 513 columns takes some 250 s a start on the
# partition's netlist, and the top's flat netlist is four times as large
patience = 2

[files]
synth = "build/lrp_top/synth/netlist.v"
def   = "build/lrp_top/final/final.def"
gds   = "build/lrp_top/final/final.gds"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Port budgets of the register port in shift, and of the scan ports
# ----------------------------------------------------------------------------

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
reason = "asynchronous resets at the pins, each into a two-stage lrp_reset_sync in its own clock domain, and reg_rst_n also into one in clk that closes the register port while it is asserted"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-stage lrp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.access_we", "u_reg_if.access_addr", "u_reg_if.access_wdata", "u_regs.access_rdata"]
reason = "held steady by the handshake while they cross, and taken only while the synchronized request or acknowledge level is high. The request fields follow the pins only while no request level stands, and the read data is loaded once for each access before the acknowledge level rises"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "dmo_tdata[127]", "dmo_tdata[126]", "dmo_tdata[125]", "dmo_tdata[124]",
  "dmo_tdata[123]", "dmo_tdata[122]", "dmo_tdata[121]", "dmo_tdata[120]",
  "dmo_tdata[119]", "dmo_tdata[118]", "dmo_tdata[117]", "dmo_tdata[116]",
  "dmo_tdata[115]", "dmo_tdata[114]", "dmo_tdata[113]", "dmo_tdata[112]",
  "dmo_tdata[111]", "dmo_tdata[110]", "dmo_tdata[63]", "dmo_tdata[62]",
  "dmo_tdata[61]", "dmo_tdata[60]", "pt_tdata[63]", "pt_tdata[62]",
  "pt_tdata[61]", "pt_tdata[60]", "pt_tdata[59]", "pt_tdata[58]",
  "pt_tdata[57]", "pt_tdata[56]", "pt_tdata[55]"
]
reason = "the interface specification fixes the spare bits of every DMA-out beat and of every point at 0"

[[allow]]
what   = "unread_input"
names  = [
  "dmi_tdata[127]", "dmi_tdata[126]", "dmi_tdata[125]", "dmi_tdata[124]",
  "dmi_tdata[123]", "dmi_tdata[122]", "dmi_tdata[121]", "dmi_tdata[120]",
  "dmi_tdata[119]", "dmi_tdata[118]", "dmi_tdata[117]", "dmi_tdata[116]",
  "dmi_tdata[115]", "dmi_tdata[114]", "dmi_tdata[113]", "dmi_tdata[112]",
  "dmi_tdata[111]", "dmi_tdata[110]", "dmi_tdata[63]", "dmi_tdata[62]",
  "dmi_tdata[61]", "dmi_tdata[60]", "reg_wdata[31]", "reg_wdata[30]",
  "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]",
  "reg_wdata[25]", "reg_wdata[24]"
]
reason = "the interface specification has the spare bits of DMA-in beats ignored, and no register has a field above bit 23"
