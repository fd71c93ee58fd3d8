# Bewick-CRE clock tree

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/5_1_scan.odb
load_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the memory clock gates by their macro sinks
# Each of the 18 memory clock pins has a gate of its own, which must drive that pin alone.
set memory_gate_count 18
set memory_gates [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set macro_pins {}
  set other_sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      incr other_sinks
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  if {[llength $macro_pins] != 1 || $other_sinks != 0} {
    error "cts: gate [$gate getName] drives [llength $macro_pins] memory clock pins and $other_sinks other pins"
  }
  dict set memory_gates $gate [lindex $macro_pins 0]
}
puts "cts: [dict size $memory_gates] memory clock gates found"
if {[dict size $memory_gates] != $memory_gate_count} {
  error "cts: [dict size $memory_gates] memory clock gates found, $memory_gate_count expected"
}

# Stop on a macro clocked straight from clk
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on clk without a gate"
  }
}

# Give each memory gate a strong output stage at its macro's clock pin
# A bare ICGx1 drives the 25 fF pin with a 325 ps transition at SS. ICGx6p67DC gives 40 ps and
# 53 ps there, against 44 ps and 38 ps of the BUFx12 leaf driver that it replaces. ICG cells
# stay dont-use for every other step, so nothing sizes these 18 back down.
set memory_gate_master [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_L]
dict for {gate pin} $memory_gates {
  $gate swapMaster $memory_gate_master
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {round(1.0 * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set gate_x [expr {[$macro_box xMin] - $gap - [$memory_gate_master getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $gap}]
  }
  $gate setLocation $gate_x [expr {$pin_y - [$memory_gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

# Take the memory gates off the core clock
# The tree builder would give them and their macros a tree of their own, clocked well before
# the flops. They are joined to the register tree once it is built instead.
dict for {gate pin} $memory_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [dict size $memory_gates] memory clock gates taken off clk and placed at their pins"

# Split a list of sink pins into clusters by location
# Each cut is at the median across the longer side, until a cluster holds max_size pins.
proc split_sinks {iterms max_size} {
  if {[llength $iterms] <= $max_size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
    [split_sinks [lrange $sorted $half end] $max_size]]
}

# Mean location of a cluster's cells
proc cluster_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clone the clock gates for each leaf cluster
# A gate with hundreds of registers behind it would get a deep subtree of its own, and the
# subtrees of large and small gates could not be balanced. With one clone for each cluster of
# up to 24 registers, every gate stands where a leaf buffer would.
set cluster_size 24
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $memory_gates $gate]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_sinks $sinks $cluster_size]
  $gate setLocation {*}[cluster_center [lindex $clusters 0]]
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set leaf_net [odb::dbNet_create $block "[$gated_net getName]_leaf_$index"]
    $leaf_net setSigType CLOCK
    [$clone findITerm GCLK] connect $leaf_net
    foreach iterm [lindex $clusters $index] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $clone setLocation {*}[cluster_center [lindex $clusters $index]]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "cts: $clones clock gate clones"
detailed_placement

# Build the trees for clk and pclk
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Give the clock rule the layers' own spacing on M1 to M3
# Read back from a routed database, the rule's double spacing is applied to the tapered vias at
# the clock pins (1,618 router markers on release 1.0's layout, make route-reload), which held
# clock nets from every routed repair. The tree's wires run on M4 and above, where the rule
# keeps its double spacing.
set tech [[ord::get_db] getTech]
set relaxed 0
foreach rule [$block getNonDefaultRules] {
  foreach layer_name {M1 M2 M3} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
      incr relaxed
    }
  }
}
puts "cts: [llength [$block getNonDefaultRules]] clock rules, $relaxed of their M1 to M3 layer rules given the layer's spacing"

# Keep the registers off the trunk
# In run 15 the tree builder hung two registers straight on a level-3 buffer whose net also
# feeds seven leaf buffers; the farther register sat 65 um from it, and its clock pin slewed
# 69.3 ps at TT against the 60 ps limit, while no register on a leaf net passed 28 ps. Each
# register whose clock net also drives buffers or gates gets a leaf buffer of its own, halfway
# between the trunk buffer and the register, so that both halves of the wire stay short.
set trunk_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_loads
    } else {
      lappend registers $iterm
    }
  }
  if {$tree_loads == 0 || [llength $registers] == 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: clock net [$net getName] drives registers and buffers from a port"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set inst_name [[$iterm getInst] getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins "$inst_name/[[$iterm getMTerm] getName]"] \
      -location [list [expr {($driver_x + $pin_x) / 2.0 / $dbu}] [expr {($driver_y + $pin_y) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_trunk_$trunk_registers -net_name clknet_trunk_$trunk_registers
    puts [format "cts: %s taken off trunk net %s (%.1f um from %s)" $inst_name [$net getName] \
      [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}] [[$driver getInst] getName]]
    incr trunk_registers
  }
}
puts "cts: $trunk_registers registers taken off trunk nets"

