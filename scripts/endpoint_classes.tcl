# Bewick-CRE failing setup endpoints by class
#
# Groups the setup endpoints at SS whose slack is under a threshold by the unit that launches
# the path, the unit that captures it and the path class, with their count and worst slack,
# and lists the worst paths. A unit is the first level of the flat name (u_scanner, u_lane_2,
# ...); cells that the flow adds (repair and clock buffers) carry no unit and are named by
# their kind.
#
# Environment:
#   FLOW_ROOT, FLOW_HOME, FLOW_OUT, FLOW_THREADS, FLOW_SDC, FLOW_LIBS  as for the flow stages
#   CLASS_DB          database to time
#   CLASS_PARASITICS  placement, global_routing, or the path of a SPEF
#   CLASS_OUT         report to write (a tab-separated table beside it, with .tsv)
#   CLASS_BELOW       slack threshold in ps (default 0)

foreach name {CLASS_DB CLASS_PARASITICS CLASS_OUT} {
  if {![info exists ::env($name)]} {
    error "endpoint classes: $name is not set"
  }
}
set threshold [expr {[info exists ::env(CLASS_BELOW)] ? $::env(CLASS_BELOW) : 0.0}]
if {![string is double -strict $threshold]} {
  error "endpoint classes: CLASS_BELOW is not a number: $threshold"
}

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $::env(CLASS_DB)
set block [ord::get_db_block]

# The tree is built once clock nets exist between the port and the registers.
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set ::clock_tree_built $has_tree

if {$::env(CLASS_PARASITICS) in {placement global_routing}} {
  load_timing
  estimate_parasitics -$::env(CLASS_PARASITICS)
} else {
  if {![file readable $::env(CLASS_PARASITICS)]} {
    error "endpoint classes: no SPEF at $::env(CLASS_PARASITICS)"
  }
  load_timing
  set divider [lindex [exec grep -m1 DIVIDER $::env(CLASS_PARASITICS)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CLASS_PARASITICS)
  sta::set_path_divider /
}
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# Unit of a pin: the first two levels of its instance's name where the second is a unit or a
# generate block (u_scan_path.u_scanner, u_scan_path.gen_lane[N]), else the first; indices
# become N, so that the lanes and banks count as one unit. Cells that the flow adds (repair,
# port and clock buffers) carry no unit and count as top.
proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set levels [split [get_full_name [$pin instance]] .]
  if {[llength $levels] < 2 || ![string match u_* [lindex $levels 0]]} {
    return top
  }
  set unit [lindex $levels 0]
  set second [lindex $levels 1]
  if {[llength $levels] > 2 && [regexp {^(u_|gen_)} $second]} {
    append unit . $second
  }
  regsub -all {\[[0-9]+\]} $unit {[N]} unit
  return $unit
}

# Kind of a path end: port, memory or register
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return memory
  }
  return register
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $threshold]
set rows {}
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack >= $threshold} {
    continue
  }
  set end_pin [$path_end pin]
  set start_pin [get_property $path_end startpoint]
  lappend rows [list [format %.1f $slack] [pin_unit $start_pin] [pin_unit $end_pin] \
    "[pin_kind $start_pin]_to_[pin_kind $end_pin]" [get_full_name $start_pin] [get_full_name $end_pin] \
    [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]]]
}
set rows [lsort -real -index 0 $rows]

# Table
set table [file rootname $::env(CLASS_OUT)].tsv
set channel [open $table w]
puts $channel "slack_ps\tstart_unit\tend_unit\tclass\tstartpoint\tendpoint\tarrival_ps"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# Groups by start unit, end unit and class
set groups [dict create]
foreach row $rows {
  lassign $row slack start_unit end_unit class
  set key [list $start_unit $end_unit $class]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
set ordered {}
dict for {key value} $groups {
  lappend ordered [concat $key $value]
}
set ordered [lsort -real -index 4 $ordered]

set channel [open $::env(CLASS_OUT) w]
puts $channel [format "Setup endpoints at SS under %.1f ps: %d, in %d classes" $threshold [llength $rows] [llength $ordered]]
puts $channel "database $::env(CLASS_DB), parasitics $::env(CLASS_PARASITICS), clock tree built: $has_tree"
puts $channel ""
puts $channel [format "%-30s %-30s %-22s %6s %9s" "start unit" "end unit" "class" "count" "worst ps"]
foreach group $ordered {
  lassign $group start_unit end_unit class count worst
  puts $channel [format "%-30s %-30s %-22s %6d %9.1f" $start_unit $end_unit $class $count $worst]
}
puts $channel ""
puts $channel "Worst 10 endpoints"
foreach row [lrange $rows 0 9] {
  lassign $row slack start_unit end_unit class start end arrival
  puts $channel [format "%8.1f  %s -> %s" $slack $start $end]
}
close $channel

puts "endpoint classes: [llength $rows] endpoints under $threshold ps in [llength $ordered] classes, written to $::env(CLASS_OUT)"
report_worst_slack -max
report_tns -max
