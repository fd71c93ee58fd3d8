# Bewick-CRE hand-off views

source $::env(FLOW_ROOT)/flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "views: ERROR: VIEW_CORNER must be SS or FF and VIEW_MODE func or shift"
  exit 1
}
set views $flow_out/views
file mkdir $views
read_db $flow_out/$::env(VIEW_STAGE).odb

# Read this corner's libraries only
# With several corners loaded, the fast model would take the slow clock to output. In shift
# mode the clock gates come from a copy without their CLK to GCLK condition, because with
# scan_en held at 1 the kit's condition leaves the gate no rising arc in OpenSTA, and every
# register behind a gate unclocked (scripts/clock_gate_liberty.py).
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      if {$mode eq "shift" && $group eq "SEQ"} {
        set copy $views/liberty/[regsub {\.gz$} [file tail $lib] {}]
        exec python3 $flow_root/scripts/clock_gate_liberty.py $lib $copy >@ stdout
        set lib $copy
      }
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Extract the parasitics and time with them
# ASAP7 has one rules file with one density model, so the SPEF of both corners is the same.
# The timer uses extracted parasitics only once they are read back, and the constraints pick
# their reference register by its wired clock arrival, so the SPEF is read before them. The
# models of runs 13 to 15 were written without reading it back, and so timed without wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [expr {$mode eq "func" ? "$views/bewick_cre_$corner.spef" : "$views/.shift_$corner.spef"}]
write_spef $spef
read_spef $spef

# Read the mode's constraints for the built tree
set ::clock_tree_built 1
set ::views_without_clock_driver 1
set sdc $flow_root/constraints/bewick_cre_$mode.sdc
read_sdc $sdc
source $platform_dir/setRC.tcl

# Write the shift constraints once
if {$mode eq "shift" && $corner eq "SS"} {
  write_sdc -no_timestamp $views/bewick_cre_shift.sdc
  puts "views: wrote bewick_cre_shift.sdc"
}

# Refuse a driving cell on a clock port
# write_timing_model would add that driver's delay, about 25 ps at SS, to every arc of the
# model. OpenSTA cannot remove a driving cell, so the SDC itself must leave the clocks out.
set probe [file join $views .clock_driver_${mode}_$corner.sdc]
write_sdc -no_timestamp $probe
set probe_file [open $probe]
set probe_lines [split [read $probe_file] "\n"]
close $probe_file
file delete $probe
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clock_ports]} {
  puts "views: ERROR: $sdc defines no clock on a port"
  exit 1
}
foreach port $clock_ports {
  if {[llength [lsearch -all -glob $probe_lines "set_driving_cell *\\\[get_ports {$port}\\\]"]]} {
    puts "views: ERROR: $sdc gives clock port $port a driving cell, so it ignores views_without_clock_driver"
    exit 1
  }
}
puts "views: the $mode constraints leave the clock ports ($clock_ports) without a driving cell"

# Write the timing model
# The SPEF is read once more, because the port loads that the constraints set are timed only
# with parasitics read after them.
read_spef $spef
set model [expr {$mode eq "func" ? "bewick_cre_$corner" : "bewick_cre_shift_$corner"}]
write_timing_model -library_name $model -cell_name bewick_cre $views/$model.lib
if {$mode eq "shift"} {
  file delete $spef
  puts "views: wrote $model.lib"
  exit 0
}
puts "views: wrote $model.lib and bewick_cre_$corner.spef"

# Write the corner-free views once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/bewick_cre.lef
  write_verilog $views/bewick_cre.v
  write_sdc -no_timestamp $views/bewick_cre.sdc
  puts "views: wrote bewick_cre.lef, bewick_cre.v and bewick_cre.sdc"
}
