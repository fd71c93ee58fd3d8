# Bewick-CRE spare islands and ID cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Island contents, two rows of cells
# The gates are x1 or stronger, because a spare gate drives up to about 40 um of new wire.
set spare_rows {
  {{SDFHx1 flop_0} {TIELOx1 tie} {SDFHx1 flop_1} {INVx2 inv_0} {INVx2 inv_1}}
  {{NAND2x1 nand_0} {NAND2x1 nand_1} {NOR2x1 nor_0} {NOR2x1 nor_1} {BUFx4 buf}
   {AOI22x1 aoi22} {OAI22x1 oai22} {XOR2x1 xor} {AO22x1 ao22}}
}
# Two sites between cells, because every cell keeps one site of padding on each side.
set spare_gap 2

# Macros, bank channels and other keep-outs
set macro_boxes {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the bank channels
# Each bank row has a channel at the core's west edge, one between its pairs and one east of
# its last pair, all as wide as the first.
set channels {}
set bank_rows [dict create]
foreach bank $banks {
  dict lappend bank_rows [lindex $bank 1] $bank
}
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
if {[llength $channels] != 6} {
  error "spares: found [llength $channels] bank channels, expected 6"
}
set keep_outs $channels
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc near_box {x y box margin} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

# Place the islands at the channel mouths and beside the APB block
# A mouth island stands 3 um outside the channel's open end, toward the centre of the core.
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set islands {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set y [expr {$y0 > $core_middle_y ? $y0 - 3 * $dbu : $y1 + 3 * $dbu}]
  lappend islands [list [expr {($x0 + $x1) / 2}] $y clk]
}

# Place one more at the open end of each placement blockage between macros
# The gap between the master RAMs is closed at the core's north edge.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] >= [$core yMax] - $dbu} {
    lappend islands [list $x [expr {[$box yMin] - 3 * $dbu}] clk]
  } elseif {[$box yMin] <= [$core yMin] + $dbu} {
    lappend islands [list $x [expr {[$box yMax] + 3 * $dbu}] clk]
  }
}

