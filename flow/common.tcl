# Bewick-CRE flow setup

set flow_out $::env(FLOW_OUT)
set flow_root $::env(FLOW_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $flow_out/reports
set_thread_count $::env(FLOW_THREADS)

# Pad cells for pin access
# The router's first pass in run 13 left its markers in proportion to the local cell density,
# most of them M2 end-of-line keep-outs between the pins of abutting cells. One free site on
# each side of every cell gives the pins' M2 access room. Placement and legalization obey it.
set_placement_padding -global -left 1 -right 1

# Cells the flow never picks
# Non-scan flops and latches are barred, so no later step brings back an unscanned register.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}

# Fill cells
# Each threshold voltage has its own, because a filler must match the implant of its neighbours.
set flow_fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend flow_fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Area of a master in um2
proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Scan flop that replaces a flop master, or nothing
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(S?L)$} $name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Read the SS views, the constraints and the wire models
proc load_timing {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
  read_constraints
}

# Read the SS and FF views, the constraints and the wire models
# Setup is repaired at SS and hold at FF in one session. The memories have one view, which
# serves both corners.
proc load_corners {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
  read_constraints
}

# Read the constraints and the wire models
proc read_constraints {} {
  global platform_dir flow_dont_use
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl

  # Estimate clock wires on M5, where the tree is routed.
  set_wire_rc -clock -layer M5

  # Give M8 and M9 the extraction rules' resistance, which the LEF leaves out.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set_dont_use $flow_dont_use
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Repair hold at the fast corner
# The platform bars every *xp* cell, the HB delay cells among them. Freed for hold repair
# only, one delay cell stands for two or three buffers on the scan paths (SI pins), which
# took two thirds of the 4,012 hold buffers of the first clock tree run.
set flow_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin max_utilization} {
  global flow_hold_cells flow_dont_use
  unset_dont_use $flow_hold_cells
  repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
  set_dont_use $flow_dont_use
}

# Ask more hold of the scan inputs
# The first flop of a chain is clocked about 50 ps after the mean arrival that the scan ports
# count from, and routing took up to 10 ps of hold from those paths in run 10 (+5.4 ps at
# global routing, -4.6 ps at sign-off). The flow's copy of the constraints gives these ports
# 15 ps less minimum input delay, so that repair leaves room for routing.
proc tighten_scan_hold {} {
  source /opt/signoff/sdc.tcl
  set core_names {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_names "scan_in\[$chain\]"
  }
  set_input_delay {*}[at_mean_arrival clk] -min -15 [get_ports $core_names]
  set_input_delay {*}[at_mean_arrival pclk] -min -15 [get_ports {scan_in[15]}]
}

# Ask more hold of the memory inputs
# Routing took up to 19 ps of hold from the memories' address and data pins in run 13, against
# 8 ps at the flops, mostly on the long wires to the macro pins. Their clock pins get the
# clock's hold uncertainty plus extra, which OpenSTA applies in place of the clock's own value
# to every check at the macro. The repair sessions set it, and the sign-off constraints keep
# the clock's value.
proc tighten_macro_hold {extra} {
  set channel [open $::env(FLOW_SDC) r]
  set constraints [read $channel]
  close $channel
  set found [regexp -all -inline {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $constraints]
  if {[llength $found] != 2} {
    error "tighten_macro_hold: no single hold uncertainty for all clocks in $::env(FLOW_SDC)"
  }
  set uncertainty [expr {[lindex $found 1] + $extra}]

  # Find the macros' clock and input pins
  set macros [dict create]
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend data_pins $pin
      }
    }
    set name [get_full_name $cell]
    if {[llength $clock_pins] == 0 || [llength $data_pins] == 0} {
      error "tighten_macro_hold: $name has no clock or no input pins"
    }
    dict set macros $name [list $clock_pins $data_pins]
  }
  if {[dict size $macros] == 0} {
    error "tighten_macro_hold: no macros"
  }

  # Set it and check that each macro's hold slack moved by the extra
  # The slack is read from the pins, because a path query with -to times the block again.
  set before [dict create]
  dict for {name pins} $macros {
    dict set before $name [macro_hold_slack $name [lindex $pins 1]]
  }
  dict for {name pins} $macros {
    set_clock_uncertainty -hold $uncertainty [lindex $pins 0]
  }
  dict for {name pins} $macros {
    set slack [dict get $before $name]
    set after [macro_hold_slack $name [lindex $pins 1]]
    if {abs($slack - $after - $extra) > 0.01} {
      error [format "tighten_macro_hold: hold slack at %s moved from %.2f to %.2f, not by %.2f" \
        $name $slack $after $extra]
    }
    puts [format "tighten_macro_hold: %s hold uncertainty %.1f, slack %.2f -> %.2f" \
      $name $uncertainty $slack $after]
  }
}

# Worst hold slack over a macro's input pins
proc macro_hold_slack {name pins} {
  set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  if {$worst > 1e6} {
    error "tighten_macro_hold: no hold check at $name"
  }
  return $worst
}

# Print the worst slack and total negative slack
proc report_slack {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Write a stage's timing report
# Setup is reported at SS and hold at FF.
proc report_stage {report} {
  report_clock_latency -clocks clk -scenes ss > $report
  report_clock_latency -clocks clk -scenes ff >> $report
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_checks -path_delay max -group_path_count 20 -format end -scenes ss >> $report
  report_checks -path_delay min -group_path_count 20 -format end -scenes ff >> $report
  report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss >> $report
  report_checks -path_delay min -fields {slew capacitance fanout} -scenes ff >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Report the utilization without fill
proc report_utilization {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + [master_area $master]}]
    }
  }
  puts [format "%s utilization %.2f%% (cells, taps and macros over core, no fill)" $title \
    [expr {100.0 * $used / $core_area}]]
}

# Count cells by threshold voltage and kind
proc report_cell_mix {title} {
  set counts [dict create total 0 slvt 0 lvt 0 flops 0 buffers 0 macros 0 taps 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    set area [expr {$area + [master_area $master]}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    } elseif {[string match *_L $name]} {
      dict incr counts lvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
  set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]
  puts [format "%s: %d standard cells (%d flops, %d buffers), %.1f um2, SLVT %.1f%%, %d macros, %d taps" \
    $title [dict get $counts total] [dict get $counts flops] [dict get $counts buffers] \
    $area $slvt_share [dict get $counts macros] [dict get $counts taps]]
}
