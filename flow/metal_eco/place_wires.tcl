# Metal-only ECO wires

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)
read_db [file join $eco_dir eco_edit.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rebuild the routed wires
# Each path is encoded as the DEF reader would encode it from the router's DEF.
set encoder [odb::dbWireEncoder]
set file [open [file join $eco_dir eco_wires.txt]]
set nets 0
set rule NULL
set left inf
set bottom inf
set right -inf
set top -inf
while {[gets $file line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        fail "net [lindex $words 1] of the route is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        fail "net [lindex $words 1] already has a wire"
      }
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      if {[llength $words] > 2} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
    }
    point {
      lassign [lrange $words 1 2] x y
      set left [expr {min($left, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set right [expr {max($right, $x)}]
      set top [expr {max($top, $y)}]
      # Pass an extension as the third argument alone. The Tcl wrapper converts no uint32_t, so the form
      # with a property never resolves, and three integers select addPoint(x, y, ext).
      if {[llength $words] > 3} {
        $encoder addPoint {*}[lrange $words 1 3]
      } else {
        $encoder addPoint {*}[lrange $words 1 2]
      }
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          fail "via [lindex $words 1] is not in the database"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
    end {
      $encoder end
      incr nets
    }
    default {
      fail "unknown line in eco_wires.txt: $line"
    }
  }
}
close $file
puts "Rebuilt the wires of $nets changed nets"

# Require a wire on every changed net
set file [open $::env(ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $file] ""]]]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    fail "changed net $name has no wire"
  }
}

# Check the new wires against their neighbours
# The router checks no corner spacing against special wiring, so the merged layout is checked again around
# the changed nets, with regular wires on both sides. A miss on a changed net becomes a blockage for the next
# round, grown by a pitch each round.
if {$nets == 0} {
  fail "the route gave no changed net a wire"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set report [file join $report_dir eco_check_drc.rpt]
drt::check_drc -box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
  [expr {$top + $margin}]] -output_file $report
set file [open $report]
set text [read $file]
close $file
set round $::env(ECO_ROUND)
set misses {}
set others 0
foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set nets [lmap source $sources {regsub {^net:} $source ""}]
  if {![llength [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]]} {
    incr others
    continue
  }
  set grow [expr {$round * [[$tech findLayer $layer] getPitch]}]
  lappend misses [list $layer [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
    [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
  puts "Round $round: $type on $layer at $x1 $y1 between [join $nets { and }]"
}
set listed [regexp -all {violation type:} $text]
if {$listed != [llength $misses] + $others} {
  fail "read [expr {[llength $misses] + $others}] of the $listed violations in $report"
}
puts "Round $round: [llength $misses] rule misses on changed nets ($others others in the box, on held nets alone)"
if {[llength $misses]} {
  set file [open [file join $eco_dir eco_blockages.txt] a]
  puts $file [join $misses "\n"]
  close $file
  exit 3
}

# Write the database, DEF and netlist
check_macros
check_supplies
save_stage 6_final
write_def [file join $eco_dir 6_final.def]
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $eco_dir 6_final.v]
puts "Wrote 6_final.def and 6_final.v"
