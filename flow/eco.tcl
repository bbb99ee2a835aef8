# Bosham-PPU routed timing repair

source [file join [file dirname [info script]] backend.tcl]

read_stage 5_2_route
set_placement_models
read_built_constraints
set block [ord::get_db_block]

# Extract the routed parasitics
# Each corner reads the SPEF itself. Read once, the fast corner was left with the slow one's annotation.
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [file join $::run_dir $name.spef]
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

read_routed_parasitics 5_3_eco_before
set summary [report_stage_timing routed]

# Note the routed cells and their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] && [dict get $::before $name] eq [[$inst getMaster] getName]}]
}

# Buffer the scan outputs
# Each scan_out gate is constant under the functional case analysis, so buffer_ports passed its port by and
# the gate drives the pin directly. Every port must meet a buffer before any logic.
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {![string match "$scan_out_port\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] $name]
  set port_net [odb::dbNet_create $block ${name}_out]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered [$bterm getName] after [$driver getName]"
}

# Repair slew and hold on the extracted wires
# The global routes left some slews over the Liberty limit and read some short scan links up to 10 ps more
# optimistic than the routed wires.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_function_hold $hold_margin

# Repair shift hold with the gated registers timed
# repair_shift_hold holds scan_en high, and OpenSTA then passes no clock through a clock gate, which left
# the gated registers untimed in shift (the 43 paths into u_regs.access_* missed by up to 77.0 ps at FF in
# sign-off). Here scan_en is left free, as in the functional repair.
read_mode_constraints shift
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -from [get_ports {rst_n prst_n}]
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# Place the new and resized cells
# Unchanged cells are locked while the others are legalized, so that no routed net moves under them.
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name [file join $report_dir eco_check.rpt]} message]} {
  fail "check_placement: $message"
}
global_connect

# Find the changed nets
set changed [dict create]
set touched 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Clear every signal wire once anything changed
# A detailed route over the old wires of the unchanged nets ran with hundreds of thousands of violations in
# its first pass, so the whole layout is routed again from the updated guides.
if {[dict size $changed]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "Repair added $added cells, placed $touched new or resized cells and changed [dict size $changed] nets"
tee -variable messages [list global_route -end_incremental -verbose \
  -congestion_report_file [file join $report_dir 5_3_congestion.rpt]]
require_no_overflow $messages "repair" 5_3

# Route again
set violations 0
if {[dict size $changed]} {
  tee -variable messages [list detailed_route -verbose 1 \
    -output_drc [file join $report_dir 5_3_eco_drc.rpt] \
    -drc_report_iter_step 10]
  set violations ""
  foreach line [split $messages "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} {
    fail "the detailed router printed no violation count"
  }
}
puts "Detailed route violations: $violations"
tee -variable antenna_messages [list check_antennas -report_file [file join $report_dir 5_3_eco_antennas.rpt]]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets

# Save the routed database
# It is saved before the second extraction. Extraction turns the router's patches into short wire segments
# that the GDS stream then merges away (14 shapes missing from run main's GDS), so with nothing repaired the
# routed database is taken as it is.
check_macros
check_supplies
if {$violations > 0 || $antenna_nets > 0} {
  save_stage 5_3_eco_violations
  fail "the repair leaves $violations route violations and $antenna_nets antenna nets"
}
if {[dict size $changed]} {
  save_stage 5_3_eco
} else {
  file copy -force [file join $run_dir 5_2_route.odb] [file join $run_dir 5_3_eco.odb]
  puts "Nothing repaired, 5_2_route.odb taken as 5_3_eco.odb"
}

# Check the repaired design in shift
# Functional timing of the repaired layout is reported by the final stage.
read_routed_parasitics 5_3_eco_after
lappend summary {*}[report_stage_timing eco_shift]
lappend summary "Cells added: $added, new or resized: $touched" "Nets rerouted: [dict size $changed]" \
  "Detailed route violations: $violations" "Antenna violations: $antenna_nets nets" [report_vt_mix]
write_stage_report 5_3_eco.rpt $summary
tee -append -quiet -file [file join $report_dir 5_3_eco.rpt] {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
file delete [file join $run_dir 5_3_eco_before.spef] [file join $run_dir 5_3_eco_after.spef]
