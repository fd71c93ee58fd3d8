# Bewick-CRE routed repair

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/6_final.odb
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Read the parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner ss $flow_out/6_final.spef
read_spef -corner ff $flow_out/6_final.spef

# Count what is left
# The slack commands answer in seconds, so they are scaled to ps.
proc report_violations {title} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $title $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}
if {![report_violations "before repair"]} {
  puts "eco: nothing to repair"
  write_db $flow_out/6_eco.odb
  write_def $flow_out/6_eco.def
  file copy -force $flow_out/6_final.spef $flow_out/6_eco.spef
  exit
}

# Remember every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with incremental routing
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_hold 5 75
detailed_placement

# Drop the wires of every net whose pins changed or moved
# The detailed router keeps old wires on a net whose pins moved, which leaves opens behind.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/reports/6_eco_congestion.rpt

# Fill and route
filler_placement $flow_fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_out/reports/6_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

write_db $flow_out/6_eco.odb
write_def $flow_out/6_eco.def

# Report the repaired database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_eco.spef
read_spef -corner ss $flow_out/6_eco.spef
read_spef -corner ff $flow_out/6_eco.spef
report_violations "after repair"
report_cell_mix "after repair"
