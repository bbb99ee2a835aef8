# Spare cells and fixed cell groups

# Collect the blocked spans of every row height
# Fixed cells (macros, taps, earlier groups) and hard blockages block a row. Each span is widened by one site,
# so that a group never abuts a tap.
proc blocked_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach row [$block getRows] {
    dict set spans [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      block_box spans [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      block_box spans [$blockage getBBox]
    }
  }
  return $spans
}

# Add a box to the blocked spans
proc block_box {spans_name box} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSpacing]
  set row_height [[$row getSite] getHeight]
  set base [[$block getCoreArea] yMin]
  set first [expr {max(0, ([$box yMin] - $base) / $row_height)}]
  set last [expr {([$box yMax] - $base - 1) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$base + $k * $row_height}]
    if {[dict exists $spans $y]} {
      dict lappend spans $y [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
    }
  }
}

# Find the free runs of a row
proc free_runs {row spans} {
  set box [$row getBBox]
  set runs [list [list [$box xMin] [$box xMax]]]
  foreach span [dict get $spans [$box yMin]] {
    lassign $span low high
    set cut {}
    foreach run $runs {
      lassign $run start end
      if {$high <= $start || $low >= $end} {
        lappend cut $run
        continue
      }
      if {$low > $start} {
        lappend cut [list $start $low]
      }
      if {$high < $end} {
        lappend cut [list $high $end]
      }
    }
    set runs $cut
  }
  return $runs
}

# Measure a line of cells
# A line lists instances and, between them, gaps as whole numbers of sites.
proc line_width {line site} {
  set width 0
  foreach item $line {
    if {[string is integer -strict $item]} {
      incr width [expr {$item * $site}]
    } else {
      incr width [[$item getMaster] getWidth]
    }
  }
  return $width
}

# Find a place for lines of cells
# The lines go into vertically adjacent rows, first line lowest, all starting at one site-aligned x. The
# place nearest the target (x, y in DBU) wins, within the given reach. Returns the origin, or an empty list
# when nothing free lies within reach.
proc find_group_place {lines target_x target_y reach spans} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSpacing]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set widest [tcl::mathfunc::max {*}[lmap line $lines {line_width $line $site}]]
  set start_x [expr {$target_x - $widest / 2}]
  set segments [dict create]
  foreach row $rows {
    dict lappend segments [[$row getBBox] yMin] $row
  }

  set best {}
  set best_cost inf
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set dy [expr {abs($y + [llength $lines] * $row_height / 2 - $target_y)}]
    if {$dy > $reach || [$box xMax] < $start_x - $reach || [$box xMin] > $start_x + $widest + $reach} {
      continue
    }

    # Intersect with the free runs of the rows above
    set runs [free_runs $row $spans]
    for {set k 1} {$k < [llength $lines]} {incr k} {
      set upper_y [expr {$y + $k * $row_height}]
      set upper_runs {}
      if {[dict exists $segments $upper_y]} {
        foreach upper [dict get $segments $upper_y] {
          lappend upper_runs {*}[free_runs $upper $spans]
        }
      }
      set merged {}
      foreach run $runs {
        lassign $run low high
        foreach upper_run $upper_runs {
          lassign $upper_run upper_low upper_high
          if {min($high, $upper_high) > max($low, $upper_low)} {
            lappend merged [list [expr {max($low, $upper_low)}] [expr {min($high, $upper_high)}]]
          }
        }
      }
      set runs $merged
    }

    # Take the site-aligned x nearest the target in each run
    set origin [$box xMin]
    foreach run $runs {
      lassign $run low high
      set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($high - $widest - $origin) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + round(double($start_x - $origin) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x - $start_x) + $dy}]
      if {$cost < $best_cost && abs($x - $start_x) <= $reach} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Set lines of cells down as a fixed group
# Each cell takes its row's orientation.
proc place_group {lines x y spans_name} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[lindex [$block getRows] 0] getSpacing]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  foreach line $lines {
    set cursor $x
    foreach item $line {
      if {[string is integer -strict $item]} {
        incr cursor [expr {$item * $site}]
        continue
      }
      $item setOrient [dict get $orients $y]
      $item setLocation $cursor $y
      $item setPlacementStatus FIRM
      block_box spans [$item getBBox]
      incr cursor [[$item getMaster] getWidth]
    }
    incr y $row_height
  }
}

# Find the net that drives the scan enable of every scan flop
proc scan_enable_net {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        dict incr counts $net
      }
    }
  }
  if {![dict size $counts]} {
    fail "no scan flop has its SE connected"
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  return $best
}

