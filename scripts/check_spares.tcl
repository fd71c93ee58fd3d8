# Spare islands and ID cells

foreach name {CHECK_DB CHECK_SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_spares: FAIL: $name not set"
    exit 1
  }
}
set db_file $::env(CHECK_DB)
set chain_file $::env(CHECK_SCAN_CHAINS)
set fault [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "1"}]
foreach file [list $db_file $chain_file] {
  if {![file exists $file]} {
    puts "check_spares: FAIL: $file missing"
    exit 1
  }
}

puts "check_spares: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Count failures by kind
# Only the first few of each kind are printed, because one flow fault repeats on every island.
set failures [dict create]
proc fail {kind message} {
  global failures
  dict incr failures $kind
  set count [dict get $failures $kind]
  if {$count <= 3} {
    puts "check_spares: FAIL: $message"
  } elseif {$count == 4} {
    puts "check_spares: further $kind failures are counted only"
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [expr {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Port behind a pin
# Walks up from the net through cells whose master matches the pattern, and returns the port's
# name, or an empty string if the walk meets any other driver.
proc source_port {net pattern} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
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
    if {![regexp $pattern $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Read the scan chain list
set chain_of [dict create]
set line_number 0
set list_file [open $chain_file]
while {[gets $list_file line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} {
    continue
  }
  if {![regexp {^\s*(\d+)[\s,]+(\d+)[\s,]+(\S+)[\s,]+([01])\s*$} $line -> chain position name inverted]} {
    puts "check_spares: FAIL: $chain_file:$line_number: unparsed line '[string trim $line]'"
    exit 1
  }
  dict set chain_of $name $chain
}
close $list_file
puts "check_spares: [dict size $chain_of] flops in $chain_file"

# Gather the islands by name
set masters [dict create \
  flop_0 SDFHx1 flop_1 SDFHx1 tie TIELOx1 inv_0 INVx2 inv_1 INVx2 nand_0 NAND2x1 nand_1 NAND2x1 \
  nor_0 NOR2x1 nor_1 NOR2x1 buf BUFx4 aoi22 AOI22x1 oai22 OAI22x1 xor XOR2x1 ao22 AO22x1]
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d{2,})_(.+)$} [$inst getName] -> island role]} {
    continue
  }
  if {![dict exists $masters $role]} {
    fail name "[$inst getName] is named as a spare but $role is no spare role"
    continue
  }
  dict set islands $island $role $inst
}
set island_names [lsort -dictionary [dict keys $islands]]
if {[llength $island_names] < 2} {
  puts "check_spares: FAIL: [llength $island_names] spare islands in $db_file"
  exit 1
}
puts "check_spares: [llength $island_names] islands found"

# Move one gate input onto the next island's tie net
# The fault input is made in memory, so the database file stays as it was.
if {$fault} {
  set first [lindex $island_names 0]
  set other [lindex $island_names 1]
  set gate [dict get $islands $first nand_0]
  set input [$gate findITerm A]
  set own_net [$block findNet ${first}_tie_low]
  set other_net [$block findNet ${other}_tie_low]
  if {$input eq "NULL" || $own_net eq "NULL" || $other_net eq "NULL"} {
    puts "check_spares: FAIL: fault input not made, ${first}_nand_0/A or a tie net missing"
    exit 1
  }

  # Lift dont_touch for the move, which the database refuses otherwise
  foreach object [list $gate $own_net $other_net] {
    $object setDoNotTouch 0
  }
  $input disconnect
  $input connect $other_net
  foreach object [list $gate $own_net $other_net] {
    $object setDoNotTouch 1
  }
  puts "check_spares: fault: ${first}_nand_0/A moved onto ${other}_tie_low"
}

# Macros and bank channels
# The channels are found as the flow finds them: each bank row has one at the west edge of the
# core, one between its pairs and one east of its last pair, all as wide as the first.
set macro_boxes {}
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_boxes [box_of $inst]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    dict lappend bank_rows [lindex [box_of $inst] 1] [box_of $inst]
  }
}
set channels {}
dict for {row_y row_banks} $bank_rows {
  set row_banks [lsort -integer -index 0 $row_banks]
  set y0 [lindex $row_banks 0 1]
  set y1 [lindex $row_banks 0 3]
  set width [expr {[lindex $row_banks 0 0] - [$core xMin]}]
  set edges [list [$core xMin]]
  foreach bank $row_banks {
    lappend edges [lindex $bank 0] [lindex $bank 2]
  }
  lappend edges [expr {[lindex $edges end] + $width}]
  foreach {x0 x1} $edges {
    if {$x1 - $x0 > $dbu} {
      lappend channels [list $x0 $y0 $x1 $y1]
    }
  }
}
puts "check_spares: [llength $macro_boxes] macros, [llength $channels] bank channels"
if {[llength $channels] != 6} {
  fail channel "[llength $channels] bank channels found, expected 6"
}

