# Bewick-CRE routed repair

source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/eco_common.tcl
read_db $flow_out/6_final.odb
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner ss $flow_out/6_final.spef
read_spef -corner ff $flow_out/6_final.spef

# Hold margin
# A margin above 0 ps, given to a copy only, makes the stage repair hold up to it with buffers
# and route them, so that the cost of a routed repair can be measured on a block that needs none.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]

# Count what is left
# The slack commands answer in seconds, so they are scaled to ps.
proc report_violations {title} {
  global hold_margin
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $title $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < $hold_margin || $electrical > 0}]
}
# Write the database unchanged in wires, when nothing is left to repair
proc finish_without_routing {} {
  global flow_out
  close [open $flow_out/6_eco_ndr_routed.txt w]
  write_db $flow_out/6_eco.odb
  write_def $flow_out/6_eco.def
  file copy -force $flow_out/6_final.spef $flow_out/6_eco.spef
  exit
}
# Setup room
# The release keeps 10 ps of setup at every endpoint for a later metal-only change, so a path
# below that is repaired by threshold voltage below, though only a real miss gets buffers.
set setup_target 10.0
set violated [report_violations "before repair"]
if {!$violated && [sta::worst_slack_cmd max] * 1e12 >= $setup_target} {
  puts "eco: nothing to repair"
  finish_without_routing
}

# Swap threshold-voltage flavours in place
# An LVT cell and its SLVT twin share their layout but for the implant, so a swap between them
# needs no new wire, only a new GDS. Run 12 missed hold by 3.3 ps at three address pins of one
# master RAM, and repairing them with buffers meant routing the whole block again. For each
# hold miss, a cell that only the capture clock passes through may go to SLVT (an earlier
# capture edge), and one that only the launch side passes through, clock or data, may go to
# LVT (a later arrival). Cells nearest the endpoint are tried first, since they reach the
# fewest other paths. A swap stays only if it lowers the hold shortfall below the margin
# without a new slew or capacitance violation, and leaves setup slack at 10 ps or more (or
# where it was, if lower); otherwise it is undone.
# Times are in ps, the unit of the constraints; a path end reports its slack in seconds.
set swap_margin 2.5
set swap_setup_floor 10.0
proc hold_shortfall {margin} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr {$total + $margin - [$path_end slack] * 1e12}]
  }
  return $total
}
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
# Cells along a path, the one nearest the endpoint first
proc path_cells {path} {
  set names {}
  foreach pin [lreverse [$path pins]] {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}
proc vt_twin {master_name to} {
  if {$to eq "SL"} {
    set twin [regsub {_L$} $master_name _SL]
  } else {
    set twin [regsub {_SL$} $master_name _L]
  }
  if {$twin eq $master_name || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
proc swap_vt_for_hold {margin setup_floor} {
  set block [ord::get_db_block]
  set setup_floor [expr {min($setup_floor, [sta::worst_slack_cmd max] * 1e12)}]
  set swaps 0
  set tried [dict create]
  set electrical [electrical_violations]
  set shortfall [hold_shortfall $margin]
  while {$shortfall > 0} {
    set progress 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set launch [path_cells [$path_end path]]
      set capture [path_cells [$path_end target_clk_path]]
      # Candidates nearest the endpoint first
      set candidates {}
      foreach name $capture {
        if {[lsearch -exact $launch $name] < 0} {
          lappend candidates [list $name SL]
        }
      }
      foreach name $launch {
        if {[lsearch -exact $capture $name] < 0} {
          lappend candidates [list $name L]
        }
      }
      foreach candidate $candidates {
        lassign $candidate name to
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name] || [[$inst getMaster] isBlock]} {
          continue
        }
        set old [[$inst getMaster] getName]
        set twin [vt_twin $old $to]
        if {$twin eq ""} {
          continue
        }
        replace_cell $name $twin
        set new_shortfall [hold_shortfall $margin]
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$new_shortfall < $shortfall - 0.05 && $setup >= $setup_floor &&
            [electrical_violations] <= $electrical} {
          puts [format "eco: %s from %s to %s, hold shortfall %.1f -> %.1f ps" \
            $name $old $twin $shortfall $new_shortfall]
          set shortfall $new_shortfall
          incr swaps
          set progress 1
          break
        }
        replace_cell $name $old
      }
      if {$progress} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  puts [format "eco: %d threshold-voltage swaps, hold shortfall below %.1f ps now %.1f ps" \
    $swaps $margin $shortfall]
  return $swaps
}

# Swap data cells of setup misses to SLVT in place
# A routed repair with buffers or new sizes routes the whole block again, and on release 2.0's
# layout it changed 682 of 686 held clock nets and cost 21.6 ps of setup (make eco-cost, run 26),
# which 833 ps does not leave. A setup miss is therefore first repaired like a hold miss, by
# threshold voltage alone: for each path under the target, each LVT cell of its data path that
# is not a register and drives no clock net goes to its SLVT twin, nearest the endpoint first.
# A swap stays only if it raises the worst setup slack, keeps the worst hold slack at or above
# the lower of the swap margin and its value before, and adds no slew or capacitance violation;
# otherwise it is undone.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc swap_vt_for_setup {target hold_margin} {
  set block [ord::get_db_block]
  set hold_floor [expr {min($hold_margin, [sta::worst_slack_cmd min] * 1e12)}]
  set electrical [electrical_violations]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set swaps 0
  set tried [dict create]
  while {$setup < $target} {
    set progress 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $target \
                        -group_path_count 100 -endpoint_path_count 1] {
      foreach name [path_cells [$path_end path]] {
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
            [drives_clock $inst]} {
          continue
        }
        set old [[$inst getMaster] getName]
        set twin [vt_twin $old SL]
        if {$twin eq ""} {
          continue
        }
        replace_cell $name $twin
        set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$new_setup > $setup + 0.05 && $hold >= $hold_floor && [electrical_violations] <= $electrical} {
          puts [format "eco: %s from %s to %s, worst setup %.1f -> %.1f ps" $name $old $twin $setup $new_setup]
          set setup $new_setup
          incr swaps
          set progress 1
          break
        }
        replace_cell $name $old
      }
      if {$progress} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  puts [format "eco: %d threshold-voltage swaps for setup, worst setup %.1f ps (target %.1f ps)" \
    $swaps $setup $target]
  return $swaps
}
if {$hold_margin == 0} {
  set swaps [swap_vt_for_setup $setup_target $swap_margin]
  incr swaps [swap_vt_for_hold $swap_margin $swap_setup_floor]
  if {![report_violations "after the threshold-voltage swaps"]} {
    puts "eco: repaired without routing"
    finish_without_routing
  }
}