# Clock gate on the clk tree nearest a point
proc nearest_gate {x y skip} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $skip $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Hang each memory gate on the register tree
# Each memory gate is fed from the net that clocks the nearest register gate, so it stands level
# with the gates, where release 1.1 had its macro's leaf driver. The gated flops that drive the
# memories are then clocked about one gate delay after the memory pins, which keeps hold
# buffers off the macro inputs. The ungated registers run later still, behind the tree
# builder's delay buffers.
dict for {gate pin} $memory_gates {
  lassign [$gate getLocation] gate_x gate_y
  set feed_gate [nearest_gate $gate_x $gate_y $memory_gates]
  if {$feed_gate eq ""} {
    error "cts: no clock gate on clk near [$gate getName]"
  }
  set feed [[$feed_gate findITerm CLK] getNet]
  [$gate findITerm CLK] connect $feed
  puts [format "cts: %s for %s/%s on %s beside gate %s" [$gate getName] [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$feed getName] [$feed_gate getName]]
}
detailed_placement

# Fix the spare flops in place
# The tree builder needs them free until now. They stay off the dont-touch list, because hold
# repair then fails on a chain net that ends at one (RSZ-3009, no load left to buffer).
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops fixed"

# Time with the built tree
# Scan enable is released, so the chains' flop-to-flop paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
tighten_scan_hold
estimate_parasitics -placement

# Clock pins of the flops and macros below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF|fake)} $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival at a clock pin
proc late_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Remove the delay buffers that sit ahead of the latest branches only
# The level balancing of the tree builder can put a delay buffer ahead of a branch that is
# already among the latest. In run 35 delaybuf_0 fed one table row gate's 63 flops, clocked at
# up to 296.9 ps at SS against 271.2 ps for every other flop, which took the skew over flops and
# memory pins to 98.4 ps against the limit of 80. A delay buffer whose sinks all arrive within
# 20 ps of the latest clk pin is taken out, and its loads join its input net.
set clk_sinks [clock_sinks [[$block findBTerm clk] getNet]]
set trim_window 20.0
set trimmed 0
foreach pass {1 2 3} {
  set arrivals {}
  foreach iterm $clk_sinks {
    lappend arrivals [late_arrival $iterm]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "cts: clk pins %.1f to %.1f ps before trim pass %d, skew %.1f ps" $earliest $latest $pass \
    [expr {$latest - $earliest}]]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set sinks [clock_sinks $output]
    set first 1e9
    foreach iterm $sinks {
      set first [expr {min($first, [late_arrival $iterm])}]
    }
    if {[llength $sinks] == 0 || $first < $latest - $trim_window} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    puts [format "cts: %s removed, %d sinks from %.1f ps" [$inst getName] [llength $sinks] $first]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  incr trimmed $removed
  if {$removed == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $trimmed delay buffers removed from the latest branches"
report_slack "cts: before repair"
report_cell_mix "after clock tree"

# Repair setup at SS, then hold at FF
# The setup margin is 15 ps, because global routing read about 20 ps less than placement wires
# after the tree (run 33's first trial).
# The hold margins are 12 ps at the flops and 23 ps at the macro pins, because the placement
# estimate read up to 8.4 ps and 19.1 ps more hold there than the sign-off extraction in run 13.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
tighten_macro_hold 11
repair_hold 12 70
detailed_placement
check_placement -verbose

# Report the tree and the slack
estimate_parasitics -placement
report_stage $flow_out/reports/5_2_cts.rpt
report_clock_skew -setup
report_slack "cts: after repair"
report_cell_mix "after timing repair"

write_db $flow_out/5_2_cts.odb