# Find the APB block's cells, leaving out the ID cells
set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && ![string match u_apb.gen_id* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
if {$apb_count == 0} {
  error "spares: no cell of u_apb found"
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
foreach side {-1 1} {
  lappend islands [list [expr {$apb_x + $side * 6 * $dbu}] $apb_y pclk]
}
set special $islands

# Fill the rest of the standard-cell area on a 21 um grid
# Grid points within 6 um of a macro, inside a channel or within 10 um of a mouth or APB island
# are dropped.
set pitch [expr {21 * $dbu}]
for {set x [expr {[$core xMin] + 11 * $dbu}]} {$x < [$core xMax] - 2 * $dbu} {incr x $pitch} {
  for {set y [expr {[$core yMin] + 11 * $dbu}]} {$y < [$core yMax] - 2 * $dbu} {incr y $pitch} {
    set keep 1
    foreach box $macro_boxes {
      if {[near_box $x $y $box [expr {6 * $dbu}]]} {
        set keep 0
      }
    }
    foreach box $keep_outs {
      if {[near_box $x $y $box $dbu]} {
        set keep 0
      }
    }
    foreach island $special {
      if {hypot($x - [lindex $island 0], $y - [lindex $island 1]) < 10 * $dbu} {
        set keep 0
      }
    }
    if {$keep} {
      lappend islands [list $x $y clk]
    }
  }
}

# Fixed cells that an island must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $keep_outs {
  lappend fixed_boxes $box
}
proc overlaps_fixed {x0 y0 x1 y1} {
  global fixed_boxes
  foreach box $fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Row segments by their lower edge
# The tap stage cuts rows around the macros, so one height can hold several segments.
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find room for a group of cell rows near a point
# Returns the x of the first site and the rows, or an error if nothing within 4 um fits.
proc find_room {x y widths} {
  global rows_at site_width row_height dbu core
  global spare_gap
  set margin [expr {$spare_gap * $site_width}]
  set base_y [expr {int($y / $row_height) * $row_height}]
  set total [expr {[tcl::mathfunc::max {*}$widths]}]
  for {set step 0} {$step < 8 * $dbu / $site_width} {incr step} {
    foreach sign {1 -1} {
      set start [expr {[$core xMin] + (int(($x - $total / 2 - [$core xMin]) / $site_width) + $sign * $step) * $site_width}]
      foreach row_step {0 1 -1 2 -2} {
        set lower [expr {$base_y + $row_step * $row_height}]
        set fits 1
        set rows {}
        for {set index 0} {$index < [llength $widths]} {incr index} {
          set row_y [expr {$lower + $index * $row_height}]
          if {![dict exists $rows_at $row_y]} {
            set fits 0
            break
          }
          set end [expr {$start + [lindex $widths $index]}]
          set segment ""
          foreach row [dict get $rows_at $row_y] {
            set row_box [$row getBBox]
            if {$start >= [$row_box xMin] && $end <= [$row_box xMax]} {
              set segment $row
            }
          }
          if {$segment eq "" || [overlaps_fixed [expr {$start - $margin}] $row_y [expr {$end + $margin}] [expr {$row_y + $row_height}]]} {
            set fits 0
            break
          }
          lappend rows $segment
        }
        if {$fits} {
          return [list $start $rows]
        }
      }
    }
  }
  error "spares: no room near [expr {$x / double($dbu)}], [expr {$y / double($dbu)}]"
}

# Width of a row of cells with their gaps, in dbu
proc row_width {cells} {
  global db site_width spare_gap
  set width 0
  foreach cell $cells {
    set width [expr {$width + [[$db findMaster [lindex $cell 0]_ASAP7_75t_L] getWidth] + $spare_gap * $site_width}]
  }
  return $width
}

# Place a cell at the start of a row and return it
proc put_cell {master_name name x row status} {
  global db block fixed_boxes
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return $inst
}

# Build the islands
# Every input takes the island's own tie, and no output is connected. The flops are clocked
# from the port net, so the tree builder takes them as sinks, and until stitching each shifts
# its own output, as scan replacement leaves every flop.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_en_net [[$block findBTerm scan_en] getNet]
set widths [lmap cells $spare_rows {row_width $cells}]
set island_count 0
set kept_cells {}
set kept_nets {}
set spare_count 0
foreach island [lsort -index 1 -integer [lsort -index 0 -integer $islands]] {
  lassign $island x y clock
  set prefix [format spare_%02d $island_count]
  lassign [find_room $x $y $widths] start rows
  set placed {}
  foreach cells $spare_rows row $rows {
    set cell_x $start
    foreach cell $cells {
      lassign $cell master_name role
      set status [expr {[string match SDF* $master_name] ? "PLACED" : "FIRM"}]
      set inst [put_cell ${master_name}_ASAP7_75t_L ${prefix}_$role $cell_x $row $status]
      lappend placed $inst
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $spare_gap * $site_width}]
    }
  }
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_net
      lappend kept_cells [$inst getName]
      incr spare_count
      continue
    }
    if {[string match SDF* $master_name]} {
      set output_net [odb::dbNet_create $block [$inst getName]_q]
      [$inst findITerm QN] connect $output_net
      [$inst findITerm SI] connect $output_net
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      incr spare_count
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend kept_cells [$inst getName]
    incr spare_count
  }
  lappend kept_nets [$tie_net getName]
  puts [format "spares: %s at (%.1f, %.1f) um, %d cells, flops on %s" $prefix \
    [expr {$start / double($dbu)}] [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu)}] [llength $placed] $clock]
  incr island_count
}
puts "spares: $island_count islands, $spare_count spare gates, ties and flops"

# Connect the supplies, then keep the gates and ties
# The database refuses a connection to a dont-touch cell, so the later stages' global_connect
# would leave their supply pins on no net.
global_connect
foreach name $kept_cells {
  set_dont_touch [get_cells $name]
}
foreach name $kept_nets {
  set_dont_touch [get_nets $name]
}

# Gather the ID cells beside the APB block
# Synthesis leaves each bit's pair wherever its one load pulls it, and the idle half anywhere.
# The pairs go side by side in a block of four columns north of the APB cells, fixed, and they
# and their nets are kept from the tie repair, which would give each load its own tie.
set id_pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match {*u_id_cell*} [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    set pair [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]]
    dict lappend id_pairs $pair $inst
  }
}
if {[dict size $id_pairs] != 16} {
  error "spares: found [dict size $id_pairs] ID cell pairs, expected 16"
}
set pair_names [lsort -dictionary [dict keys $id_pairs]]
set pair_width [expr {2 * [[$db findMaster TIEHIx1_ASAP7_75t_L] getWidth] + 2 * $spare_gap * $site_width}]
set block_rows [lrepeat 4 [expr {4 * $pair_width}]]
lassign [find_room $apb_x [expr {$apb_y + 4 * $dbu}] $block_rows] start rows
for {set index 0} {$index < 16} {incr index} {
  set row [lindex $rows [expr {$index / 4}]]
  set cell_x [expr {$start + ($index % 4) * $pair_width}]
  set pair [dict get $id_pairs [lindex $pair_names $index]]
  if {[llength $pair] != 2} {
    error "spares: [lindex $pair_names $index] holds [llength $pair] tie cells"
  }
  foreach inst $pair {
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $spare_gap * $site_width}]
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
puts [format "spares: 16 ID cell pairs at (%.1f, %.1f) um" [expr {$start / double($dbu)}] \
  [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu)}]]
