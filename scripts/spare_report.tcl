# Spare cluster report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join $flow_dir scan_chains.tcl]

set stage $::env(FLOW_STAGE)
read_db [file join $run_dir $stage.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
puts "spare_report: checking the spare cells of $stage"

# Read the list written at global placement
set list_file [file join $run_dir spare_cells.txt]
if {![file exists $list_file]} {
  fail "spare_report: no $list_file, so there is nothing to compare the spares with"
}
set file [open $list_file]
set expected [dict create]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name master x y orient domain
  dict set expected $name [list $master $x $y $orient $domain]
}
close $file
if {![dict size $expected]} {
  fail "spare_report: $list_file lists no spare cell"
}
puts "spare_report: $list_file lists [dict size $expected] spare cells"

# Compare every spare with the list
# Gates and ties are dont_touch. Flops stay free, since the tree builder (ODB-0370) and hold repair (RSZ-3009)
# stop on a dont_touch sink, and fixed placement alone keeps them in place.
set clusters [dict create]
set clocks [dict create]
set places [dict create]
dict for {name entry} $expected {
  lassign $entry master x y orient domain
  regexp {^(spare_c\d+)_(\w+)$} $name -> cluster role
  dict lappend clusters $cluster $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], placed as $master"
  }
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orient} {
    lappend faults [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $orient [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  set protect [expr {$role ne "flop"}]
  if {[$inst isDoNotTouch] != $protect} {
    lappend faults "$name [expr {$protect ? {is not dont_touch} : {is dont_touch, which stops the tree builder and hold repair}}]"
  }

  # Check the connections
  set low [$block findNet ${cluster}_low]
  if {$role eq "tie"} {
    if {$low eq "NULL" || ![$low isDoNotTouch] || [[$inst findITerm L] getNet] ne $low} {
      lappend faults "$name does not drive a dont_touch ${cluster}_low"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $role ne "flop" && $net ne "NULL"} {
      lappend faults "$name/$pin drives [$net getName]"
    } elseif {[$iterm isInputSignal] && ($role ne "flop" || $pin eq "D") && $net ne $low} {
      lappend faults "$name/$pin is not tied low"
    }
  }
  if {$role eq "flop"} {
    set clock [clock_source [$inst findITerm CLK]]
    dict set clocks $cluster $clock
    if {$clock ne $domain} {
      lappend faults "$name is clocked from '$clock', placed on $domain"
    }
    set enable [clock_source [$inst findITerm SE]]
    if {$enable ne $scan_enable_port} {
      lappend faults "$name/SE comes from '$enable', not $scan_enable_port"
    }
  }
}

# Find each cluster's place
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  set masters {}
  foreach name [dict get $clusters $cluster] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    lappend masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
  }
  if {$x_min == inf} {
    continue
  }
  set x [expr {($x_min + $x_max) / 2.0}]
  set y [expr {($y_min + $y_max) / 2.0}]
  lappend centres [list $cluster $x $y]
  set counted {}
  foreach master [lsort -unique $masters] {
    lappend counted "[llength [lsearch -all $masters $master]] $master"
  }
  dict set places $cluster [list $x $y [llength $masters] [join $counted ", "]]
}

# Measure the reach from the registers
set worst 0.0
set worst_register ""
set over 0
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    lassign $centre cluster cx cy
    set nearest [expr {min($nearest, hypot($rx - $cx, $ry - $cy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
  incr over [expr {$nearest > 15.0 * $dbu}]
}

# Count the cells
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr total
  }
}
set spares [expr {[dict size $expected]}]
set pclk_flops 0
foreach cluster [dict keys $clusters] {
  if {[dict exists $clocks $cluster] && [dict get $clocks $cluster] eq "pclk"} {
    incr pclk_flops
  }
}
if {$pclk_flops == 0} {
  lappend faults "no spare flop is on pclk"
}

# Write the report
set lines {}
lappend lines "Spare clusters of $stage, read from [file join $run_dir $stage.odb]"
lappend lines ""
lappend lines [format "%-9s %9s %9s %6s %-6s %s" cluster "x (um)" "y (um)" cells clock masters]
foreach cluster [lsort [dict keys $places]] {
  lassign [dict get $places $cluster] x y count masters
  set clock [expr {[dict exists $clocks $cluster] ? [dict get $clocks $cluster] : "-"}]
  lappend lines [format "%-9s %9.3f %9.3f %6d %-6s %s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $count $clock $masters]
}
lappend lines ""
lappend lines [format "Clusters: %d" [dict size $clusters]]
lappend lines [format "Spare cells: %d of %d cells (%.2f%%)" $spares $total [expr {100.0 * $spares / $total}]]
lappend lines [format "Spare flops on pclk: %d" $pclk_flops]
lappend lines [format "Largest distance from a register to its nearest cluster: %.1f um (%s)" [expr {$worst / $dbu}] $worst_register]
lappend lines [format "Registers farther than 15 um from a cluster: %d of %d" $over $registers]
lappend lines ""
if {[llength $faults]} {
  lappend lines "[llength $faults] faults:" {*}[lmap fault $faults {string cat "  " $fault}]
} else {
  lappend lines "Every spare is in place, unchanged and protected"
}
set report [file join $report_dir spare_report.txt]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join [lrange $lines end-[expr {min(20, [llength $faults]) + 7}] end] "\n"]
puts "spare_report: wrote $report"
if {[llength $faults]} {
  puts "spare_report: FAIL [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "spare_report: PASS"
