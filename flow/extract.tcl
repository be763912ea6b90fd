# ============================================================================
# extract.tcl
# Routed parasitics by the open extractor
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's via resistances are set in the units of its libraries
read_liberty [lindex $::env(CELL_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(EXTRACTION)
write_spef $::env(EXTRACT_SPEF)
