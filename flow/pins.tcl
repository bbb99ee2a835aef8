# Block pins by edge

# Sort the ports by edge
proc pins_by_edge {} {
  set edges [dict create west {} east {} north {} south {}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match row_* $name]} {
      dict lappend edges west $name
    } elseif {[string match res_* $name]} {
      dict lappend edges east $name
    } elseif {[string match apb_* $name] || $name in {irq prst_n}} {
      dict lappend edges north $name
    } else {
      dict lappend edges south $name
    }
  }
  return $edges
}

# Place the pins
# The streams sit in the bands between the macro rows, APB at the north centre and the clocks, resets and scan
# ports at the south centre, with clk on the centre line so that the trunk starts in the middle.
proc place_block_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macro_height [expr {double([[[lindex [find_macros] 0] getMaster] getHeight]) / $dbu}]
  set band_low [expr {double([$core yMin]) / $dbu + $macro_height + $::macro_halo}]
  set band_high [expr {double([$core yMax]) / $dbu - $macro_height - $::macro_halo}]
  set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
  set edges [pins_by_edge]

  set_io_pin_constraint -pin_names [dict get $edges west] -region [format "left:%.3f-%.3f" $band_low $band_high]
  set_io_pin_constraint -pin_names [dict get $edges east] -region [format "right:%.3f-%.3f" $band_low $band_high]
  set_io_pin_constraint -pin_names [dict get $edges north] \
    -region [format "top:%.3f-%.3f" [expr {$centre - $::north_pin_window / 2}] [expr {$centre + $::north_pin_window / 2}]]
  set_io_pin_constraint -pin_names [dict get $edges south] \
    -region [format "bottom:%.3f-%.3f" [expr {$centre - $::south_pin_window / 2}] [expr {$centre + $::south_pin_window / 2}]]

  # Hold the centre line for clk
  # The pin placer refuses a later run while a pin is fixed, so clk is left movable and set again each time.
  set layer [[ord::get_db_tech] findLayer $::pin_layer_vertical]
  set pitch [$layer getPitch]
  set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
  set x [expr {double($offset + round(($centre * $dbu - $offset) / $pitch) * $pitch) / $dbu}]
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
    -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.5}] [expr {$x + 0.5}]]
  place_pin -pin_name clk -layer $::pin_layer_vertical -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
  puts [format "Pins placed, clk at x = %.3f um" $x]
}
