# Bewick-CRE detailed placement

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/4_repair.odb
load_timing

# Legalize the placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
set report $flow_out/reports/4_place_timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# Report area and utilization
report_utilization "placed"
report_cell_mix "after detailed placement"

# Check the supply connections
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_out/4_place.odb