# Insert the spare clusters
# One cluster stands at each point of a grid over the core. A point on a macro or its halo moves to the nearest
# free rows within half a pitch, so that the channels between macros get clusters too, and is dropped when that
# lands within half a pitch of a cluster already placed.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSpacing]

  # Find the masters
  set masters [dict create]
  foreach {short master} [concat $::spare_gates [list flop $::spare_flop_master tie $::spare_tie_master]] {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      fail "spare master $master is not in the libraries"
    }
    dict set masters $short $found
  }

  # Gather the registers and their clocks
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set source [clock_source [$inst findITerm CLK]]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $source]
    }
  }
  set clock_nets [dict create]
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "the block has no $port net"
    }
    dict set clock_nets $port [$bterm getNet]
  }
  set scan_enable [scan_enable_net]
  puts "Spare flops take SE from [$scan_enable getName]"

  # Lay out the grid
  set columns [expr {max(1, round([$core dx] / ($::spare_pitch * $dbu)))}]
  set levels [expr {max(1, round([$core dy] / ($::spare_pitch * $dbu)))}]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $levels}]
  set reach [expr {round(min($pitch_x, $pitch_y) / 2)}]
  set spans [blocked_spans]
  set points {}
  for {set j 0} {$j < $levels} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
      set blocked 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set blocked 1
        }
      }
      lappend points [list $blocked [expr {$j * $columns + $i}] $x $y]
    }
  }
  puts [format "Spare grid: %d x %d points, pitch %.1f x %.1f um" $columns $levels \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

  # Place the clusters, free points first
  set placed {}
  set dropped 0
  foreach point [lsort -integer -index 0 $points] {
    lassign $point blocked index x y
    set name [format spare_c%02d $index]
    set cells [dict create]
    set lower {}
    set upper {}
    foreach {short master} $::spare_gates {
      for {set n 1} {$n <= 2} {incr n} {
        set inst [odb::dbInst_create $block [dict get $masters $short] ${name}_${short}_$n]
        dict set cells ${short}_$n $inst
        if {$n == 1} {
          lappend lower $inst
        } else {
          lappend upper $inst
        }
      }
    }
    set flop [odb::dbInst_create $block [dict get $masters flop] ${name}_flop]
    set tie [odb::dbInst_create $block [dict get $masters tie] ${name}_tie]
    lappend lower $tie
    lappend upper $flop
    set origin [find_group_place [list $lower $upper] $x $y $reach $spans]
    set crowded 0
    if {[llength $origin]} {
      lassign $origin ox oy
      foreach other $placed {
        lassign $other other_name other_x other_y
        if {abs($ox - $other_x) < $reach && abs($oy - $other_y) < $reach} {
          set crowded 1
        }
      }
    }
    if {![llength $origin] || $crowded} {
      foreach inst [concat $lower $upper] {
        odb::dbInst_destroy $inst
      }
      incr dropped
      continue
    }
    place_group [list $lower $upper] $ox $oy spans

    # Tie every gate input and the flop's D low
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    foreach inst [concat $lower $upper] {
      if {$inst eq $flop || $inst eq $tie} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable

    # Clock the flop from its nearest register's domain
    set nearest ""
    set nearest_distance inf
    foreach register $registers {
      lassign $register rx ry source
      set distance [expr {hypot($rx - $ox, $ry - $oy)}]
      if {$distance < $nearest_distance} {
        set nearest $source
        set nearest_distance $distance
      }
    }
    set domain [expr {$nearest eq "pclk" ? "pclk" : "clk"}]
    [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    lappend placed [list $name $ox $oy $flop $domain]
  }
  if {![llength $placed]} {
    fail "no spare cluster found free rows"
  }

  # Put at least one flop on pclk
  # The APB flops sit in a narrow band under the north pins, and a cluster beside them can still find a
  # clk register nearer. The cluster nearest the pclk flops' centre then takes pclk.
  set pclk_count [llength [lsearch -all -index 4 $placed pclk]]
  if {$pclk_count == 0} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach register $registers {
      lassign $register rx ry source
      if {$source eq "pclk"} {
        incr sum_x $rx
        incr sum_y $ry
        incr count
      }
    }
    if {$count == 0} {
      fail "no register is clocked from pclk"
    }
    set best -1
    set best_distance inf
    set index 0
    foreach cluster $placed {
      lassign $cluster name ox oy
      set distance [expr {hypot($ox - $sum_x / $count, $oy - $sum_y / $count)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $placed $best 3]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [dict get $clock_nets pclk]
    lset placed $best 4 pclk
    set pclk_count 1
  }

  # Connect the supplies, then protect the gates and ties
  # The flops stay free, because the tree builder (ODB-0370) and hold repair (RSZ-3009) stop on a dont_touch
  # sink. Fixed placement keeps them in place. The list of spares is kept for the report.
  global_connect
  set domains [dict create]
  foreach cluster $placed {
    lassign $cluster name ox oy flop domain
    dict set domains $name $domain
    [$block findNet ${name}_low] setDoNotTouch 1
  }
  set record [open [file join $::run_dir spare_cells.txt] w]
  puts $record "# Generated by flow/spares.tcl at global placement: cell, master, x and y in DBU, orientation, clock"
  set cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_(\w+)$} [$inst getName] -> name role]} {
      continue
    }
    incr cells
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    puts $record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [dict get $domains $name]]
  }
  close $record

  # Report the share
  set total 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER}} {
      incr total
    }
  }
  puts [format "Inserted %d spare clusters, %d cells, %.2f%% of %d cells, %d flops on pclk (%d grid points dropped)" \
    [llength $placed] $cells [expr {100.0 * $cells / $total}] $total $pclk_count $dropped]
}
