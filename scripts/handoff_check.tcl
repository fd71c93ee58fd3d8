# Bewick-CRE hand-off check

set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work $::env(HANDOFF_WORK)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff/bewick_cre.lef"}]
set lib [expr {$mode eq "func" ? "$handoff/bewick_cre_$corner.lib" : "$handoff/bewick_cre_shift_$corner.lib"}]
set netlist $handoff/bewick_cre.v
set title "$corner $mode"

set checked 0
set failed 0

proc pass {text} {
  incr ::checked
  puts "handoff: ok    $text"
}

proc fail {text} {
  incr ::checked
  incr ::failed
  puts "handoff: FAIL  $text"
}

proc note {text} {
  puts "handoff: note  $text"
}

proc finish {} {
  puts "handoff: $::title: $::checked checks, $::failed failed"
  if {$::failed || !$::checked} {
    exit 1
  }
  exit 0
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc ps {value} {
  set text [format %.1f $value]
  return [expr {$value < 0 ? "($text)" : $text}]
}

# Ports of the final netlist, as declarations and as bits
proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp -indices {module bewick_cre\s*\(} $text found]} {
    error "$path holds no module bewick_cre"
  }
  set declarations {}
  foreach line [split [string range $text [lindex $found 1] end] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $name $msb $lsb]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line]} {
      break
    }
  }
  if {![llength $declarations]} {
    error "$path declares no port of bewick_cre"
  }
  return $declarations
}

