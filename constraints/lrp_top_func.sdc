# ============================================================================
# lrp_top_func.sdc
# Functional-mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clk period is the speed grade's
source [file join [file dirname [info script]] grade.tcl]

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode holds scan shift off. A flow that sets scan_en_free
    # leaves the enable live, so that its repair also sees the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] timing_setup.tcl]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Event bus
set_input_delay  {*}$core -max $ev_budget [get_ports {ev_valid ev_data* ev_last ev_sof ev_eof}]
set_input_delay  {*}$core -min   0 [get_ports {ev_valid ev_data* ev_last ev_sof ev_eof}]
set_output_delay {*}$core -max $ev_budget [get_ports ev_ready]
set_output_delay {*}$core -min   0 [get_ports ev_ready]

# Prior-record and next-record streams
set_input_delay  {*}$core -max $dm_budget [get_ports {dmi_tvalid dmi_tdata* dmi_tlast dmo_tready}]
set_input_delay  {*}$core -min   0 [get_ports {dmi_tvalid dmi_tdata* dmi_tlast dmo_tready}]
set_output_delay {*}$core -max $dm_budget [get_ports {dmi_tready dmo_tvalid dmo_tdata* dmo_tlast}]
set_output_delay {*}$core -min   0 [get_ports {dmi_tready dmo_tvalid dmo_tdata* dmo_tlast}]

# Point stream
set_input_delay  {*}$core -max $pt_budget [get_ports pt_tready]
set_input_delay  {*}$core -min   0 [get_ports pt_tready]
set_output_delay {*}$core -max $pt_budget [get_ports {pt_tvalid pt_tdata* pt_tlast}]
set_output_delay {*}$core -min   0 [get_ports {pt_tvalid pt_tdata* pt_tlast}]

# Scan chains of the partitions and of the top's clk registers. The chip
# keeps these pins static in functional mode, so a short outside share
# leaves the route to each partition's own scan budget most of the period.
set_input_delay  {*}$core -max 100 [get_ports {scan_en scan_in[135:0]}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in[135:0]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[135:0]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[135:0]}]

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set register [at_mean_arrival reg_clk]

set_input_delay  {*}$register -max 5000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min    0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min    0 [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register -max 5000 [get_ports {scan_in[136]}]
set_input_delay  {*}$register -min    0 [get_ports {scan_in[136]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[136]}]
set_output_delay {*}$register -min    0 [get_ports {scan_out[136]}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The handshake holds address and write data steady while the request level
# passes a two-stage synchronizer into clk. A bound of one functional clk
# period without latency lets them settle before the synchronized
# request can use them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk and clk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Read data is held steady while the acknowledge level passes a two-stage
# synchronizer into reg_clk. The same bound lets it settle long before.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# clk and reg_clk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

if {[info exists ::scan_en_free] && $::scan_en_free} {
    # scan_en changes only while the clocks stand between shift and capture,
    # and the reg_clk chain shifts on the 10 ns register clock. Half of that
    # period, the shift budget of the scan ports, bounds the enable's way to
    # the chain's SE pins in place of the one-period crossing bound.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core     0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous at the pins and feed only the first
# stage of their reset synchronizers. A bound of one functional clk period
# from the pin keeps each synchronizer close to its pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
