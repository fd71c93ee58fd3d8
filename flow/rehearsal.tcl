# Bewick-CRE metal-only rehearsal

source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/eco_common.tcl
set change $::env(REHEARSAL_CHANGE)
set name $::env(REHEARSAL_NAME)
read_db $::env(REHEARSAL_DB).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move a pin to another net, or off every net
# The ID cells, the spares and their nets are dont_touch, and the database refuses any
# connection to them (ODB-0370 to ODB-0373), so the flags come off for the move only.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend objects $other
    }
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc half_perimeter {net} {
  set points [concat [lmap iterm [$net getITerms] {centre [$iterm getBBox]}] \
                [lmap bterm [$net getBTerms] {centre [$bterm getBBox]}]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Read the timing at SS as the flow does
# Both corners are loaded, and each reads the extracted SPEF of the database.
if {$change ne "id"} {
  set ::clock_tree_built 1
  load_corners
  unset_case_analysis [get_ports scan_en]
  read_spef -corner ss $::env(REHEARSAL_DB).spef
  read_spef -corner ff $::env(REHEARSAL_DB).spef
}

# Report the spliced paths after the route
# The plan that the splice session wrote gives each path's endpoint, driver and spare, and its
# slack before the splice.
if {$change eq "timing"} {
  set handle [open $flow_out/${name}_paths.txt]
  set plans [split [string trim [read $handle]] "\n"]
  close $handle
  file delete $flow_out/reports/${name}_spliced.rpt
  set report [open $flow_out/$name.txt w]
  puts $report "Spliced-gate rehearsal at SS\n"
  puts $report [format "%-8s %-60s %-10s %8s %8s %8s %8s" path endpoint spare "wire um" "before" "after" "cost"]
  foreach plan $plans {
    lassign $plan kind endpoint driver load net buffer distance span before
    # Take each slack before the next query, which frees the path ends of the last.
    set spliced [find_timing_paths -path_delay max -scenes ss -through [get_pins $driver] \
                   -through [get_pins $buffer/Y] -to [get_pins $endpoint]]
    if {[llength $spliced] != 1} {
      error "rehearsal: no timed path from $driver through $buffer to $endpoint"
    }
    set after [expr {[[lindex $spliced 0] slack] * 1e12}]
    set worst [find_timing_paths -path_delay max -scenes ss -to [get_pins $endpoint]]
    set endpoint_after [expr {[[lindex $worst 0] slack] * 1e12}]
    report_checks -path_delay max -scenes ss -through [get_pins $driver] -through [get_pins $buffer/Y] \
      -to [get_pins $endpoint] -fields {slew capacitance} >> $flow_out/reports/${name}_spliced.rpt
    set line [format "%-8s %-60s %-10s %8.1f %8.1f %8.1f %8.1f" $kind $endpoint [string map {_buf ""} $buffer] \
                $distance $before $after [expr {$before - $after}]]
    puts $report $line
    puts "rehearsal: $line"
    puts $report [format "%-8s spliced on %s (%.1f um half-perimeter) ahead of %s, worst slack at the endpoint %.1f ps" \
                    "" $net $span $load $endpoint_after]
  }
  puts $report "\nSetup slack in ps at SS, before the splice on the release's database and after it on the"
  puts $report "extracted route. The cost is the path's loss, against an estimate of 40 to 60 ps for a"
  puts $report "spliced gate on a 20 um grid of spares. The wire figure is the distance from the spare to"
  puts $report "the load pin that it now drives."
  close $report
  report_slack "rehearsal: $name at SS and FF"
  exit
}

set changed {}
if {$change eq "id"} {
  # Swap the loads of ID bits 0 and 1
  # Release 3.1 reads minor number 1, with bit 0 taken from its tie-high cell and bit 1 from its
  # tie-low cell. Each bit's load moves to the other cell of its pair, which gives minor number 2.
  foreach {bit from from_pin to to_pin} {0 u_tie_high H u_tie_low L 1 u_tie_low L u_tie_high H} {
    set pair "u_apb.gen_id\\\[$bit\\\].u_id_cell"
    set from_cell [$block findInst $pair.$from]
    set to_cell [$block findInst $pair.$to]
    if {$from_cell eq "NULL" || $to_cell eq "NULL"} {
      error "rehearsal: the ID cells of bit $bit are missing"
    }
    set from_net [[$from_cell findITerm $from_pin] getNet]
    set to_net [[$to_cell findITerm $to_pin] getNet]
    set loads [lsearch -all -inline -not -exact [$from_net getITerms] [$from_cell findITerm $from_pin]]
    if {[llength $loads] == 0 || [llength [$to_net getITerms]] != 1 || [llength [$to_net getBTerms]] != 0} {
      error "rehearsal: ID bit $bit is not taken from $from as release 3.1 takes it"
    }
    foreach load $loads {
      move_pin $load $to_net
      puts "rehearsal: ID bit $bit: [pin_name $load] from [$from_net getName] to [$to_net getName]"
    }
    lappend changed $from_net $to_net
  }
} elseif {$change eq "splice"} {
  # Find the worst setup path into a lane and into the control logic
  # The control logic is the APB block and the output queue.
  set patterns [dict create \
    lane {{u_scan_path.gen_lane\[*\].u_lane.*}} \
    control {u_apb.* u_scan_path.u_output_queue.*}]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    set endpoint [get_full_name [$path_end pin]]
    dict for {kind globs} $patterns {
      foreach glob $globs {
        if {![dict exists $found $kind] && [string match $glob $endpoint]} {
          dict set found $kind $path_end
        }
      }
    }
    if {[dict size $found] == 2} {
      break
    }
  }
  if {[dict size $found] != 2} {
    error "rehearsal: found setup paths into [join [dict keys $found] { and }] only"
  }

  # Gather the unused spare buffers
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_buf [$inst getName]]} {
      continue
    }
    set tie [[$inst findITerm A] getNet]
    if {$tie ne "NULL" && [string match spare_*_tie_low [$tie getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend spares $inst
    }
  }
  puts "rehearsal: [llength $spares] unused spare buffers"

  # Choose the island nearest each path, then the net to splice
  # The island is the one whose buffer lies nearest a pin of the path's data part, from the
  # endpoint back to the launching register, macro or port. Of the path's nets, the one taken
  # needs the least wire laid again: its own half-perimeter, whose wires are dropped, and the
  # spare's distance to the load that it will drive. Taken for its nearest load alone, a repair
  # buffer's net of ten loads was left with a corner-spacing marker after four rounds of routing.
  set plans {}
  dict for {kind path_end} $found {
    set pins [[$path_end path] pins]
    set stages {}
    set points {}
    for {set index 0} {$index + 1 < [llength $pins]} {incr index 2} {
      set load [sta::sta_to_db_pin [lindex $pins $index]]
      set driver [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
      if {$load eq "NULL"} {
        break
      }
      lappend points [centre [$load getBBox]]
      set net [$load getNet]
      if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        lappend stages [list $load [lindex $pins [expr {$index + 1}]] $net]
      }
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
        break
      }
      lappend points [centre [$driver getBBox]]
    }
    if {[llength $stages] == 0} {
      error "rehearsal: no net of the $kind path can take a spare"
    }
    set spare ""
    foreach candidate $spares {
      if {[lsearch -exact -index 5 $plans [$candidate getName]] >= 0} {
        continue
      }
      set here [centre [$candidate getBBox]]
      set reach [tcl::mathfunc::min {*}[lmap point $points {distance $here $point}]]
      if {$spare eq "" || $reach < $spare_reach} {
        set spare $candidate
        set spare_reach $reach
      }
    }
    set best {}
    foreach stage $stages {
      lassign $stage load driver_pin net
      set to_load [distance [centre [$spare getBBox]] [centre [$load getBBox]]]
      set span [half_perimeter $net]
      if {$best eq "" || $to_load + $span < [lindex $best 0] + [lindex $best 1]} {
        set best [list $to_load $span $stage]
      }
    }
    lassign $best to_load span stage
    lassign $stage load driver_pin net
    set slack [expr {[$path_end slack] * 1e12}]
    lappend plans [list $kind [get_full_name [$path_end pin]] [get_full_name $driver_pin] [pin_name $load] \
                     [$net getName] [$spare getName] [format %.1f [expr {double($to_load) / $dbu}]] \
                     [format %.1f [expr {double($span) / $dbu}]] [format %.1f $slack]]
  }

  # Splice each spare
  # Its input leaves the island's tie for the driving net, and the chosen load moves to its
  # output. The buffer keeps its place, so the change is in the wires alone.
  foreach plan $plans {
    lassign $plan kind endpoint driver load_name net_name spare_name distance span slack
    set spare [$block findInst $spare_name]
    set load [$block findITerm $load_name]
    set net [$load getNet]
    set tie [[$spare findITerm A] getNet]
    set output [odb::dbNet_create $block ${spare_name}_out]
    move_pin [$spare findITerm A] $net
    move_pin [$spare findITerm Y] $output
    move_pin $load $output
    lappend changed $net $tie
    puts "rehearsal: $kind path to $endpoint, setup $slack ps: $spare_name spliced on $net_name\
      ($span um half-perimeter) ahead of $load_name, $distance um away"
  }
  set handle [open $flow_out/${name}_paths.txt w]
  puts $handle [join $plans "\n"]
  close $handle
} else {
  error "rehearsal: REHEARSAL_CHANGE is id, splice or timing, not $change"
}

# Drop the wires and guides of the nets whose connections changed
# Guides go too, because the router stops (DRT-0222) on a net that is left with one pin and
# keeps the guides of its old route.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "rehearsal: [llength $changed] nets lose their wires"

# Route them with every other net held
eco_route $name
