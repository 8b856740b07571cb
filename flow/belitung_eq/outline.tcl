# Die and core from the tile, SRAM and channel sizes
source [file join [file dirname [info script]] plan.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::plan::die_w $::plan::die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $::plan::core_lx $::plan::core_ly $::plan::core_ux $::plan::core_uy]

puts [format "Outline: die %.3f x %.3f um, core %s" $::plan::die_w $::plan::die_h $::env(CORE_AREA)]
puts [format "Outline: tile %.3f x %.3f, channels %.3f across and %.3f up, strip %.3f, pin channel %.3f" \
  $::plan::tile_w $::plan::tile_h $::plan::channel_x $::plan::channel_y $::plan::strip_h $::plan::pin_channel]
