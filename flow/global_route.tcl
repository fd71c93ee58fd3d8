# Bewick-CRE global routing

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/5_2_cts.odb
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
tighten_scan_hold

# Reserve routing resources
# With 0.35 on M2 and 0.25 above, global routing left M5 to M7 under 11% and M2 at 43%, and
# the detailed router ended its first pass with 17,500 violations, most of them end-of-line
# and shorts on M2, after 43 minutes. The adjustments push wires up and keep M2 for pin access.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# Route
# Congestion stops the stage, and the map in reports/5_3_congestion.rpt shows where.
global_route -congestion_iterations 100 \
  -congestion_report_file $flow_out/reports/5_3_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_slack "grt: after global routing"

# Repair what the routed wires broke
# The incremental router follows every edit from here and routes the changed nets again. The
# setup margin of 12 ps keeps the 10 ps of room that a later metal-only change needs.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 12 -repair_tns 100 -max_utilization 70

# Repair hold at FF
# The hold margins are 10 ps at the flops and 19 ps at the macro pins, because the global-route
# estimate read up to 6.9 ps and 15.4 ps more hold there than the sign-off extraction in run 13.
tighten_macro_hold 9
repair_hold 10 70
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file $flow_out/reports/5_3_congestion_eco.rpt

# Report the result
estimate_parasitics -global_routing
report_stage $flow_out/reports/5_3_grt.rpt
report_slack "grt: after repair"
report_cell_mix "after global routing"

write_db $flow_out/5_3_grt.odb