# Check each island
set island_size [expr {8 * $dbu}]
set island_centres [dict create]
set island_clocks [dict create]
set spare_area 0.0
set counts [dict create flop 0 tie 0 gate 0]
foreach island $island_names {
  set cells [dict get $islands $island]
  foreach role [dict keys $masters] {
    if {![dict exists $cells $role]} {
      fail {island role} "$island has no $role"
    }
  }

  # Check masters, status and the island's outline
  set outline ""
  dict for {role inst} $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne "[dict get $masters $role]_ASAP7_75t_L"} {
      fail master "$name is $master, expected [dict get $masters $role]_ASAP7_75t_L"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail placement "$name is [$inst getPlacementStatus], not FIRM"
    }
    # Flops are kept off the dont-touch list, because hold repair fails on a chain net that
    # ends at one, so only gates and ties are checked for it.
    if {![string match flop_* $role] && ![$inst isDoNotTouch]} {
      fail dont_touch "$name is not dont_touch"
    }
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        fail supply "$name/$supply is not on the $supply net"
      }
    }
    set box [box_of $inst]
    foreach macro $macro_boxes {
      if {[overlaps $box $macro]} {
        fail {macro overlap} "$name overlaps a macro"
      }
    }
    foreach channel $channels {
      if {[overlaps $box $channel]} {
        fail channel "$name lies in the bank channel at ([um [lindex $channel 0]], [um [lindex $channel 1]]) um"
      }
    }
    if {$outline eq ""} {
      set outline $box
    } else {
      set outline [list [expr {min([lindex $outline 0], [lindex $box 0])}] [expr {min([lindex $outline 1], [lindex $box 1])}] \
        [expr {max([lindex $outline 2], [lindex $box 2])}] [expr {max([lindex $outline 3], [lindex $box 3])}]]
    }
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    dict incr counts [expr {[string match flop_* $role] ? "flop" : ($role eq "tie" ? "tie" : "gate")}]
  }
  lassign $outline x0 y0 x1 y1
  if {$x1 - $x0 > $island_size || $y1 - $y0 > $island_size} {
    fail {island size} "$island spans [um [expr {$x1 - $x0}]] by [um [expr {$y1 - $y0}]] um, more than [um $island_size] um"
  }
  dict set island_centres $island [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]

  # Check the tie net stays within the island
  if {![dict exists $cells tie]} {
    continue
  }
  set tie_pin [[dict get $cells tie] findITerm L]
  if {$tie_pin eq "NULL" || [$tie_pin getNet] eq "NULL"} {
    fail {tie net} "${island}_tie drives no net"
    continue
  }
  set tie_net [$tie_pin getNet]
  if {[$tie_net getName] ne "${island}_tie_low"} {
    fail {tie net} "${island}_tie drives [$tie_net getName], not ${island}_tie_low"
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    fail {tie net} "[$tie_net getName] reaches a port"
  }
  foreach iterm [$tie_net getITerms] {
    set load [[$iterm getInst] getName]
    if {![string match ${island}_* $load]} {
      fail {tie net} "[$tie_net getName] reaches $load outside $island"
    }
    if {[$iterm isOutputSignal] && $load ne "${island}_tie"} {
      fail {tie net} "[$tie_net getName] is also driven by $load"
    }
  }

  # Check the gates: inputs tied, outputs open
  dict for {role inst} $cells {
    if {$role eq "tie" || [string match flop_* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
        fail {tie net} "$pin is not on the island tie net ${island}_tie_low (it is on $net)"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fail {gate output} "$pin drives [[$iterm getNet] getName]"
      }
    }
  }

  # Check the flops: data tied, scan enable, clock and chain
  set clocks {}
  foreach role {flop_0 flop_1} {
    if {![dict exists $cells $role]} {
      continue
    }
    set inst [dict get $cells $role]
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm D] getNet] ne $tie_net} {
      fail {tie net} "$name/D is not on the island tie net ${island}_tie_low"
    }
    set enable [source_port [[$inst findITerm SE] getNet] {^BUF}]
    if {$enable ne "scan_en"} {
      fail {scan enable} "$name/SE does not reach scan_en through buffers"
    }
    set clock [source_port [[$inst findITerm CLK] getNet] {^(BUF|INV|CKINV|ICG)}]
    if {$clock ni {clk pclk}} {
      fail clock "$name/CLK reaches neither clk nor pclk"
      continue
    }
    lappend clocks $clock
    if {![dict exists $chain_of $name]} {
      fail {scan chain} "$name is on no scan chain"
    } elseif {$clock eq "pclk" && [dict get $chain_of $name] != 15} {
      fail {scan chain} "$name is clocked by pclk but on chain [dict get $chain_of $name], not 15"
    } elseif {$clock eq "clk" && [dict get $chain_of $name] > 14} {
      fail {scan chain} "$name is clocked by clk but on chain [dict get $chain_of $name], not 0 to 14"
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fail clock "$island has flops on both clk and pclk"
  }
  dict set island_clocks $island [lindex $clocks 0]

  # List the island for the integration notes
  set chains [lsort -integer -unique [lmap role {flop_0 flop_1} {
    expr {[dict exists $cells $role] && [dict exists $chain_of [[dict get $cells $role] getName]] ?
          [dict get $chain_of [[dict get $cells $role] getName]] : -1}
  }]]
  set tie_box [[dict get $cells tie] getBBox]
  puts [format "check_spares: island %s at (%.1f, %.1f) um, flops on %s, chains %s" $island \
    [expr {[$tie_box xMin] / double($dbu)}] [expr {[$tie_box yMin] / double($dbu)}] [lindex $clocks 0] [join $chains ,]]
}
puts "check_spares: cells, tie nets, scan enable, clocks and chains of each island checked"

