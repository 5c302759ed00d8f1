source [file dirname [info script]]/setup.tcl

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl


save_stage
