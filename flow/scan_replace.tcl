# Bewick-CRE scan flop replacement

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_en drives nothing"
}

# Find the raw core reset
set rst_net [[$block findBTerm rst_n] getNet]

# Replace every flop with its scan twin
# The SDFH masters have two more pins, so each flop is rebuilt under its own name rather than
# swapped. Until the chains are stitched, SI takes the flop's own QN, so a shift holds state.
# The master write guard's flops are cleared by rst_n itself and have no scan twin, so they
# stay out of the chains. In test, rst_n is a port and holds them as it does in function.
set replaced 0
set left_alone {}
set guard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq "" && [regexp {^DFFASRHQNx1_} [$master getName]]
      && [[$inst findITerm RESETN] getNet] eq $rst_net
      && [string match "u_write_guard.*" [$inst getName]]} {
    lappend guard "[$inst getName] ([$master getName])"
    continue
  }
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend left_alone "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_en_net
  incr replaced
}

# Report the replacement
puts "scan: $replaced flops replaced"
foreach entry $guard {
  puts "scan: kept out of the chains, cleared by rst_n: $entry"
}
if {[llength $guard] != 2} {
  error "[llength $guard] write guard flops found, 2 expected"
}
foreach entry $left_alone {
  puts "scan: not replaced $entry"
}
if {[llength $left_alone]} {
  error "[llength $left_alone] sequential cells have no scan twin"
}
report_cell_mix "after scan replacement"

write_db $flow_out/2_scan.odb
