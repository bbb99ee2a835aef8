# Port group slack, flat or by timing model

source [file join [file dirname [file normalize [info script]]] view_session.tcl]

set side [view_setting SLACK_SIDE {flat model}]
set mode [view_setting VIEW_MODE {func shift}]
set corner [view_setting VIEW_CORNER {ss ff}]
set view_dir $::env(VIEW_DIR)
set work_dir $::env(SLACK_DIR)
set sdc [file join $view_dir bosham_ppu_${mode}_$corner.sdc]
file mkdir $work_dir

# Read the flat layout
if {$side eq "flat"} {
  read_final_layout $corner
}

# Read the model in a wrapper
# The late model serves setup and the early one hold. The wrapper's ports carry the block's names, so the
# hand-off SDC reads on it unchanged.
if {$side eq "model"} {
  set library [file join $view_dir bosham_ppu_${mode}_$corner.lib]
  set early_library [file join $view_dir bosham_ppu_${mode}_${corner}_min.lib]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef [file join $view_dir bosham_ppu.lef]
  read_liberty -max $library
  read_liberty -min $early_library
  set supplies {}
  foreach terminal [[[ord::get_db] findMaster bosham_ppu] getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supplies [$terminal getName]
    }
  }
  set scalars {}
  set bus_directions {}
  set bus_bits {}
  foreach pin [get_lib_pins */bosham_ppu/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || $name in $supplies} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set bus_directions $bus $direction
      dict lappend bus_bits $bus $bit
    } else {
      dict set scalars $name $direction
    }
  }
  set ports {}
  set declarations {}
  dict for {name direction} $scalars {
    if {![dict exists $bus_bits $name]} {
      lappend ports $name
      lappend declarations "  $direction $name;"
    }
  }
  dict for {name bits} $bus_bits {
    set bits [lsort -integer $bits]
    lappend ports $name
    lappend declarations "  [dict get $bus_directions $name] \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  }
  set connections [lmap name $ports {string cat "." $name "(" $name ")"}]
  set wrapper [file join $work_dir bosham_ppu_wrapper_${mode}_$corner.v]
  set file [open $wrapper w]
  puts $file "module bosham_ppu_wrapper ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  bosham_ppu u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design bosham_ppu_wrapper
  puts "Linked [file tail $library] in a wrapper of [llength $ports] ports"
}
read_model_constraints $mode $sdc $work_dir

# Port groups by mode
# Each group is timed in the mode that gives it its budget: the streams and APB in function mode, and the
# scan chains in shift, at 30% of the period.
set groups {
  func {
    "row in" {row_valid row_data[*]}
    "row out" {row_ready}
    "result in" {res_ready}
    "result out" {res_valid res_data[*] res_last}
    "APB in" {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    "APB out" {apb_prdata[*] apb_pready apb_pslverr irq}
  }
  shift {
    "scan in" {scan_in[*]}
    "scan out" {scan_out[*]}
  }
}

# Find a group's worst slack
# A group that no path reaches is written as untimed.
proc worst_slack {ports direction path_delay} {
  set options [list -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports {*}$options]
  } else {
    set ends [find_timing_paths -to $ports {*}$options]
  }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}

# Tabulate the groups
set table [file join $work_dir slack_${side}_${mode}_$corner.txt]
set file [open $table w]
foreach {group names} [dict get $groups $mode] {
  set ports [get_ports $names]
  set direction [lindex $group end]
  set setup [worst_slack $ports $direction max]
  set hold [worst_slack $ports $direction min]
  puts $file [list $group $setup $hold]
  puts [format "%-6s %-6s %-5s %-10s setup %8s  hold %8s" $side $mode $corner $group $setup $hold]
}
close $file
puts "Wrote $table"
