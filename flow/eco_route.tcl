# Bewick-CRE routing of an ECO's nets

source $::env(FLOW_ROOT)/flow/common.tcl
set name $::env(ECO_ROUTE_NAME)
read_db $flow_out/${name}_placed.odb
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Hold every routed net
# The router writes nothing back for a special net and drops its wires, so each held net's
# wires are copied first and put back after the route.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend held [list $net $copy [$copy length]]
    $net setSpecial
    $net clearGuides
  }
}
puts "eco: [llength $held] routed nets held as fixed wires"

# Route the others
global_route -congestion_report_file $flow_out/reports/${name}_congestion.rpt
set start [clock seconds]
detailed_route -no_pin_access -output_drc $flow_out/reports/${name}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Put the held nets' wires back, and check them and every other net
set lost 0
set left 0
foreach entry $held {
  lassign $entry net copy length
  $net clearSpecial
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr left
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    incr left
    odb::dbSWire_destroy $swire
  }
  $copy attach $net
  if {[[$net getWire] length] != $length} {
    incr lost
  }
}
puts "eco: [llength $held] held nets given back their wires, $left wires of the route on them removed"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$lost > 0 || $unrouted > 0} {
  error "eco: $lost held nets came back with other wires and $unrouted nets are not routed"
}

# Write the database and the DEF
# Both are written before extraction, which drops the router's patches from the database.
write_db $flow_out/$name.odb
write_def $flow_out/$name.def

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/$name.spef
read_spef -corner ss $flow_out/$name.spef
read_spef -corner ff $flow_out/$name.spef
report_stage $flow_out/reports/$name.rpt
report_slack "eco: $name"
report_cell_mix "eco: $name"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only
