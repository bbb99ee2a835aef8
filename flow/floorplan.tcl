# Bosham-PPU floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_libraries
read_verilog [file join $run_dir 1_synth.v]
link_design bosham_ppu
read_mode_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Measure cell and macro area
# Each plain flop is counted as its scan twin, because the scan stage swaps it in place.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]

# Size the core
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set sized_width [expr {ceil($core_aspect * $sized_height / $site_width) * $site_width}]
puts [format "Core sized from this netlist: %.3f x %.3f um" $sized_width $sized_height]

# Take the fixed outline
lassign $core_size core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 || \
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  fail "the fixed core $core_width x $core_height um is off the row and site grid"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_x1 $die_y1 [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Sort the macros into banks
set macro_width 0.0
set macro_height 0.0
array unset slot
foreach inst [find_macros] {
  set master [$inst getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set name [$inst getName]
  if {[regexp $row_macro_pattern $name -> bank column]} {
    set key row$bank$column
  } elseif {[regexp $coef_macro_pattern $name -> level]} {
    set key coef$level
  } else {
    fail "macro $name belongs to neither the row buffer nor the coefficient store"
  }
  if {[info exists slot($key)]} {
    fail "macros $slot($key) and $name both claim slot $key"
  }
  set slot($key) $name
}
foreach key {row00 row01 row02 row03 row10 row11 row12 row13 coef0 coef1} {
  if {![info exists slot($key)]} {
    fail "no macro found for slot $key"
  }
}

# Keep the macro pins on M4 tracks
# The pins sit on the west edge in M4. Flipped about X they fall between tracks, so the north macros drop by a
# fraction of a track from the core edge.
set m4 [[ord::get_db_tech] findLayer M4]
set track_pitch [$m4 getPitch]
set track_offset [lindex [[$block findTrackGrid $m4] getGridY] 0]
set pin_term [[[lindex [find_macros] 0] getMaster] findMTerm {rd_out[0]}]
set pin_box [lindex [[lindex [$pin_term getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set height_dbu [expr {round($macro_height * $dbu)}]
set south_dbu [expr {round($core_y0 * $dbu)}]
set south_dbu [expr {$south_dbu + ($track_pitch - ($south_dbu + $pin_y - $track_offset) % $track_pitch) % $track_pitch}]
set north_dbu [expr {round($core_y1 * $dbu) - $height_dbu}]
set north_dbu [expr {$north_dbu - ($north_dbu + $height_dbu - $pin_y - $track_offset) % $track_pitch}]
set south_y [expr {double($south_dbu) / $dbu}]
set north_y [expr {double($north_dbu) / $dbu}]

# Place the row banks
# Bank A runs along the south edge from the west corner, bank B mirrors it along the north edge. Each pair of
# macros faces its pins across a channel, and neighbouring pairs stand back to back.
set row_x [list 0.0 \
  [expr {$macro_width + $macro_channel}] \
  [expr {2 * $macro_width + $macro_channel}] \
  [expr {3 * $macro_width + 2 * $macro_channel}]]
set south_orient {MY R0 MY R0}
set north_orient {R180 MX R180 MX}
foreach column {0 1 2 3} {
  set x [expr {$core_x0 + [lindex $row_x $column]}]
  place_macro -macro_name $slot(row0$column) -location [list $x $south_y] -orientation [lindex $south_orient $column] -exact
  place_macro -macro_name $slot(row1$column) -location [list $x $north_y] -orientation [lindex $north_orient $column] -exact
}

# Place the coefficient store
# C0 (even levels) takes the south-east corner and C1 the north-east, both with pins to the west.
set coef_x [expr {$core_x1 - $macro_width}]
place_macro -macro_name $slot(coef0) -location [list $coef_x $south_y] -orientation R0 -exact
place_macro -macro_name $slot(coef1) -location [list $coef_x $north_y] -orientation MX -exact
foreach inst [find_macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# Keep cells off the macro edges
# The rows are cut around each macro below, and a placement blockage over the same halo keeps global
# placement out too.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [find_macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Cut rows and add taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Find the revision tie pairs
# Each bit of the revision field has a TIEHI and a TIELO, and only one of them is connected, so that a change
# of metal can flip the bit. The bit number is the first number in the cell's name.
source [file join $flow_dir spares.tcl]
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $revision_pattern $name]} {
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    TIEHI* {set side high}
    TIELO* {set side low}
    default {continue}
  }
  if {![regexp {^u_revision\D*(\d+)} $name -> bit]} {
    fail "revision cell $name has no bit number in its name"
  }
  if {[dict exists $pairs $bit $side]} {
    fail "revision bit $bit has two $side tie cells"
  }
  dict set pairs $bit $side $inst
}
set complete 0
dict for {bit pair} $pairs {
  incr complete [expr {[dict exists $pair high] && [dict exists $pair low]}]
}
if {$complete != $revision_pairs || [dict size $pairs] != $revision_pairs} {
  fail "found $complete complete revision tie pairs in [dict size $pairs] bits, expected $revision_pairs"
}

# Protect the revision cells and their nets
# The tie repair below would give every load a tie cell of its own and delete the original, and repair would
# buffer the nets. Global connection passes dont_touch cells by (ODB-0383), so their supply pins are
# connected here first.
set supplies [dict create]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $type $net
}
dict for {bit pair} $pairs {
  foreach inst [dict values $pair] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
  }
}
set revision_nets {}
set revision_cells {}
dict for {bit pair} $pairs {
  foreach inst [dict values $pair] {
    lappend revision_cells [$inst getName]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      $net setDoNotTouch 1
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      if {$loads} {
        lappend revision_nets [$net getName]
      }
    }
  }
}
if {[llength $revision_nets] != $revision_pairs} {
  fail "the revision pairs drive [llength $revision_nets] loaded nets, expected one a pair"
}

# Place the revision group
# The sixteen cells stand in one row, each pair abutting and the pairs one site apart, under the APB pins
# where the register file is placed.
set line {}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {[llength $line]} {
    lappend line 1
  }
  lappend line [dict get $pairs $bit high] [dict get $pairs $bit low]
}
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_y [expr {[$core yMax] - round($revision_depth * $dbu)}]
set spans [blocked_spans]
set origin [find_group_place [list $line] $target_x $target_y [expr {round($revision_reach * $dbu)}] $spans]
if {![llength $origin]} {
  fail "no free row within $revision_reach um of the revision group's place"
}
place_group [list $line] {*}$origin spans
puts [format "Placed the revision group of %d pairs at %.3f %.3f um" $revision_pairs \
  [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}]]

# Split tie fanout
set tie_library [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 5 $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 $tie_library/TIEHIx1_ASAP7_75t_L/H

# Require the revision group intact
set kept 0
foreach name $revision_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch]} {
    incr kept
  }
}
set driven 0
foreach name $revision_nets {
  set net [$block findNet $name]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match $revision_pattern [[$driver getInst] getName]]} {
    incr driven
  }
}
if {$kept != 2 * $revision_pairs || $driven != $revision_pairs} {
  fail "the tie repair left $kept revision cells fixed and $driven of their nets on them"
}
puts "The tie repair left the $revision_pairs revision pairs alone"

# Fix the pins to the plan
source [file join $flow_dir pins.tcl]
place_block_pins

check_constraints func
save_stage 2_1_floorplan
