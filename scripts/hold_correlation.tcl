# Bewick-CRE hold correlation

# Sort endpoints into classes
# Hold checks on the macros' data, address and enable pins are one class, whatever launches them.
proc endpoint_class {path_end} {
  set end_pin [$path_end pin]
  set start_pin [get_property $path_end startpoint]
  set start_name [get_full_name $start_pin]
  if {[$end_pin is_top_level_port]} {
    return ports
  }
  if {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
    return macro_inputs
  }
  if {[get_property $end_pin lib_pin_name] eq "SI" || [string match scan_in* $start_name]} {
    return scan
  }
  if {[$start_pin is_top_level_port]} {
    return ports
  }
  if {[[[sta::sta_to_db_inst [$start_pin instance]] getMaster] isBlock]} {
    return macro_outputs
  }
  return flop_to_flop
}

# Load the fast corner with the flow's wire models
proc load_estimate {database parasitics} {
  uplevel #0 [list source $::env(FLOW_ROOT)/flow/common.tcl]
  read_db $database
  set ::clock_tree_built 1
  load_corners
  estimate_parasitics -$parasitics
  return ff
}

# Load the fast corner as the sign-off timing run does
proc load_extracted {database spef} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib $::env(FLOW_LIBS) {
    read_liberty [string map {_SS_ _FF_} $lib]
  }
  read_db $database

  # Read the SPEF on both sides of the constraints
  # The port budgets pick their reference register by clock arrival, so the wires must be
  # there first, and the timer keeps the reduced wire models it made while reading them.
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Stop on loaded nets the SPEF left out
  # Unused input ports and RAM outputs drive no wire, so the extraction has no net for them.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    error "hold correlation: no annotation count in: [lindex $annotation 0]"
  }
  set loaded 0
  foreach name [lrange $annotation 1 $unannotated] {
    set pattern [string map {\[ \\[ \] \\]} [string trim $name]]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} {
      set driver [get_ports $pattern]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0} {
      puts "hold correlation: no parasitics for [string trim $name]"
      incr loaded
    }
  }
  if {$loaded > 0} {
    error "hold correlation: $loaded loaded drivers without parasitics from $spef"
  }
  puts "hold correlation: $unannotated unannotated drivers, none with a load"
  return ""
}

# Clock pin and active edge of the register that launches a path, or nothing for a port
proc launch_pin {path_end} {
  set start_pin [get_property $path_end startpoint]
  if {[$start_pin is_top_level_port]} {
    return {}
  }
  set instance [$start_pin instance]
  set edge [expr {[string match SDFL* [get_name [$instance cell]]] ? "fall" : "rise"}]
  set pins [$instance pin_iterator]
  set found {}
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      set found [list [get_full_name $pin] $edge]
      break
    }
  }
  $pins finish
  return $found
}

# Write one line per hold endpoint
# The launch clock arrivals are read once every path end has been read, because a pin
# property query can start a new search and free the path ends.
proc write_endpoints {table scene} {
  unset_case_analysis [get_ports scan_en]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$scene_option]
  if {[llength $path_ends] == 0} {
    error "hold correlation: no hold endpoints"
  }
  puts "hold correlation: [llength $path_ends] hold endpoints found"
  set rows {}
  foreach path_end $path_ends {
    set values [lmap value [list [$path_end slack] [$path_end data_arrival_time] \
      [$path_end target_clk_delay] [$path_end margin] [$path_end data_required_time]] {
      format %.3f [expr {$value * 1e12}]
    }]
    lappend rows [list [get_full_name [$path_end pin]] [endpoint_class $path_end] \
      [launch_pin $path_end] $values]
  }

  set channel [open $table w]
  puts $channel "endpoint\tclass\tslack\tlaunch_clock\tdata_arrival\tcapture_clock\thold_check\trequired"
  foreach row $rows {
    lassign $row endpoint class launch values
    set arrival 0.0
    if {[llength $launch]} {
      lassign $launch pin_name edge
      set arrival [sta::time_ui_sta [get_property [sta::find_pin $pin_name] arrival_min_$edge]]
    }
    set values [linsert $values 1 [format %.3f [expr {$arrival * 1e12}]]]
    puts $channel [join [concat [list $endpoint $class] $values] \t]
  }
  close $channel
  puts "hold correlation: [llength $rows] endpoints written to $table"
}

# Read a table into a dict by endpoint
proc read_table {table} {
  set channel [open $table r]
  set header [gets $channel]
  if {$header ne "endpoint\tclass\tslack\tlaunch_clock\tdata_arrival\tcapture_clock\thold_check\trequired"} {
    error "hold correlation: $table has no endpoint header"
  }
  set rows [dict create]
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      error "hold correlation: $table line $number: $line"
    }
    foreach value [lrange $fields 2 end] {
      if {![string is double -strict $value]} {
        error "hold correlation: $table line $number: $line"
      }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {[dict size $rows] == 0} {
    error "hold correlation: $table holds no endpoints"
  }
  return $rows
}

# Value at a fraction of a sorted list
proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
  return [lindex $sorted $index]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print the shift from one table to the other by class
