# Metal-only ECO edit

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# List every cell and every net's pins
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

proc pin_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}

set cells_before [cell_table $block]
set pins_before [pin_table $block]
puts "Base: [dict size $cells_before] cells, [dict size $pins_before] nets"

# Free the spares for the edit
# The spare gates, their tie nets and the revision ties are dont_touch, and odb refuses to reconnect such a pin.
# The flags are put back afterwards on every cell and net that still exists.
set touch_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend touch_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set touch_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend touch_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# Apply the edit
puts "Sourcing $::env(ECO_EDIT)"
source $::env(ECO_EDIT)

foreach name $touch_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $touch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Require the same cells in the same places
set cells_after [cell_table $block]
set differences {}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $cells_after $name] ne $entry} {
    lappend differences "$name changed from {$entry} to {[dict get $cells_after $name]}"
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences]} {
  fail "the edit is not metal-only: [llength $differences] cells differ, [join [lrange $differences 0 9] {; }]"
}
puts "Every cell is the same master in the same place"

# Require the changed nets to be listed
set file [open $::env(ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $file] ""]]]
close $file
set pins_after [pin_table $block]
set unlisted {}
dict for {name pins} $pins_after {
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : "new"}]
  if {$pins ne $before && $name ni $changed} {
    lappend unlisted $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name] && $name ni $changed} {
    lappend unlisted $name
  }
}
if {[llength $unlisted]} {
  fail "[llength $unlisted] nets changed their pins but are not in $::env(ECO_NETS): [join [lrange $unlisted 0 9]]"
}

# Clear the changed nets' wires
set cleared 0
set moved_pins 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {[dict exists $pins_before $name]} {
      puts "Changed net $name was removed by the edit"
      continue
    }
    fail "changed net $name is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "changed net $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  $net clearGuides
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set after [dict get $pins_after $name]
  incr moved_pins [llength [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]]
  incr moved_pins [llength [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]]
}
puts "Changed nets: [llength $changed], wires cleared on $cleared, pins moved on or off them $moved_pins"

# Save the edited database
write_db [file join $eco_dir eco_edit.odb]
write_def [file join $eco_dir eco_edit.def]
puts "Wrote eco_edit.odb and eco_edit.def"
