# Block pin plan

# Name the bits of a bus
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Convert between microns and dbu
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# Find the track nearest a point
proc nearest_track {position offset pitch} {
  return [expr {$offset + round(double($position - $offset) / $pitch) * $pitch}]
}

# Space pin groups along an edge
# Returns the offset of each pin from the first, in dbu. Groups are set one extra pitch apart.
proc group_offsets {groups pitch} {
  set offsets {}
  set along 0
  foreach group $groups {
    if {[llength $offsets]} {
      incr along $pitch
    }
    foreach name $group {
      if {[llength $offsets]} {
        incr along $pitch
      }
      lappend offsets $along
    }
  }
  return $offsets
}

# List the planned pins
# Each entry is {name edge layer x y width height} in dbu, with x and y at the pin centre. Every edge runs in
# order from south to north or from west to east. The streams face their neighbours in the band between the
# macro rows, APB is centred at the north and the clocks, resets and scan ports at the south, with clk on the
# centre line so that the clock trunk starts in the middle.
proc pin_plan {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Find the band between the macro rows
  set macro_height [[[lindex [find_macros] 0] getMaster] getHeight]
  set halo [to_dbu $::macro_halo]
  set band_low [expr {[$core yMin] + $macro_height + $halo}]
  set band_high [expr {[$core yMax] - $macro_height - $halo}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

  # Read the track grids
  set horizontal [$tech findLayer $::pin_layer_horizontal]
  set vertical [$tech findLayer $::pin_layer_vertical]
  set row_track [$horizontal getPitch]
  set row_offset [lindex [[$block findTrackGrid $horizontal] getGridY] 0]
  set column_track [$vertical getPitch]
  set column_offset [lindex [[$block findTrackGrid $vertical] getGridX] 0]

  set width [to_dbu $::pin_width]
  set depth [to_dbu $::pin_depth]
  set clk_depth [to_dbu $::clk_pin_depth]

  # Order the groups
  set west {}
  foreach column {0 1 2 3} {
    lappend west [bus_bits row_data [expr {32 * $column}] [expr {32 * $column + 31}]]
  }
  lappend west {row_valid row_ready}
  foreach column {4 5 6 7} {
    lappend west [bus_bits row_data [expr {32 * $column}] [expr {32 * $column + 31}]]
  }
  set east [list [bus_bits res_data 0 15] {res_valid res_last res_ready} [bus_bits res_data 16 31]]
  set north [list {prst_n} {apb_psel apb_penable apb_pwrite} [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] \
    [bus_bits apb_prdata 0 31] {apb_pready apb_pslverr} {irq}]
  set south_west [list [bus_bits scan_in 0 7] {test_mode scan_en rst_n}]
  set south_east [list {pclk} [bus_bits scan_out 0 7]]

  set plan {}

  # Centre the streams in the band
  set pitch [to_dbu $::stream_pin_pitch]
  if {$pitch % $row_track} {
    fail "stream_pin_pitch $::stream_pin_pitch um is not a whole number of $::pin_layer_horizontal tracks"
  }
  foreach edge {west east} x [list [expr {[$die xMin] + $depth / 2}] [expr {[$die xMax] - $depth / 2}]] {
    set groups [set $edge]
    set offsets [group_offsets $groups $pitch]
    set first [nearest_track [expr {($band_low + $band_high - [lindex $offsets end]) / 2}] $row_offset $row_track]
    if {$first - $width / 2 < $band_low || $first + [lindex $offsets end] + $width / 2 > $band_high} {
      fail "the $edge pins need [to_microns [lindex $offsets end]] um, more than the band between the macro rows"
    }
    foreach name [concat {*}$groups] offset $offsets {
      lappend plan [list $name $edge $::pin_layer_horizontal $x [expr {$first + $offset}] $depth $width]
    }
  }

  # Centre APB on the die
  set pitch [to_dbu $::north_pin_pitch]
  if {$pitch % $column_track} {
    fail "north_pin_pitch $::north_pin_pitch um is not a whole number of $::pin_layer_vertical tracks"
  }
  set offsets [group_offsets $north $pitch]
  set first [nearest_track [expr {$centre_x - [lindex $offsets end] / 2}] $column_offset $column_track]
  set y [expr {[$die yMax] - $depth / 2}]
  foreach name [concat {*}$north] offset $offsets {
    lappend plan [list $name north $::pin_layer_vertical [expr {$first + $offset}] $y $width $depth]
  }

  # Put clk on the centre line and the rest either side
  set pitch [to_dbu $::south_pin_pitch]
  if {$pitch % $column_track} {
    fail "south_pin_pitch $::south_pin_pitch um is not a whole number of $::pin_layer_vertical tracks"
  }
  set clk_x [nearest_track $centre_x $column_offset $column_track]
  set west_offsets [group_offsets $south_west $pitch]
  set first [expr {$clk_x - 2 * $pitch - [lindex $west_offsets end]}]
  set y [expr {[$die yMin] + $depth / 2}]
  foreach name [concat {*}$south_west] offset $west_offsets {
    lappend plan [list $name south $::pin_layer_vertical [expr {$first + $offset}] $y $width $depth]
  }
  lappend plan [list clk south $::pin_layer_vertical $clk_x [expr {[$die yMin] + $clk_depth / 2}] $width $clk_depth]
  foreach name [concat {*}$south_east] offset [group_offsets $south_east $pitch] {
    lappend plan [list $name south $::pin_layer_vertical [expr {$clk_x + 2 * $pitch + $offset}] $y $width $depth]
  }

  # Hold the outer pins to the windows
  foreach {edge window} [list north $::north_pin_window south $::south_pin_window] {
    foreach entry [lsearch -all -inline -index 1 $plan $edge] {
      set x [lindex $entry 3]
      if {abs($x - $centre_x) + $width / 2 > $window / 2 * $dbu} {
        fail "[lindex $entry 0] at x = [to_microns $x] um falls outside the $window um $edge window"
      }
    }
  }

  # Match the plan to the ports
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set planned [lmap entry $plan {lindex $entry 0}]
  set unplanned [lmap name $ports {expr {$name in $planned ? [continue] : $name}}]
  set missing [lmap name $planned {expr {$name in $ports ? [continue] : $name}}]
  if {[llength $unplanned] || [llength $missing]} {
    fail "the pin plan does not match the ports: [llength $unplanned] ports without a place\
      ([join [lrange $unplanned 0 9] { }]), [llength $missing] planned names without a port ([join [lrange $missing 0 9] { }])"
  }
  if {[llength [lsort -unique $planned]] != [llength $planned]} {
    fail "the pin plan names a port twice"
  }
  return $plan
}

# Place the pins
# Every pin is fixed before global placement and is never moved afterwards.
proc place_block_pins {} {
  set plan [pin_plan]
  foreach entry $plan {
    lassign $entry name edge layer x y width height
    place_pin -pin_name $name -layer $layer -location [list [to_microns $x] [to_microns $y]] \
      -pin_size [list [to_microns $width] [to_microns $height]] -force_to_die_boundary
  }
  foreach edge {west east north south} {
    set entries [lsearch -all -inline -index 1 $plan $edge]
    set axis [expr {$edge in {west east} ? 4 : 3}]
    puts [format "Pins on the %s edge: %d, %s at %.3f um to %s at %.3f um" $edge [llength $entries] \
      [lindex $entries 0 0] [to_microns [lindex $entries 0 $axis]] \
      [lindex $entries end 0] [to_microns [lindex $entries end $axis]]]
  }
}