# The shift is the extracted slack less the estimated one, so a loss is negative. Its parts
# are the data arrival (launch clock and data path), the capture clock arrival and the rest
# of the requirement (hold check, uncertainty and pessimism removal); a later capture clock
# or a larger check takes slack away.
proc compare_tables {estimate_table extracted_table near} {
  set estimate [read_table $estimate_table]
  set extracted [read_table $extracted_table]
  set shifts [dict create]
  set parts [dict create]
  set only_estimate 0
  dict for {pin row} $estimate {
    if {![dict exists $extracted $pin]} {
      incr only_estimate
      continue
    }
    lassign $row class slack launch arrival capture check required
    lassign [dict get $extracted $pin] - slack_after launch_after arrival_after capture_after check_after required_after
    set shift [expr {$slack_after - $slack}]
    set launch_part [expr {$launch_after - $launch}]
    set data_part [expr {($arrival_after - $launch_after) - ($arrival - $launch)}]
    set capture_part [expr {$capture - $capture_after}]
    set rest_part [expr {($required - $capture) - ($required_after - $capture_after)}]
    dict lappend shifts $class [list $shift $slack $slack_after $pin]
    dict lappend parts $class [list $launch_part $data_part $capture_part $rest_part]
  }
  set only_extracted [llength [lmap pin [dict keys $extracted] {
    if {[dict exists $estimate $pin]} continue
    set pin
  }]]
  set matched [expr {[dict size $estimate] - $only_estimate}]
  if {$matched < 0.9 * max([dict size $estimate], [dict size $extracted])} {
    error "hold correlation: only $matched endpoints match between $estimate_table and $extracted_table"
  }
  puts "hold correlation: $estimate_table against $extracted_table"
  puts "hold correlation: $only_estimate endpoints only in the estimate, $only_extracted only in the extraction"
  puts [format "%-14s %6s %9s %9s %9s %9s %9s %9s %6s %9s" class count worst_est worst_ext \
    d_worst shift_min shift_p1 shift_mean near near_p1]
  foreach class {flop_to_flop macro_inputs macro_outputs scan ports} {
    if {![dict exists $shifts $class]} {
      puts [format "%-14s %6d" $class 0]
      continue
    }
    set rows [dict get $shifts $class]
    set values [lsort -real [lmap row $rows {lindex $row 0}]]
    set worst_estimate [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set worst_extracted [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    set near_values [lsort -real [lmap row $rows {
      if {[lindex $row 1] >= $near} continue
      lindex $row 0
    }]]
    set near_p1 [expr {[llength $near_values] ? [percentile $near_values 0.01] : 0.0}]
    puts [format "%-14s %6d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %6d %9.2f" $class [llength $rows] \
      $worst_estimate $worst_extracted [expr {$worst_extracted - $worst_estimate}] \
      [lindex $values 0] [percentile $values 0.01] [mean $values] [llength $near_values] $near_p1]
  }

  # Split the shift into its parts
  puts [format "%-14s %9s %9s %9s %9s %9s" class launch data capture check shift]
  foreach class {flop_to_flop macro_inputs macro_outputs scan ports} {
    if {![dict exists $parts $class]} {
      continue
    }
    set columns [list {*}[lmap index {0 1 2 3} {mean [lmap row [dict get $parts $class] {lindex $row $index}]}]]
    puts [format "%-14s %9.2f %9.2f %9.2f %9.2f %9.2f" "$class mean" {*}$columns [tcl::mathop::+ {*}$columns]]
  }

  # List the largest losses near the margin
  puts "largest losses among endpoints under $near ps in the estimate:"
  set worst {}
  dict for {class rows} $shifts {
    foreach row $rows part [dict get $parts $class] {
      if {[lindex $row 1] < $near} {
        lappend worst [concat [list $class] $row $part]
      }
    }
  }
  foreach row [lrange [lsort -real -index 1 $worst] 0 14] {
    lassign $row class shift slack slack_after pin launch data capture check
    puts [format "  %-13s %7.2f  %7.2f -> %7.2f  launch %6.2f data %6.2f capture %6.2f check %6.2f  %s" \
      $class $shift $slack $slack_after $launch $data $capture $check $pin]
  }
}

# Compare two tables, or write one from HOLD_DB and HOLD_PARASITICS
if {[info exists ::env(HOLD_COMPARE)]} {
  lassign $::env(HOLD_COMPARE) estimate_table extracted_table
  set near [expr {[info exists ::env(HOLD_NEAR)] ? $::env(HOLD_NEAR) : 20.0}]
  compare_tables $estimate_table $extracted_table $near
  exit
}
set parasitics $::env(HOLD_PARASITICS)
puts "hold correlation: timing $::env(HOLD_DB) with $parasitics"
if {$parasitics in {placement global_routing}} {
  set scene [load_estimate $::env(HOLD_DB) $parasitics]
} elseif {[file readable $parasitics]} {
  set scene [load_extracted $::env(HOLD_DB) $parasitics]
} else {
  error "hold correlation: no parasitics $parasitics"
}
write_endpoints $::env(HOLD_TABLE) $scene
