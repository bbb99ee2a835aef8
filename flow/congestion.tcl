# Global route congestion probe

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
read_stage $stage
set_placement_models

# Route globally without saving
# The platform's layer adjustment of 0.25 is kept, so the overflow is read against the tracks that detailed
# routing will have.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir congestion_$stage.rpt]
report_wire_length -net * -global_route -summary
