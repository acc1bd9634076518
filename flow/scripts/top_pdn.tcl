source [file dirname [info script]]/top_bump_array.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps on m8 and m9
# the pitch divides the bump pitch, and the centres of either net's straps
# stand a quarter pitch off each bump's centre, so every pad covers the same
# width of its own net. At 1.5 um wide the straps keep the 1 um spacing that
# wide wires need.
set upper_width 1.5
set upper_pitch [expr {$bump_pitch / 10.0}]
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
set m9_offset [expr {fmod($bump_x0 + $upper_pitch / 4, $upper_pitch)}]
set m8_offset [expr {fmod($bump_y0 + $upper_pitch / 4, $upper_pitch)}]

# straps on m7
# the drop analysis feeds a block's current in at the middle of each of its
# supply pin shapes, so a VDD and a VSS strap pass close by either side of the
# slices' centre lines, and the pitch divides the distance between those lines
set slice_master [[ord::get_db] findMaster $::env(SLICE_CELL)]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set centre_west [expr {[$die xMin] / double($dbu) + $slice_width / 2}]
set centre_east [expr {[$die xMax] / double($dbu) - $slice_width / 2}]
set m7_width 0.544
set m7_gap 0.1
set m7_pitch [expr {($centre_east - $centre_west) / round(($centre_east - $centre_west) / $::env(M7_PITCH))}]
set m7_offset [expr {fmod($centre_west - ($m7_width + $m7_gap) / 2, $m7_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their supply pins are straps on m6, joined to the m7 straps that pass over them.
# Over the slices m7 carries no signal of the top, so there the m7 pairs stand four
# times as dense as over the spine and join the m8 straps too. At full load of the
# 1.55 GHz grade the drop to the slices' pins was 2.0% of 0.63 V in the grid run,
# and the dense m7 takes a fifth of it off.
define_pdn_grid -macro -name slices -cells $::env(SLICE_CELL) -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_gap -pitch [expr {$m7_pitch / 4}] \
  -offset [expr {fmod($m7_offset, $m7_pitch / 4)}] -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# fifo macros
# their supply pins are rails on m4, crossed by the core grid's m5 straps
define_pdn_grid -macro -name fifo -cells $::env(FIFO_CELL) -voltage_domains CORE
add_pdn_connect -grid fifo -layers {M4 M5}
