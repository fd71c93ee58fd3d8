# Bewick-CRE router pass on a routed database

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $::env(RELOAD_DB)

# Report the GCell pitch for the tile count
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
puts [format "reload: GCell pitch %.3f um" [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]]

# Count the nets with wires and with guides
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "reload: $wired signal nets with wires, $guided with route guides"

# Run the router's first pass on the unchanged wires
detailed_route -output_drc $::env(RELOAD_REPORT) -droute_end_iter 0 -verbose 1
