# ============================================================================
# picture.tcl
# PNG of a stage's DEF, drawn by OpenROAD off screen
# ============================================================================

source flow/util.tcl

read_physical
read_def $::env(PICTURE_DEF)

# Cells under about a pixel are not drawn, so the picture is drawn finely
# and scaled down afterwards. The grid would hide the cells and is drawn
# only where asked.
set options {}
if {!$::env(PICTURE_GRID)} {
  foreach control {{Nets/Power false} {Nets/Ground false}} {
    lappend options -display_option $control
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
