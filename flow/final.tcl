# Bosham-PPU final database and GDS

source [file join [file dirname [info script]] backend.tcl]

read_stage 5_3_eco
set block [ord::get_db_block]
set gds [file join $run_dir 6_final.gds]
file delete $gds

# Fill the rows
# Filler cells carry only the rails, so they go in after routing without touching a wire.
filler_placement $fill_masters
if {[catch {check_placement -verbose -report_file_name [file join $report_dir final_check.rpt]} message]} {
  fail "check_placement: $message"
}
global_connect
check_supplies

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_def [file join $run_dir 6_final.def]
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $run_dir 6_final.v]
puts "Wrote 6_final.def and 6_final.v"

# Extract parasitics
# Each corner reads the SPEF itself. Read once, the fast corner was left with the slow one's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $run_dir 6_final.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Read the constraints on the annotated wires
# The port budgets take their reference register from the timing at hand when the SDC is read, so the
# parasitics come first.
read_built_constraints

# Report timing and area
set summary [report_stage_timing final]
lappend summary [report_vt_mix]
tee -variable area {report_design_area}
lappend summary $area

# Report power and static drop at SS
# set_layer_rc gives M8 and M9 their resistance first, without which the grid analysis stops.
set_supply_layer_models
tee -variable power {report_power -scene ss}
lappend summary $power
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner ss
  tee -variable drop [list analyze_power_grid -net $net -corner ss -error_file [file join $report_dir 6_final_grid_$net.rpt]]
  lappend summary [join [regexp -all -inline -line {^.*(?:Worstcase|Average|drop).*$} $drop] "\n"]
}
write_stage_report 6_final.rpt $summary
tee -append -quiet -file [file join $report_dir 6_final.rpt] {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
tee -append -quiet -file [file join $report_dir 6_final.rpt] {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
tee -append -quiet -file [file join $report_dir 6_final.rpt] {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# Draw the routed layout
# The GUI renders only once it runs, so the drawing is handed to it as a script.
set image [file join $report_dir 6_final.png]
set script [file join $report_dir final_image.tcl]
set file [open $script w]
puts $file "gui::fit"
puts $file "gui::set_display_controls {*} visible false"
puts $file "gui::set_display_controls {Layers/*} visible true"
puts $file "gui::set_display_controls {Nets/*} visible true"
puts $file "gui::set_display_controls {Nets/Power} visible false"
puts $file "gui::set_display_controls {Nets/Ground} visible false"
puts $file "gui::set_display_controls {Instances/*} visible true"
puts $file "gui::set_display_controls {Shape Types/*} visible true"
puts $file "gui::set_display_controls {Misc/Detailed view} visible true"
puts $file "save_image -width 800 $image"
close $file
gui::show "source $script" false
puts "Wrote $image"

# Write the KLayout technology
# The LEF paths are written in full. Relative ones count from the DEF's folder, and a stream from elsewhere
# then loses its vias with only a warning.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/$macro_master.lef]
set entries [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt [file join $run_dir klayout.lyt]
set file [open $lyt w]
puts -nonewline $file $technology
close $file

# Stream the GDS
# The platform's layer map comes with its technology file. The SRAMs have no layout in the kit and stay
# empty cells, black boxes to be filled by the top.
set ::env(GDS_ALLOW_EMPTY) "$macro_master.*"
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
file mkdir [file join $run_dir logs]
set stream_log [file join $run_dir logs 6_final_gds.log]
if {[catch {exec klayout -zz -rd design_name=bosham_ppu -rd in_def=[file join $run_dir 6_final.def] \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log} message]} {
  fail "GDS stream failed, see $stream_log: $message"
}
puts "Wrote 6_final.gds"
