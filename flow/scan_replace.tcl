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
# The master write guard's flops are cleared by rst_n itself, and no ASAP7 scan flop has an
# asynchronous clear, so they are kept for a scan multiplexer of their own below.
set replaced 0
set left_alone {}
set guard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq "" && [regexp {^DFFASRHQNx1_} [$master getName]]
      && [[$inst findITerm RESETN] getNet] eq $rst_net
      && [string match "u_write_guard.*" [$inst getName]]} {
    lappend guard $inst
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

# Put a scan multiplexer ahead of each guard flop
# An AO22 takes SI on A2 while scan_en (A1) is high and the functional input on B2 while its
# complement (B1) is high, so the pair is a mux-D scan flop. RESETN stays on rst_n, which the
# tester holds high during shift.
set guard_names {}
if {[llength $guard]} {
  set scan_en_n_net [odb::dbNet_create $block u_write_guard.scan_en_n]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] u_write_guard.scan_en_inverter]
  [$inverter findITerm A] connect $scan_en_net
  [$inverter findITerm Y] connect $scan_en_n_net
}
foreach inst $guard {
  set base [regsub {\$.*$} [$inst getName] ""]
  set d_pin [$inst findITerm D]
  set functional_net [$d_pin getNet]
  set mux_net [odb::dbNet_create $block ${base}_scan_d]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${base}_scan_mux]
  $d_pin disconnect
  $d_pin connect $mux_net
  [$mux findITerm Y] connect $mux_net
  [$mux findITerm A1] connect $scan_en_net
  [$mux findITerm A2] connect [[$inst findITerm QN] getNet]
  [$mux findITerm B1] connect $scan_en_n_net
  [$mux findITerm B2] connect $functional_net
  lappend guard_names "[$inst getName] ([[$inst getMaster] getName]) behind [$mux getName]"
  incr replaced
}

# Report the replacement
puts "scan: $replaced flops made scan flops"
foreach entry $guard_names {
  puts "scan: cleared by rst_n, scan multiplexer added: $entry"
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
