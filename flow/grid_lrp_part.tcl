# ============================================================================
# grid_lrp_part.tcl
# Partition grid: M1/M2 rails, M5/M6 straps, M6 supply pins
# ============================================================================

# The top lays an M8 strap right over each M6 strap of this grid, so the M6
# pitch, width and offset below are also read by the top's grid.
set m6_width  0.544
set m6_pitch  10.8
set m6_offset 2.7
set m6_space  [expr {$m6_pitch / 2 - $m6_width}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_space -pitch $m6_pitch \
  -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The core's M5 straps run over the memories and reach their M4 supply
# stripes through this macro grid.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
