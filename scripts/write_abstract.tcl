# Hand-off abstract

source [file join [file dirname [file normalize [info script]]] view_session.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db [file join $run_dir 6_final.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Write the abstract
# Every occupied layer becomes one obstruction over the whole die, pins included.
set lef [file join $view_dir bosham_ppu.lef]
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read -nonewline $file] "\n"]
close $file

# Convert a LEF rectangle to database units
proc to_units {words} {
  set box {}
  foreach word $words {
    lappend box [expr {round($word * $::units)}]
  }
  return $box
}

# Read the pins and obstructions
set pin_shapes {}
set pin_boxes {}
set pin_names {}
set obstructions {}
set obs_start -1
set obs_end -1
set section ""
set layer ""
set index -1
foreach line $lines {
  incr index
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    PIN {
      set section pin
      set pin [lindex $words 1]
      lappend pin_names $pin
    }
    OBS {
      set section obs
      set obs_start $index
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set box [to_units [lrange $words 1 4]]
      if {$section eq "pin"} {
        dict lappend pin_shapes $layer $box
        dict lappend pin_boxes $pin [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
    POLYGON {
      fail "the abstract has a polygon, which the obstruction cut does not handle: $line"
    }
    END {
      if {$section eq "obs" && [llength $words] == 1} {
        set obs_end $index
      }
      if {$section eq "pin" && [llength $words] == 2} {
        set section ""
      }
      if {$section eq "obs" && $obs_end >= 0} {
        set section ""
      }
    }
  }
}
if {$obs_start < 0 || $obs_end < 0} {
  fail "the abstract has no obstruction section"
}

# Check the pins against the database
# Each signal pin must have exactly the shapes of its port, and VDD and VSS exactly their M9 straps.
set ports [llength [$block getBTerms]]
if {[llength $pin_names] != $ports} {
  fail "the abstract has [llength $pin_names] pins and the block $ports ports"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted {}
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach wire [[$bterm getNet] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          lappend wanted [list M9 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $wanted]} {
    fail "$name has no shape in the database to check the abstract against"
  }
  set written [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
  if {[lsort $written] ne [lsort $wanted]} {
    fail "the abstract's $name pin differs from the database: [lrange $written 0 3] against [lrange $wanted 0 3]"
  }
}
puts "Every pin of the abstract matches its port in the database, VDD and VSS on their M9 straps"
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
dict for {layer boxes} $obstructions {
  if {$boxes ne [list $die_box]} {
    fail "the $layer obstruction is not the whole die: $boxes"
  }
}
puts "Abstract has [llength $pin_names] pins on [join [dict keys $pin_shapes] {, }] and obstructions on [join [dict keys $obstructions] {, }]"

# Cut a box's holes out of it
# The slabs between hole edges are cut into rectangles, and a rectangle that continues the one below it is
# joined to it.
proc cut_holes {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set pieces {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $top && $hy1 > $bottom} {
        lappend spans [list [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]]
      }
    }
    set x $x0
    set slab {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend slab [list $x $sx0]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend slab [list $x $x1]
    }
    set next {}
    foreach span $slab {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $bottom
      }
    }
    dict for {span start} $open {
      lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $pieces]]
}

# Cut the obstructions around the pins
# An obstruction over a pin leaves the chip's router no access to it. Each pin is cleared by the spacing
# that its layer asks of a shape of the pin's width.
set obs_lines [list "  OBS"]
dict for {layer boxes} $obstructions {
  set holes {}
  if {[dict exists $pin_shapes $layer]} {
    set tech_layer [$tech findLayer $layer]
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape px0 py0 px1 py1
      set width [expr {min($px1 - $px0, $py1 - $py0)}]
      set length [expr {max($px1 - $px0, $py1 - $py0)}]
      set space [expr {max([$tech_layer getSpacing], [$tech_layer getSpacing $width $length])}]
      lappend holes [list [expr {$px0 - $space}] [expr {$py0 - $space}] [expr {$px1 + $space}] [expr {$py1 + $space}]]
    }
  }
  set pieces [cut_holes $die_box $holes]
  lappend obs_lines "    LAYER $layer ;"
  foreach piece $pieces {
    lappend obs_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {double($value) / $units}}]]
  }

  # Require every pin clear
  if {[dict exists $pin_shapes $layer]} {
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape px0 py0 px1 py1
      foreach piece $pieces {
        lassign $piece ox0 oy0 ox1 oy1
        if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
          fail "a $layer obstruction still covers the pin shape $shape"
        }
      }
    }
    puts [format "%s: %d pin shapes cleared, %d obstruction rectangles" $layer [llength [dict get $pin_shapes $layer]] [llength $pieces]]
  }
}
lappend obs_lines "  END"

# Write the abstract again
set lines [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs_lines [lrange $lines [expr {$obs_end + 1}] end]]
set file [open $lef w]
puts $file [join $lines "\n"]
close $file
puts "Wrote $lef"
