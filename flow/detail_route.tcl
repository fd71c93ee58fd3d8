# Bewick-CRE detailed routing

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/5_3_grt.odb

# Fill every row
# The decap cells carry M1 shapes, so they go in before the router, which then routes
# around them. Taps stay where they are.
filler_placement $flow_fill_cells
global_connect
check_placement -verbose

# Route
# The router's report debug level writes the markers of every pass, the first pass among them,
# which -drc_report_iter_step leaves out.
set_routing_layers -signal M2-M7 -clock M4-M7
set_debug_level DRT report 1
detailed_route -output_drc $flow_out/reports/5_4_route_drc.rpt \
  -output_maze $flow_out/logs/5_4_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $flow_out/5_4_route.odb
