# ============================================================================
# lrp_part_func.sdc
# Functional-mode constraints of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The period is the speed grade's
source [file join [file dirname [info script]] grade.tcl]

create_clock -name clk -period $clk_period [get_ports clk]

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
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the partition's mean clock arrival and hold the
# outside's share of one clk period, 100 ps of skew across levels included.
# A sender holds its data past that skew, so inputs have no hold margin,
# but for the edge rows.
set core [at_mean_arrival clk]

# Broadcast from the top's registers under the partition
set_input_delay  {*}$core -max 350 [get_ports {rst_n part_index* bin_valid bin_first bin_cols* bin_data* cfg_echo_min* cfg_amb_tol* cfg_peak_min*}]
set_input_delay  {*}$core -min   0 [get_ports {rst_n part_index* bin_valid bin_first bin_cols* bin_data* cfg_echo_min* cfg_amb_tol* cfg_peak_min*}]

# Windows and candidates, to and from the top's north strip
set_input_delay  {*}$core -max 470 [get_ports {win_we win_row* win_data* cand_ready}]
set_input_delay  {*}$core -min   0 [get_ports {win_we win_row* win_data* cand_ready}]
set_output_delay {*}$core -max 470 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core -min   0 [get_ports {cand_valid cand_data*}]

# Edge rows, partition to partition across the channel. Both sides of the
# channel share the 100 ps of skew for hold, so the sender holds its data
# 50 ps past its edge and the receiver another 50 ps inside. Neither side
# then spends more than about 60 ps of hold delay at FF against its setup.
set_input_delay  {*}$core -max  520 [get_ports {edge_w_in* edge_e_in*}]
set_input_delay  {*}$core -min  -50 [get_ports {edge_w_in* edge_e_in*}]
set_output_delay {*}$core -max  520 [get_ports {edge_w_out* edge_e_out*}]
set_output_delay {*}$core -min  -50 [get_ports {edge_w_out* edge_e_out*}]

# Scan chains
set_input_delay  {*}$core -max 470 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min   0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Scan enable in the flow
# ----------------------------------------------------------------------------

if {[info exists ::scan_en_free] && $::scan_en_free} {
    # Most clock gates stand at the head of the tree, some 200 ps before the
    # registers whose mean arrival the port budget counts from, and the
    # memories' gates stand at the leaves. Their test enable changes only
    # while the clocks stand between shift and capture, so half of the
    # 10 ns shift period, the scan ports' shift budget, bounds the enable's
    # way to all of them.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins *u_icg/SE]
}
