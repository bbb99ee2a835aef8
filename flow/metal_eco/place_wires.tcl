# Metal-only ECO wires

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)
set round $::env(ECO_ROUND)

# Read the layout of the round
# Round 1 starts from the edited database. A later round starts from the layout that the round before kept: the
# nets that it routed clean carry their new wires, and the nets routed again in this round have none.
read_db [file join $eco_dir [expr {$round == 1 ? "eco_edit.odb" : "eco_round.odb"}]]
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

# Require a wire on every net of the round
# ECO_NETS lists the nets that this round routed: every changed net in round 1, and later the nets of the
# misses of the round before.
proc read_names {path} {
  set file [open $path]
  set names [lsort -unique [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $file] ""]]]
  close $file
  return $names
}
set changed [read_names $::env(ECO_NETS)]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    fail "changed net $name has no wire"
  }
}

# Check the new wires against their neighbours
# The router checks no corner spacing against special wiring, so the merged layout is checked again around
# the nets of the round, with regular wires on both sides. The nets of the round that meet no miss keep their
# wires from here on. A net of the round that meets a miss is routed again in the next round, and so is the
# other net of the miss where the route may rebuild it (a signal net with no non-default rule and wires only on
# M1 and the route layers): the router then sees both sides as regular wires. Where the other side may not be
# rebuilt (a clock net), the place of the miss is blocked for the next round, grown by a pitch each round.
# Routing every changed net again in each round found new misses in every round (the third 1.2 layout's
# rehearsal: 6, 4, 2 and 3 in four rounds), and a blockage beside a pin can cover its only access (the same
# rehearsal: a blockage beside net2269's pin left a short that the router never closed).
proc route_layer_names {} {
  set range [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : $::signal_layers}]
  lassign [split $range -] low high
  set names {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $high} {
      break
    }
  }
  return $names
}
proc reroutable {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set allowed [concat M1 [route_layer_names]]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_RECT]} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {$layer ni $allowed} {
      return 0
    }
  }
  return 1
}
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
set again {}
set moved {}
set round_misses 0
set others 0
foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set nets [lmap source $sources {regsub {^net:} $source ""}]
  if {![llength [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]]} {
    incr others
    continue
  }
  set ours [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]
  set held [lmap name $nets {expr {$name in $changed ? [continue] : $name}}]
  set movable [lmap name $held {expr {[reroutable $name] ? $name : [continue]}}]
  lappend again {*}$ours {*}$movable
  lappend moved {*}$movable
  incr round_misses
  if {[llength $movable] == [llength $held]} {
    puts "Round $round: $type on $layer at $x1 $y1 between [join $nets { and }]; routed again together"
    continue
  }
  set grow [expr {$round * [[$tech findLayer $layer] getPitch]}]
  lappend misses [list $layer [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
    [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
  puts "Round $round: $type on $layer at $x1 $y1 between [join $nets { and }]; [join $ours { and }] routed again,\
    the place blocked"
}
set listed [regexp -all {violation type:} $text]
if {$listed != $round_misses + $others} {
  fail "read [expr {$round_misses + $others}] of the $listed violations in $report"
}
set again [lsort -unique $again]
set cumulative [read_names $::env(ECO_CHANGED)]
set moved [lsort -unique [lmap name $moved {expr {$name in $cumulative ? [continue] : $name}}]]
set kept [lmap name $changed {expr {$name in $again ? [continue] : $name}}]
puts "Round $round: $round_misses rule misses on nets of the round ($others others in the box, on held nets\
  alone); [llength $kept] nets keep their wires, [llength $again] are routed again ([llength $moved] of them held\
  until now), [llength $misses] places blocked"
if {$round_misses} {
  # The next round's nets lose their wires, and the layout that this round keeps is written for it
  foreach name $again {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set file [open [file join $eco_dir eco_round_nets.txt] w]
  puts $file "# nets of the misses of round $round, routed in round [expr {$round + 1}]"
  puts $file [join $again "\n"]
  close $file
  set file [open [file join $eco_dir eco_kept_nets.txt] w]
  puts $file "# nets routed in round $round that keep their wires"
  puts $file [join $kept "\n"]
  close $file
  if {[llength $moved]} {
    set file [open $::env(ECO_CHANGED) a]
    puts $file "# held nets beside a rule miss of round $round, routed again"
    puts $file [join $moved "\n"]
    close $file
  }
  if {[llength $misses]} {
    set file [open [file join $eco_dir eco_blockages.txt] a]
    puts $file [join $misses "\n"]
    close $file
  }
  write_db [file join $eco_dir eco_round.odb]
  write_def [file join $eco_dir eco_round.def]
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
