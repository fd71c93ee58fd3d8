# Clock-pin slew at TT

foreach name {CHECK_DB FLOW_ROOT FLOW_HOME FLOW_LIBS FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: FAIL: $name not set"
    exit 1
  }
}
set db_file $::env(CHECK_DB)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limit_ps [expr {[info exists ::env(CHECK_SLEW_LIMIT)] ? $::env(CHECK_SLEW_LIMIT) : 60.0}]
set fault [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "1"}]
foreach file [concat $db_file $spef_file] {
  if {![file exists $file]} {
    puts "clock_slew: FAIL: $file missing"
    exit 1
  }
}

source $::env(FLOW_ROOT)/flow/common.tcl
puts "clock_slew: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang the farthest register on the busiest trunk net
# The fault input repeats run 15's tree, where a register hung on a level-3 buffer's net, and
# is timed with the placement estimate, since the SPEF has no wire to the moved pin.
if {$fault} {
  set trunk ""
  set trunk_loads 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $trunk_loads} {
      set trunk $net
      set trunk_loads $loads
    }
  }
  if {$trunk eq ""} {
    puts "clock_slew: FAIL: no clock tree in $db_file"
    exit 1
  }
  lassign [[$trunk getFirstOutput] getAvgXY] found trunk_x trunk_y
  set farthest ""
  set farthest_distance 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$distance > $farthest_distance} {
      set farthest $clock_pin
      set farthest_distance $distance
    }
  }
  $farthest disconnect
  $farthest connect $trunk
  set spef_file ""
  puts [format "clock_slew: fault: %s hung on %s, %.1f um from its driver" \
    [[$farthest getInst] getName] [$trunk getName] [expr {$farthest_distance / double($dbu)}]]
}

# Read the TT views, the constraints with the built tree, and the parasitics
source $platform_dir/liberty_suppressions.tcl
foreach lib $::env(FLOW_LIBS) {
  set typical [string map {_SS_ _TT_} $lib]
  if {$typical eq $lib && [string match *_SS_* [file tail $lib]]} {
    puts "clock_slew: FAIL: no TT view for $lib"
    exit 1
  }
  if {![file exists $typical]} {
    puts "clock_slew: FAIL: $typical missing"
    exit 1
  }
  read_liberty $typical
}
read_constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$spef_file ne ""} {
  puts "clock_slew: reading $spef_file"
  read_spef $spef_file
} else {
  puts "clock_slew: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Hold every register clock pin to the requirements' 60 ps at TT
set rows {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $slew [get_full_name $pin]]
}
if {[llength $rows] < 1000} {
  puts "clock_slew: FAIL: only [llength $rows] register clock pins found"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit_ps} {
    incr over
  }
}
puts "clock_slew: worst clock-pin slews at TT"
foreach row [lrange $rows 0 9] {
  puts [format "  %7.2f ps  %s" {*}$row]
}
puts [format "clock_slew: %d register clock pins, worst %.2f ps at %s, limit %.1f ps, %d over" \
  [llength $rows] {*}[lindex $rows 0] $limit_ps $over]
if {$over > 0} {
  puts "clock_slew: FAIL: clock-pin slew over the limit at TT"
  exit 1
}
puts "clock_slew: PASS"
