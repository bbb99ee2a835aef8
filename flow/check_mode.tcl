# Mode constraint check

source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
read_stage $::env(FLOW_STAGE)
read_mode_constraints $mode
if {$mode eq "shift"} {
  free_scan_enable
}
check_constraints $mode