# Remember every cell's place and master, and the fill
lassign [eco_snapshot] before fill

# Repair with incremental routing
# The fill comes out first, because repair counts it against the utilization limit.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_hold [expr {$hold_margin > 0 ? $hold_margin : 5}] 75

# Place the new and resized cells, then route them
# The padding of the earlier stages is dropped, because fill now abuts every routed cell.
set restored [eco_restore_fill $before $fill]
set_placement_padding -global -left 0 -right 0
eco_legalize $before $restored
eco_plain_fill
set dropped [eco_drop_wires $before]

# Route only the dropped nets
# Routed with every net a signal net, the router also rips up and reroutes nets that the repair
# did not touch, clock trunks among them (on release 2.0's layout it changed 682 of 686 held
# clock nets). Every other net is therefore held as fixed wires while the dropped nets are
# routed in sessions of their own (eco_route), and a held net that the router leaves a marker
# against is routed again in the next round. Every clock net keeps its non-default rule, and
# those routed again are listed.
global_route -end_incremental
set handle [open $flow_out/6_eco_dropped.txt w]
puts $handle [join $dropped "\n"]
close $handle
eco_route 6_eco
set ndr_routed {}
foreach name [lsort -unique [split [string trim [read_file $flow_out/6_eco_routed.txt]]]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    lappend ndr_routed $name
  }
}
puts "eco: [llength $ndr_routed] clock nets routed with their rule"
set handle [open $flow_out/6_eco_ndr_routed.txt w]
puts $handle [join $ndr_routed "\n"]
close $handle
