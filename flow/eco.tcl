# Bosham-PPU routed timing repair

source [file join [file dirname [info script]] backend.tcl]

set eco_rounds 3
set openroad_command [list openroad -no_init -no_splash -threads $thread_count -exit]

# Run a step in a child session
proc run_child {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  if {[catch {exec {*}$::openroad_command [file join $::flow_dir $script] >@ stdout 2>@ stderr} message]} {
    fail "$script stopped: $message"
  }
}

# Repair in rounds
# Each round extracts the routed database apart, repairs what misses, routes the changed nets and saves. The
# round after a route extracts and checks again, so the saved database is the one that was judged.
set input 5_2_route
set summary {}
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  set spef [file join $run_dir 5_3_eco_r$round.spef]
  run_child extract.tcl EXTRACT_STAGE $input EXTRACT_SPEF $spef
  set status [file join $run_dir 5_3_eco_r$round.status]
  file delete $status
  run_child eco_round.tcl ECO_ROUND $round ECO_INPUT $input ECO_OUTPUT 5_3_eco_r$round ECO_SPEF $spef \
    ECO_STATUS $status ECO_LAST [expr {$round > $eco_rounds}]
  set file [open $status]
  set result [string trim [read $file]]
  close $file
  set report [open [file join $report_dir 5_3_eco_r$round.rpt]]
  lappend summary "Round $round" [string trim [read $report]] ""
  close $report
  file delete $spef
  puts "Round $round of the routed repair: $result"
  if {$result ne "repaired"} {
    break
  }
  set input 5_3_eco_r$round
}

# Take the last judged database
if {$result ne "clean" && $result ne "accepted"} {
  fail "the routed repair ends with $result after $eco_rounds rounds"
}
file copy -force [file join $run_dir $input.odb] [file join $run_dir 5_3_eco.odb]
puts "Took $input.odb as 5_3_eco.odb"
write_stage_report 5_3_eco.rpt $summary
