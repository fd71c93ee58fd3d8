# Bewick-CRE scan stitching

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/4_place.odb
load_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port behind a pin
# Walks from the net up through clock gates, buffers and inverters. Returns the port
# name, or an empty string if the walk meets any other driver.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan multiplexer ahead of a flop, or NULL
proc scan_mux {flop} {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_scan_mux [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Scan input pin of a scan flop
proc scan_input {flop} {
  set mux [scan_mux $flop]
  if {$mux ne "NULL"} {
    return [$mux findITerm A2]
  }
  return [$flop findITerm SI]
}

# Sort the scan flops by clock domain
# The write guard's flops count with their scan multiplexers. Its second stage is left out here
# and follows the first on the chain, so the first stage, a synchronizer's, feeds nothing else.
set domains [dict create clk {} pclk {}]
set port_of_net [dict create]
set guard_first ""
set guard_second ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [scan_mux $inst] ne "NULL"} {
    if {[string match u_write_guard.stage_1* [$inst getName]]} {
      set guard_first $inst
    } elseif {[string match u_write_guard.write_allow* [$inst getName]]} {
      set guard_second $inst
      continue
    } else {
      error "[$inst getName] has a scan multiplexer but is no write guard stage"
    }
  } elseif {![string match SDF* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $port_of_net $net_name]} {
    dict set port_of_net $net_name [source_port $clock_net]
  }
  set port [dict get $port_of_net $net_name]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict lappend domains $port [list $inst]
}
if {$guard_first eq "" || $guard_second eq ""} {
  error "write guard stages with scan multiplexers not found"
}
set position [lsearch -exact [dict get $domains clk] [list $guard_first]]
if {$position < 0} {
  error "[$guard_first getName] is not clocked from clk"
}
dict set domains clk [lreplace [dict get $domains clk] $position $position [list $guard_first $guard_second]]
puts [format "scan: %d clk flops, %d pclk flops" \
  [expr {[llength [dict get $domains clk]] + 1}] [llength [dict get $domains pclk]]]

# Order flops along a serpentine path
# Bands of ten rows are walked west to east and back, so consecutive flops are neighbours and
# each chain cut from the path covers a compact strip. An element of the path is one flop, or
# the write guard's two stages in order.
set band_height [expr {5.4 * $dbu}]
proc serpentine {elements band_height} {
  set keyed {}
  foreach element $elements {
    lassign [[lindex $element 0] getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $element]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Cut the clk path into 15 chains
set chains {}
set clk_path [serpentine [dict get $domains clk] $band_height]
set clk_chain_count 15
set total [llength $clk_path]
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set first [expr {$chain * $total / $clk_chain_count}]
  set last [expr {($chain + 1) * $total / $clk_chain_count - 1}]
  lappend chains [lrange $clk_path $first $last]
}
lappend chains [serpentine [dict get $domains pclk] $band_height]

# Keep synchronizer first stages off the chain ends
# A chain that ended on one would put a possibly metastable bit on scan_out. The nearest element
# before it that does not end on a first stage moves to the end instead.
proc is_first_stage {element} {
  return [string match {*u_sync*stage_1*} [[lindex $element end] getName]]
}
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position > 0 && [is_first_stage [lindex $chain $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set end [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $end
  }
  lappend fixed [concat {*}$chain]
}
set chains $fixed

# Free the port net from the tie cell behind its output buffer
proc free_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      return $net
    }
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      foreach tie_iterm [$tie_net getITerms] {
        set tie [$tie_iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
          break
        }
      }
      return $input
    }
    error "[$bterm getName] is driven by [$inst getName] ($master)"
  }
  return $net
}

# Stitch the chains
# SDFH has QN only, so each flop shifts in the complement of the one before it.
set chain_file [open $flow_out/scan_chains.txt w]
set scan_en_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set length 0
  set last_xy ""
  foreach flop $flops {
    set si [scan_input $flop]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file [format "%d %d %s %d" $chain $position [$flop getName] [expr {$position % 2}]]
    set xy [$flop getLocation]
    if {$last_xy ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
    incr position
  }
  # Gate the chain end with scan_en
  # The last flop of a chain holds data and has no reset, so scan_out would carry an unknown
  # value after reset in functional mode. The gate holds it low there, as the RTL ties it.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_box [$out_bterm getBBox]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated
  $gate setLocation [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
  $gate setPlacementStatus PLACED
  set previous $gated

  set target [free_output $out_bterm]
  if {[string match *dbITerm* $target]} {
    $target connect $previous
  } else {
    foreach bterm [$target getBTerms] {
      $bterm connect $previous
    }
    odb::dbNet_destroy $target
  }
  puts [format "scan: chain %2d, %4d flops, %s to %s, %.0f um between flops" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] [expr {double($length) / $dbu}]]
}
close $chain_file

# Check scan enable reaches every flop
# A scan multiplexer takes scan_en on A1 and its complement on B1.
set off_enable 0
foreach chain $chains {
  foreach flop $chain {
    set mux [scan_mux $flop]
    set pins [expr {$mux eq "NULL" ? [list [$flop findITerm SE]] : [list [$mux findITerm A1] [$mux findITerm B1]]}]
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        incr off_enable
      }
    }
  }
}
if {$off_enable} {
  error "$off_enable scan enable pins are off scan_en"
}

# Buffer the scan inputs beside their pins
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
}

# Repair the new wires and the scan enable tree
# Case analysis holds scan_en at 0 in the functional SDC, and repair_design leaves a constant
# net alone. It is released here so the enable's 7,000 loads get a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

report_cell_mix "after scan stitching"
write_db $flow_out/5_1_scan.odb
