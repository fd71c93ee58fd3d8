# Bewick-CRE routing of an ECO's nets

source $::env(FLOW_ROOT)/flow/common.tcl
set name $::env(ECO_ROUTE_NAME)
read_db $flow_out/${name}_placed.odb
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Hold every routed net
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
}
puts "eco: [llength $held] routed nets held as fixed wires"

# Route the others
global_route -congestion_report_file $flow_out/reports/${name}_congestion.rpt
set start [clock seconds]
detailed_route -no_pin_access -output_drc $flow_out/reports/${name}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Check that the held nets kept their wires and that every other net is routed
set lost 0
foreach net $held {
  $net clearSpecial
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$lost > 0 || $unrouted > 0} {
  error "eco: $lost held nets lost their wires and $unrouted nets are not routed"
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
