# Metal-only ECO base views

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
puts "Read $::env(ECO_BASE_DB): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Write the base netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $eco_dir base.v]
puts "Wrote base.v"

# Write the base DEF
# The wires of every net are compared against it once the change is routed.
write_def [file join $eco_dir base.def]
puts "Wrote base.def"