# Check the pclk islands stand beside the APB block
# The flow places them 6 um either side of the centroid and may move each up to 8 um to find
# room, so 15 um is allowed. The ID cells are left out of the centroid, because until the
# spare stage moves them together the idle cell of each pair lies anywhere on the die.
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && ![string match *u_id_cell* [$inst getName]]} {
    lassign [box_of $inst] x0 y0 x1 y1
    set apb_x [expr {$apb_x + ($x0 + $x1) / 2.0}]
    set apb_y [expr {$apb_y + ($y0 + $y1) / 2.0}]
    incr apb_count
  }
}
if {$apb_count == 0} {
  fail {pclk island} "no cell of u_apb found"
} else {
  set apb_x [expr {$apb_x / $apb_count}]
  set apb_y [expr {$apb_y / $apb_count}]
}
set apb_reach [expr {15 * $dbu}]
set pclk_islands {}
dict for {island clock} $island_clocks {
  if {$clock eq "pclk"} {
    lappend pclk_islands $island
  }
}
if {[llength $pclk_islands] != 2} {
  fail {pclk island} "[llength $pclk_islands] islands on pclk ($pclk_islands), expected 2"
}
foreach island $pclk_islands {
  if {$apb_count == 0} {
    break
  }
  lassign [dict get $island_centres $island] x y
  set distance [expr {hypot($x - $apb_x, $y - $apb_y)}]
  puts "check_spares: $island on pclk, [um $distance] um from the centroid of u_apb ($apb_count cells)"
  if {$distance > $apb_reach} {
    fail {pclk island} "$island is [um $distance] um from u_apb, more than [um $apb_reach] um"
  }
}

