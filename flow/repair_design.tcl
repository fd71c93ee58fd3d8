# Bewick-CRE electrical repair

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/4_global.odb
load_timing

# Build the spare islands and gather the ID cells
# Both are kept from every repair below, the tie repair included.
source $::env(FLOW_ROOT)/flow/spares.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer scan enable
# buffer_ports skips an input held by case analysis, so scan_en gets its buffer here.
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$scan_en_net getName]] -buffer_name scan_en_port_buffer

# Repair slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# Spread the tie cells
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

report_cell_mix "after repair"
write_db $flow_out/4_repair.odb
