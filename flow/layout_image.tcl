# Layout picture

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
read_db [file join $run_dir $stage.odb]
set name [expr {[info exists ::env(FLOW_IMAGE_NAME)] ? $::env(FLOW_IMAGE_NAME) : $stage}]
set image [file join $report_dir $name.png]

# Draw cells, macros and pins
# The GUI renders only once it runs, so the drawing is handed to it as a script.
set script [file join $report_dir layout_image_commands.tcl]
set file [open $script w]
puts $file "gui::fit"
puts $file "gui::set_display_controls {Layers/*} visible false"
puts $file "gui::set_display_controls {Nets/*} visible false"
puts $file "gui::set_display_controls {Instances/*} visible true"
puts $file "gui::set_display_controls {Misc/Instances/*} visible false"
puts $file "gui::set_display_controls {Misc/Detailed view} visible true"

# Highlight the named cells
if {[info exists ::env(FLOW_IMAGE_HIGHLIGHT)]} {
  set pattern $::env(FLOW_IMAGE_HIGHLIGHT)
  puts $file [list select -type Inst -name $pattern -highlight 0]
  puts $file "gui::clear_selections"
}
puts $file "save_image -width $::env(FLOW_IMAGE_WIDTH) $image"
close $file
gui::show "source $script" false
puts "Wrote $image"
