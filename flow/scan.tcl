# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  fail "no net $scan_enable_port"
}

# Swap every flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name on the same nets.
# SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Refuse sequential cells without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] sequential cells have no scan twin, first [join [lrange $plain 0 4] {, }]"
}

save_stage 2_2_scan
