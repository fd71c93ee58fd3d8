# Bewick-CRE global placement

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/3_pdn.odb
load_timing

# Routing resources for the congestion estimate
set_global_routing_layer_adjustment M2-M7 0.25

# Place
# A target density of 0.55 leaves room in the center, where the lanes, the table array and the
# reduction tree meet, for the repair and clock buffers that follow. The cells are spread with
# the same one-site padding that legalization keeps.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_cell_mix "after global placement"
write_db $flow_out/4_global.odb
