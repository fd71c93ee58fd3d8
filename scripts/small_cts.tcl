# Small clock tree for the clock report

source $::env(FLOW_ROOT)/flow/common.tcl
set db_file $::env(CHECK_DB)

# Read the small scan database, which small_db.tcl wrote from the netlist
read_db $::env(CHECK_SMALL_DB)

# Place it in a small core
initialize_floorplan -die_area {0 0 60 40} -core_area {2 2 58 38} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
load_timing
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5 -skip_io
detailed_placement

# Build the tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L -sink_clustering_enable
detailed_placement

write_db $db_file
puts "small_cts: [llength [[ord::get_db_block] getInsts]] instances written to $db_file"
