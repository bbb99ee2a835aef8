# Metal-only ECO parasitics, timing and GDS

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)
read_stage 6_final
set gds [file join $eco_dir 6_final.gds]
file delete $gds

# Extract parasitics
# Each corner reads the SPEF itself, and the constraints follow, so the port budgets' reference register is
# chosen on annotated timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $eco_dir 6_final.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
puts "Wrote 6_final.spef"

# Time the functional mode
read_built_constraints
check_constraints func
set summary [report_stage_timing func]
tee -quiet -variable func_setup {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
tee -quiet -variable func_hold {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
tee -quiet -variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# Time scan shift
read_shift_timing
lappend summary {*}[report_stage_timing shift]
tee -quiet -variable shift_hold {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
write_stage_report 6_final.rpt [list {*}$summary "" $func_setup $func_hold $limits $shift_hold]

# Write the KLayout technology
# The LEF paths are written in full. Relative ones count from the DEF's folder, and a stream from another
# folder then loses its vias with only a warning.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/$macro_master.lef]
set entries [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt [file join $eco_dir klayout.lyt]
set file [open $lyt w]
puts -nonewline $file $technology
close $file

# Stream the GDS
set ::env(GDS_ALLOW_EMPTY) "$macro_master.*"
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set stream_log [file join $eco_dir logs 6_final_gds.log]
if {[catch {exec klayout -zz -rd design_name=bosham_ppu -rd in_def=[file join $eco_dir 6_final.def] \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log} message]} {
  fail "GDS stream failed, see $stream_log: $message"
}
if {![file exists $gds]} {
  fail "the stream wrote no GDS, see $stream_log"
}
puts "Wrote 6_final.gds"