# Check an island stands at the mouth of each bank channel
# The mouth is the channel's end toward the middle of the core.
set mouth_reach [expr {5 * $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set mouth_x [expr {($x0 + $x1) / 2.0}]
  set mouth_y [expr {$y0 > $core_middle_y ? $y0 : $y1}]
  set nearest ""
  set nearest_distance 0
  dict for {island centre} $island_centres {
    set distance [expr {hypot([lindex $centre 0] - $mouth_x, [lindex $centre 1] - $mouth_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $island
      set nearest_distance $distance
    }
  }
  puts "check_spares: channel mouth at ([um $mouth_x], [um $mouth_y]) um, $nearest [um $nearest_distance] um away"
  if {$nearest_distance > $mouth_reach} {
    fail {channel mouth} "no island within [um $mouth_reach] um of the channel mouth at ([um $mouth_x], [um $mouth_y]) um"
  }
}

# Bound the distance from any cell to the nearest island
# The islands stand on a 21 um grid, so where the grid is whole no cell is more than one pitch
# from an island (Manhattan). The flow drops grid points next to the macros and in the bank
# channels, which can leave a cell up to one more pitch away. The memory clock gates in the
# gap between the master RAMs stand farther, about 45 um from the island at its open end, so
# the bound is 50 um.
set reach [expr {50 * $dbu}]
set farthest ""
set farthest_distance 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest_distance ""
  dict for {island centre} $island_centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $farthest_distance} {
    set farthest $inst
    set farthest_distance $nearest_distance
    set farthest_at "([um $x], [um $y]) um"
  }
  incr cell_count
}
if {$farthest eq ""} {
  fail reach "no standard cells to measure"
} else {
  puts "check_spares: $cell_count cells, farthest from an island [um $farthest_distance] um\
    ([$farthest getName] at $farthest_at), limit [um $reach] um"
  if {$farthest_distance > $reach} {
    fail reach "[$farthest getName] is [um $farthest_distance] um from the nearest island, more than [um $reach] um"
  }
}

# Check the ID cell pairs
set id_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_apb\.gen_id\\?\[(\d+)\\?\]\.u_id_cell\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
    dict set id_cells $bit $side $inst
  }
}
set id_masters [dict create high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L]
for {set bit 0} {$bit < 16} {incr bit} {
  set pair {}
  foreach side {high low} {
    if {![dict exists $id_cells $bit $side]} {
      fail {ID cell} "ID cell u_tie_$side of bit $bit missing"
      continue
    }
    set inst [dict get $id_cells $bit $side]
    lappend pair $inst
    if {[[$inst getMaster] getName] ne [dict get $id_masters $side]} {
      fail {ID cell} "[$inst getName] is [[$inst getMaster] getName], expected [dict get $id_masters $side]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail {ID cell} "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {![$inst isDoNotTouch]} {
      fail {ID cell} "[$inst getName] is not dont_touch"
    }
  }
  if {[llength $pair] != 2} {
    continue
  }
  lassign [lsort -integer -index 0 [lmap inst $pair {box_of $inst}]] left right
  set gap [expr {[lindex $right 0] - [lindex $left 2]}]
  if {[lindex $left 1] != [lindex $right 1] || $gap < 0 || $gap > 2 * $site_width} {
    fail {ID cell} "ID cells of bit $bit are not side by side in one row"
  }
}
puts "check_spares: [dict size $id_cells] ID bits with cells found"

# Summary
puts [format "check_spares: %d islands, %d spare cells (%d flops, %d ties, %d gates), %.2f um2" \
  [llength $island_names] [expr {[dict get $counts flop] + [dict get $counts tie] + [dict get $counts gate]}] \
  [dict get $counts flop] [dict get $counts tie] [dict get $counts gate] $spare_area]
if {[dict size $failures]} {
  dict for {kind count} $failures {
    puts "check_spares: FAIL: $count $kind [expr {$count == 1 ? "failure" : "failures"}]"
  }
  exit 1
}
puts "check_spares: PASS"
