# Bewick-CRE hand-off views

source $::env(FLOW_ROOT)/flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $flow_out/views
file mkdir $views
read_db $flow_out/$::env(VIEW_STAGE).odb

# Read this corner's libraries only
# With several corners loaded, the fast model would take the slow clock to output.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the functional constraints for the built tree
set ::clock_tree_built 1
set ::views_without_clock_driver 1
read_sdc $flow_root/constraints/bewick_cre_func.sdc
source $platform_dir/setRC.tcl

# Extract and write the parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/bewick_cre_$corner.spef

# Write the timing model
write_timing_model $views/bewick_cre_$corner.lib
puts "views: wrote bewick_cre_$corner.lib and bewick_cre_$corner.spef"

# Write the corner-free views once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/bewick_cre.lef
  write_verilog $views/bewick_cre.v
  write_sdc $views/bewick_cre.sdc
  puts "views: wrote bewick_cre.lef, bewick_cre.v and bewick_cre.sdc"
}
