# bump array
# one array at a fixed pitch, centred on the die, enough columns and rows to
# leave no edge farther than half a pitch from a bump row or column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch $::env(BUMP_PITCH)
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set bump_columns [expr {int(ceil($die_width / $bump_pitch - 1e-6))}]
set bump_rows [expr {int(ceil($die_height / $bump_pitch - 1e-6))}]
set bump_x0 [expr {[$die xMin] / double($dbu) + ($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {[$die yMin] / double($dbu) + ($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
