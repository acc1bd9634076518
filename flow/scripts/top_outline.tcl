# die from the slice outline
# two slices and the spine across, two slices and the channel up and down, snapped
# up to whole sites and rows so that the rows fill the core and the slices end
# flush with the die edges
set slice_master [[ord::get_db] findMaster $::env(SLICE_CELL)]
if {$slice_master eq "NULL"} {
  utl::error FLW 910 "no abstract of $::env(SLICE_CELL) is loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set site_width 0.054
set row_height 0.27
set width [expr {2 * $slice_width + $::env(SPINE_WIDTH)}]
set height [expr {2 * $slice_height + $::env(CHANNEL_HEIGHT)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "top outline: slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $slice_width $slice_height $width $height [expr {$width / $height}]]