proc port_bits {declaration} {
  lassign $declaration direction name msb lsb
  if {$msb eq ""} {
    return [list $name]
  }
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin table rows of the integration notes: pattern, edge, layer
proc pin_table {path} {
  set rows {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp -nocase {^``([^`]+)``\s+(west|east|north|south)\s+(M[0-9]+)\s} $line -> pattern edge layer]} {
      lappend rows [list $pattern [string tolower $edge] $layer]
    }
  }
  if {![llength $rows]} {
    error "$path has no pin table row (``pattern``  edge  layer)"
  }
  return $rows
}

# Die of the final layout from its DEF, in um
proc def_die {path} {
  set handle [open $path]
  set units ""
  set die ""
  while {[gets $handle line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      break
    }
    if {[string match COMPONENTS* $line]} {
      break
    }
  }
  close $handle
  if {$units eq "" || $die eq ""} {
    error "$path has no UNITS or rectangular DIEAREA ahead of its components"
  }
  lassign $die x0 y0 x1 y1
  return [list [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

# Clock tree path of a clock pin in the model, rise values in ps
proc tree_path {path clock kind} {
  set text [read_text $path]
  if {![regexp -indices "pin\\(\"$clock\"\\)" $text found]} {
    error "$path has no pin $clock"
  }
  set rest [string range $text [lindex $found 1] end]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $kind]
  if {![regexp $pattern $rest -> value]} {
    error "$path gives $clock no ${kind}_clock_tree_path rise value"
  }
  return $value
}

# First budget entry for a port, mode and key, or -
proc budget_entry {port key} {
  set index [dict get {input 2 output 3 load 4} $key]
  foreach entry $::budget_ports {
    set modes [lindex $entry 1]
    if {[llength $modes] && $::mode ni $modes} continue
    if {![string match [lindex $entry 0] $port]} continue
    if {[lindex $entry $index] eq "-"} continue
    return [list [lindex $entry 0] [lindex $entry $index]]
  }
  return -
}

proc clock_entry {clock} {
  foreach entry $::budget_clocks {
    lassign $entry pattern modes period uncertainty
    if {[llength $modes] && $::mode ni $modes} continue
    if {[string match $pattern $clock]} {
      return [list [expr {$period * 1000.0}] [expr {$uncertainty * 1000.0}]]
    }
  }
  return -
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[catch {

  # Read the inputs
  foreach path [list $lef $lib $netlist $::env(HANDOFF_PINS) $::env(HANDOFF_DEF) $::env(HANDOFF_BUDGETS)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  source $::env(HANDOFF_BUDGETS)
  set declarations [netlist_ports $netlist]
  set ports {}
  set port_direction [dict create]
  foreach declaration $declarations {
    foreach bit [port_bits $declaration] {
      lappend ports $bit
      dict set port_direction $bit [lindex $declaration 0]
    }
  }
  puts "handoff: $title: [llength $ports] ports in [llength $declarations] declarations of $netlist"

  # Read the kit and the block as a top level does
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef
  read_liberty $lib
  set cell [sta::find_liberty_cell bewick_cre]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$lib has no cell bewick_cre"
  }

  # Write and link a top level with one instance of the block
  file mkdir $work
  set top_file [file join $work handoff_top_${mode}_$corner.v]
  set top [open $top_file w]
  set names {}
  foreach declaration $declarations {
    lappend names [lindex $declaration 1]
  }
  puts $top "module bewick_cre_top ([join $names {, }]);"
  set connections {}
  foreach declaration $declarations {
    lassign $declaration direction name msb lsb
    puts $top [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    lappend connections ".$name\($name\)"
  }
  puts $top "  bewick_cre u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design bewick_cre_top
  puts "handoff: $title: linked bewick_cre_top with one bewick_cre from $lib"

} message]} {
  fail "$title: could not read the hand-off: $message"
  finish
}

# Layout: macro size and pins, at SS
if {$corner eq "SS"} {
  if {[catch {
    set master [[ord::get_db] findMaster bewick_cre]
    if {$master eq "NULL" || $master eq ""} {
      error "$lef has no macro bewick_cre"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign [def_die $::env(HANDOFF_DEF)] die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]

    # Compare the macro with the die
    set size_text [format "LEF macro %.3f x %.3f um, die of %s %.3f x %.3f um" \
      $width $height [file tail $::env(HANDOFF_DEF)] $die_width $die_height]
    if {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005} {
      pass "size: $size_text"
    } else {
      fail "size: $size_text"
    }

    # Check each port's pin against the pin table
    set rows [pin_table $::env(HANDOFF_PINS)]
    set row_ports [dict create]
    set row_spans [dict create]
    set width_dbu [$master getWidth]
    set height_dbu [$master getHeight]
    foreach port $ports {
      set row ""
      foreach candidate $rows {
        if {[string match [lindex $candidate 0] $port]} {
          set row $candidate
          break
        }
      }
      if {$row eq ""} {
        fail "pins: $port has no row in the pin table"
        continue
      }
      lassign $row pattern edge layer
      set mterm [$master findMTerm $port]
      if {$mterm eq "NULL" || $mterm eq ""} {
        fail "pins: $port has no LEF pin"
        continue
      }
      set boxes 0
      set on_edge 0
      set wrong_layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr boxes
          set box_layer [[$box getTechLayer] getName]
          if {$box_layer ne $layer} {
            lappend wrong_layers $box_layer
          }
          set touches [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width_dbu}] \
            south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height_dbu}]]
          if {[dict get $touches $edge]} {
            set on_edge 1
          }
          set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
          set along [expr {$along / $dbu}]
          if {[dict exists $row_spans $pattern]} {
            lassign [dict get $row_spans $pattern] low high
            dict set row_spans $pattern [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
          } else {
            dict set row_spans $pattern [list $along $along]
          }
        }
      }
      if {!$boxes} {
        fail "pins: $port has no shape in the LEF"
      } elseif {[llength $wrong_layers]} {
        fail "pins: $port is on [lsort -unique $wrong_layers], not $layer as the pin table gives"
      } elseif {!$on_edge} {
        fail "pins: $port does not reach the $edge edge that the pin table gives"
      } else {
        dict lappend row_ports $pattern $port
      }
    }
    foreach row $rows {
      lassign $row pattern edge layer
      if {![dict exists $row_ports $pattern]} {
        fail "pins: pin table row $pattern matches no correct pin of the netlist"
        continue
      }
      lassign [dict get $row_spans $pattern] low high
      set axis [expr {$edge in {west east} ? "y" : "x"}]
      set count [llength [dict get $row_ports $pattern]]
      set span [expr {$low == $high ? [format "%s %.3f um" $axis $low] : [format "%s %.3f to %.3f um" $axis $low $high]}]
      pass [format "pins: %-8s %3d %-4s on the %s edge on %s, %s" $pattern $count \
        [expr {$count == 1 ? "pin" : "pins"}] $edge $layer $span]
    }

    # Check the LEF has no pin beyond the netlist's ports and supplies
    set extra {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        lappend supplies "$name on [join [lsort -unique $layers] {, }]"
      } elseif {$name ni $ports} {
        lappend extra $name
      }
    }
    if {[llength $extra]} {
      fail "pins: the LEF has pins that the netlist lacks: [join $extra {, }]"
    } elseif {[llength $supplies] != 2} {
      fail "pins: the LEF should have one power and one ground pin, found [llength $supplies]"
    } else {
      pass "pins: no pin beyond the netlist's ports, supplies [join $supplies {; }]"
    }
  } message]} {
    fail "layout: could not check: $message"
  }
}

# Timing arcs of each port
set port_clock [dict create]
if {[catch {
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    set to [[$arc_set to] name]
    dict lappend arcs $to [list $role $from]
  }
  set clock_pins {}
  dict for {to entries} $arcs {
    foreach arc $entries {
      lassign $arc role from
      if {$role in {setup hold recovery removal {Reg Clk to Q}} && $from in $ports && $from ni $clock_pins} {
        lappend clock_pins $from
      }
    }
  }
  if {![llength $clock_pins]} {
    error "$lib has no check or clock-to-output arc from a port of the netlist"
  }

  foreach declaration $declarations {
    lassign $declaration direction name
    set bits [port_bits $declaration]
    set label [expr {[llength $bits] > 1 ? "$name\[[lindex $declaration 2]:[lindex $declaration 3]\]" : $name}]
    set problems {}
    set unread {}
    set held {}
    set untimed {}
    set clocks {}
    set kinds {}
    foreach bit $bits {
      set liberty_port [$cell find_liberty_port $bit]
      if {$liberty_port eq "NULL" || $liberty_port eq ""} {
        lappend problems "$bit has no Liberty pin"
        continue
      }
      set roles {}
      set froms {}
      if {[dict exists $arcs $bit]} {
        foreach arc [dict get $arcs $bit] {
          lassign $arc role from
          lappend roles $role
          if {$role ni {{min clock tree path} {max clock tree path}}} {
            lappend froms $from
          }
        }
      }
      set froms [lsort -unique $froms]

      # Clock pins carry their tree
      if {$bit in $clock_pins} {
        if {{min clock tree path} in $roles && {max clock tree path} in $roles} {
          lappend kinds "clock tree path"
        } else {
          lappend problems "clock $bit has no min and max clock tree path"
        }
        continue
      }

      # Ports without arcs: unread, held by case analysis, or scan ports held in functional mode
      if {![llength $froms]} {
        if {$bit in $::unread_inputs} {
          lappend unread $bit
        } elseif {[matches_any $bit $::held_ports]} {
          lappend held $bit
        } elseif {$mode eq "func" && [matches_any $bit $::inserted_ports]} {
          lappend untimed $bit
        } else {
          lappend problems "$bit has no timing arc"
        }
        continue
      }
      set strangers {}
      foreach from $froms {
        if {$from ni $clock_pins} {
          lappend strangers $from
        }
      }
      if {[llength $strangers]} {
        lappend problems "$bit has arcs from [join $strangers {, }], which is no clock"
        continue
      }
      lappend clocks {*}$froms
      dict set port_clock $bit $froms

      # Inputs need setup and hold, resets setup or recovery
      if {$direction eq "input"} {
        set has_setup [expr {"setup" in $roles || "recovery" in $roles}]
        set has_hold [expr {"hold" in $roles || "removal" in $roles}]
        if {$bit in $::reset_ports} {
          if {$has_setup} {
            lappend kinds [expr {$has_hold ? "setup and hold" : "setup, no hold (asynchronous reset)"}]
          } else {
            lappend problems "reset $bit has no setup or recovery arc"
          }
        } elseif {$has_setup && $has_hold} {
          lappend kinds "setup and hold"
        } else {
          lappend problems "$bit lacks [expr {$has_setup ? {a hold} : {a setup}}] arc"
        }
      } elseif {"Reg Clk to Q" in $roles} {
        lappend kinds "clock to output"
      } else {
        lappend problems "output $bit has no clock-to-output arc"
      }
    }

    set summary [join [lsort -unique $kinds] ", "]
    set clocks [lsort -unique $clocks]
    if {[llength $clocks]} {
      append summary " to [join $clocks { and }]"
    }
    if {[llength $unread]} {
      note "arcs: $label: [llength $unread] unread inputs listed in the configuration have no arcs: [join $unread { }]"
      append summary ", [llength $unread] unread"
    }
    if {[llength $held]} {
      note "arcs: $label: held by case analysis in both modes, so it has no arc and a top level must keep it static"
      append summary ", [llength $held] held by case analysis"
    }
    if {[llength $untimed]} {
      note "arcs: $label: [llength $untimed] scan ports are constant in functional mode (scan_en = 0), and timed by the shift models"
      append summary ", [llength $untimed] constant in functional mode"
    }
    set summary [string trimleft $summary ", "]
    if {[llength $problems]} {
      foreach problem $problems {
        fail "arcs: $problem"
      }
    } else {
      pass [format "arcs: %-16s %3d %-6s %s" $label [llength $bits] $direction $summary]
    }
  }
} message]} {
  fail "arcs: could not check: $message"
}

# Port budgets at SS
# A top level may balance the block's clock pin anywhere within the model's clock tree paths.
# An input leaves the outside P - U - S - Lmax and an output P - U - (C - Lmin), with P the
# period, U the setup uncertainty, S the setup time, C the clock to output at the budget's load
# and L the model's rise clock tree path.
if {$corner eq "SS"} {
  if {[catch {
    set trees [dict create]
    foreach clock $clock_pins {
      set entry [clock_entry $clock]
      if {$entry eq "-"} {
        error "no \[\[timing.clock\]\] entry for $clock in mode $mode"
      }
      lassign $entry period uncertainty
      set low [tree_path $lib $clock min]
      set high [tree_path $lib $clock max]
      dict set trees $clock [list $period $uncertainty $low $high]
      create_clock -name $clock -period $period [get_ports $clock]
      set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
      note [format "budget: %s period %s ps, setup uncertainty %s ps, clock tree path %s to %s ps" \
        $clock [ps $period] [ps $uncertainty] [ps $low] [ps $high]]
    }

    # Constrain each clocked port by its share
    set budgeted [dict create]
    dict for {port clock} $port_clock {
      set direction [dict get $port_direction $port]
      if {[llength $clock] != 1} {
        fail "budget: $port has arcs to [join $clock { and }], and a share counts from one clock"
        continue
      }
      if {$port in $::reset_ports} {
        note "budget: $port is an asynchronous reset, bounded inside the block, and has no share"
        continue
      }
      set entry [budget_entry $port $direction]
      if {$entry eq "-"} {
        fail "budget: $port has no $direction share in mode $mode"
        continue
      }
      lassign $entry pattern share
      set share [expr {$share * 1000.0}]
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max $share [get_ports $port]
      } else {
        set_output_delay -clock $clock -max $share [get_ports $port]
        set load [budget_entry $port load]
        if {$load ne "-"} {
          set_load [lindex $load 1] [get_ports $port]
        }
      }
      dict lappend budgeted [list $pattern $direction $clock $share] $port
    }

    # Find the worst port of each share and what it leaves outside
    # OpenSTA takes the clock tree path into the check, Lmin for capture and Lmax for launch,
    # so its slack at an ideal clock is the outside's room minus the share plus (Lmax - Lmin).
    dict for {key group} $budgeted {
      lassign $key pattern direction clock share
      lassign [dict get $trees $clock] period uncertainty low high
      set worst ""
      foreach port $group {
        set object [expr {$direction eq "input" ? [get_pins u_block/$port] : [get_ports $port]}]
        set slack [get_property $object slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
          fail "budget: $port has no timed path to $clock"
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list $port $slack]
        }
      }
      if {$worst eq ""} continue
      lassign $worst port slack
      set room [expr {$share + $slack - ($high - $low)}]
      if {$direction eq "input"} {
        set setup [expr {$period - $uncertainty - $low - $share - $slack}]
        set text [format "%s - %s - %s - %s = %s ps" [ps $period] [ps $uncertainty] [ps $setup] [ps $high] [ps $room]]
        set text "setup [ps $setup] ps at $port, outside $text"
      } else {
        set output [expr {$period - $uncertainty - $share + $high - $slack}]
        set text [format "%s - %s - (%s - %s) = %s ps" [ps $period] [ps $uncertainty] [ps $output] [ps $low] [ps $room]]
        set text "clock to output [ps $output] ps at $port, outside $text"
      }
      set count [llength $group]
      set line [format "budget: %-8s %-6s %3d %-5s on %s, %s, share %s ps" $pattern $direction $count \
        [expr {$count == 1 ? "port" : "ports"}] $clock $text [ps $share]]
      if {$room >= $share} {
        pass $line
      } else {
        fail $line
      }
    }
  } message]} {
    fail "budget: could not check: $message"
  }
}

finish
