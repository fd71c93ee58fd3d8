# Bewick-CRE scan check fault

# Take the write guard's first stage off its scan multiplexer in a copy of the checked
# database, which the scan check must refuse.
read_db $::env(FLOW_FAULT_FROM)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_write_guard.stage_1* [$inst getName]] && [regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no write guard first stage found"
}

# Feed D from the multiplexer's functional input
set d_pin [$flop findITerm D]
set mux ""
foreach iterm [[$d_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq "" || ![string match *_scan_mux [$mux getName]]} {
  error "[$flop getName] has no scan multiplexer ahead of D"
}
set functional [[$mux findITerm B2] getNet]
$d_pin disconnect
$d_pin connect $functional
puts "fault: [$flop getName] D moved from [$mux getName] to [$functional getName]"
write_db $::env(FLOW_OUT)/check_fault_scan.odb
