# Hand-off views of one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set tags {ss SS ff FF}
if {![dict exists $tags $corner]} {
  fail "VIEW_CORNER must be ss or ff, not '$corner'"
}
file mkdir $view_dir

# Read one corner only
# With both corners loaded, the fast model took the slow clock-to-output, which would hide hold misses at the
# top, so each corner's view is written in a session of its own.
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_[dict get $tags $corner]_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db [file join $run_dir 6_final.odb]
read_spef [file join $run_dir 6_final.spef]

# Read the constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from that port, so the integrator's own
# drivers would be counted twice.
set clock_tree_built 1
set file [open [file join $project_root constraints func.sdc]]
set lines [lsearch -all -inline -not [split [read $file] "\n"] {set_driving_cell *}]
close $file
set sdc [file join $view_dir bosham_ppu_views_$corner.sdc]
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $sdc
file delete $sdc

# Write the timing model
set library [file join $view_dir bosham_ppu_$corner.lib]
write_timing_model -library_name bosham_ppu_$corner -cell_name bosham_ppu $library
puts "Wrote $library"

# Write the abstract once
if {$corner eq "ss"} {
  set lef [file join $view_dir bosham_ppu.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "Wrote $lef"
}
