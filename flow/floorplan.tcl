# Bewick-CRE floorplan

source $::env(FLOW_ROOT)/flow/common.tcl
read_db $flow_out/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized netlist
# Scan replacement comes later, so its growth is estimated from the SDFH twin of every flop.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - $area}]
  }
}
set start_area [expr {$cell_area + $scan_growth + $macro_area}]

# Set the frozen outline
# The outline was fixed at the RTL freeze, where it gave 46.00% starting utilization. It is
# not derived from the netlist again, so a later netlist change moves neither the outline nor
# the macros. The floorplan check holds the utilization that results to 46 +-1%.
set core_width 175.122
set core_height 117.720
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the starting figures
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "synthesized cells %.1f um2, scan growth %.1f um2 over %d flops, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, outline ratio %.3f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts [format "start utilization %.2f%% (cells after scan and macros over core)" \
  [expr {100.0 * $start_area / $core_area}]]
puts [format "start cell density %.2f%% (cells after scan over core outside macros)" \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_area - $macro_area)}]]

# Place one macro
# y snaps to the M4 pitch, so the macro's M4 pins sit on tracks, and x to the manufacturing
# grid, so a back-to-back pair can touch. Each rounds toward the side named in round_x and round_y.
proc put_macro {inst x y orient round_x round_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step_x 1
  set step_y [expr {round(0.048 * $dbu)}]
  set x_dbu [expr {int([$round_x [expr {$x * $dbu / $step_x}]]) * $step_x}]
  set y_dbu [expr {int([$round_y [expr {$y * $dbu / $step_y}]]) * $step_y}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc down {value} { return [expr {floor($value + 1e-6)}] }
proc up {value} { return [expr {ceil($value - 1e-6)}] }

# Find the macros
set banks {}
set ram_wide ""
set ram_narrow ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend banks $inst }
    fakeram_256x128 { set ram_wide $inst }
    fakeram_256x64 { set ram_narrow $inst }
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 8 || $ram_wide eq "" || $ram_narrow eq ""} {
  error "expected 8 fakeregfile_64x64, one fakeram_256x128 and one fakeram_256x64"
}

# Place the banks
# Each row holds two back-to-back pairs in the western half: R0 with its pins to the west,
# then MY with its pins to the east. The three channels that the pin edges face share the
# space left over, so each is at least 10 um.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width}]
set bank_channel [expr {(($core_x1 - $core_x0) / 2 - 2 * $pair_width) / 3}]
if {$bank_channel < 10.5} {
  error [format "bank channels of %.2f um leave no margin over 10 um" $bank_channel]
}
puts [format "bank channels %.2f um" $bank_channel]
set north_y [expr {$core_y1 - $bank_height}]
foreach row {0 1} y [list $north_y $core_y0] round_y {down up} {
  foreach pair {0 1} {
    set x [expr {$core_x0 + $bank_channel + $pair * ($pair_width + $bank_channel)}]
    set west_bank [lindex $banks [expr {4 * $row + 2 * $pair}]]
    put_macro $west_bank $x $y R0 down $round_y
    set x_east [expr {[[$west_bank getBBox] xMax] / double($dbu)}]
    put_macro [lindex $banks [expr {4 * $row + 2 * $pair + 1}]] $x_east $y MY down $round_y
  }
}
set bank_east $core_x0
foreach bank $banks {
  set bank_east [expr {max($bank_east, [[$bank getBBox] xMax] / double($dbu))}]
}

# Place the master tables
# The wide macro is flush with the north-east corner, pins to the west. The narrow one stands
# west of it across a 12 um channel, also flush with the north edge and pins to the west.
set master_channel 12.0
set ram_width [expr {[[$ram_wide getMaster] getWidth] / double($dbu)}]
set wide_height [expr {[[$ram_wide getMaster] getHeight] / double($dbu)}]
set narrow_height [expr {[[$ram_narrow getMaster] getHeight] / double($dbu)}]
set wide_x [expr {$core_x1 - $ram_width}]
set narrow_x [expr {$wide_x - $master_channel - $ram_width}]
put_macro $ram_wide $wide_x [expr {$core_y1 - $wide_height}] R0 down down
put_macro $ram_narrow $narrow_x [expr {$core_y1 - $narrow_height}] R0 down down
set masters_south [expr {[[$ram_wide getBBox] yMin] / double($dbu)}]
set masters_west [expr {[[$ram_narrow getBBox] xMin] / double($dbu)}]

# Keep logic out of the master channel
# The blockage is soft, so global placement leaves the channel to the macro pins' wiring while
# the buffers of later repair, such as the hold buffers on the macro inputs, may still go there.
set channel_x0 [expr {[[$ram_narrow getBBox] xMax] / double($dbu)}]
set channel_y0 [expr {[[$ram_narrow getBBox] yMin] / double($dbu)}]
set channel_x1 [expr {[[$ram_wide getBBox] xMin] / double($dbu)}]
create_blockage -region [list $channel_x0 $channel_y0 $channel_x1 $core_y1] -soft

# Assign pin regions
# Level and header pins go west, rate pins east below the masters, CDF pins north between the
# bank row and the masters, and APB, scan, clocks and resets on the middle third of the south edge.
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set west_pins [get_ports {lvl_* hdr_*}]
set east_pins [get_ports rate_*]
set north_pins [get_ports cdf_*]
set south_pins [get_ports {apb_* scan_* pclk rst_n presetn}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" [expr {$core_y0 + 2}] [expr {$masters_south - 4}]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" [expr {$bank_east + 4}] [expr {$masters_west - 4}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" [expr {$die_width / 3 + 1}] [expr {2 * $die_width / 3 - 1}]]

# Put the core clock pin in the middle of the south edge
# The pin is one M5 minimum width wide, because the deck forbids M5 widths of an even multiple
# of the minimum. It is longer than the signal pins, to give the tree's root buffer a short reach.
place_pin -pin_name clk -layer M5 -location [list $middle_x 0] -pin_size {0.024 0.48} -force_to_die_boundary

# Keep the tracks beside clk free
# The clock tree's rule spaces clk at twice the LEF's spacing, which a pin on the next track
# can't meet and the router can't mend (run 15).
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "bottom:%.3f-%.3f" [expr {$middle_x - 0.25}] [expr {$middle_x + 0.25}]]

write_db $flow_out/2_floorplan.odb
