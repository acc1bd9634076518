set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_left + $die_right) / 2}]

set slice_master [[ord::get_db] findMaster $::env(SLICE_CELL)]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# the slices cover the rest of each edge, so the pins keep to the
# channels and the spine, clear of the slices' corners
set margin $::env(PIN_MARGIN)
set channel_bottom [expr {$die_bottom + $slice_height + $margin}]
set channel_top [expr {$die_top - $slice_height - $margin}]
set spine_left [expr {$die_left + $slice_width + $margin}]
set spine_right [expr {$die_right - $slice_width - $margin}]
set clock_half [expr {$::env(CLOCK_PIN_SPAN) / 2.0}]

proc range {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# source stream on the west edge, output stream on the east edge
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
  -region left:[range $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
  -region right:[range $channel_bottom $channel_top]

# south edge: registers, clocks and resets in the middle, test
set_io_pin_constraint -pin_names [get_ports {s_axil_* irq}] \
  -region bottom:[range $spine_left [expr {$centre_x - $clock_half}]]
set_io_pin_constraint -pin_names [get_ports {clk axil_clk rst_n axil_rst_n}] \
  -region bottom:[range [expr {$centre_x - $clock_half}] [expr {$centre_x + $clock_half}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[range [expr {$centre_x + $clock_half}] $spine_right]

place_pins -hor_layers M4 -ver_layers M5
