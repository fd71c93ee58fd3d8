# Bewick-CRE final database

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/5_4_route.odb

# Connect the supplies of every added cell
global_connect
check_placement -verbose

# Write the database and the DEF
# Both are written before extraction, which drops the router's patches from the database.
write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def

# Extract and read the parasitics at each corner
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
set ::clock_tree_built 1
load_corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
read_spef -corner ss $flow_out/6_final.spef
read_spef -corner ff $flow_out/6_final.spef

# Report timing, clocks and electrical limits
report_stage $flow_out/reports/6_final.rpt
report_slack "final: extracted"
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only

# Report area
report_utilization "final"
report_cell_mix "final"
