# Bewick-CRE floorplan and scan check

set start_path $::env(FLOW_START_DB)
set placed_path $::env(FLOW_PLACED_DB)
set flow_root $::env(FLOW_ROOT)
set failures {}
set unchecked {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc pass {message} {
  puts "  ok   $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Open both databases
puts "check: start database $start_path"
puts "check: placed database $placed_path"
foreach path [list $start_path $placed_path] {
  if {![file readable $path]} {
    puts "check: cannot read $path"
    exit 1
  }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start_block [[$start_db getChip] getBlock]
read_db $placed_path
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000 || [[$start_db getTech] getDbUnitsPerMicron] != 1000} {
  puts "check: expected 1000 database units per micron"
  exit 1
}

# Utilization at the start
puts "check: utilization at the start"
set used 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set area [cell_area [$inst getMaster]]
  set used [expr {$used + $area}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
lassign [box_um [$start_block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * $used / $core_area}]
set density [expr {100.0 * ($used - $macro_area) / ($core_area - $macro_area)}]
set message [format "utilization %.2f%% (target 46 +-1), cell density outside macros %.2f%%" $utilization $density]
if {abs($utilization - 46.0) <= 1.0} { pass $message } else { fail $message }

# Core and outline
puts "check: outline"
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set message [format "outline %.3f x %.3f um, ratio %.3f (about 1.5, wider than tall)" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]
if {abs($ratio - 1.5) <= 0.05} { pass $message } else { fail $message }
set middle_x [expr {($core_x0 + $core_x1) / 2}]

# Macros
puts "check: macros"
set banks {}
set ram_wide ""
set ram_narrow ""
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend banks $inst }
    fakeram_256x128 { set ram_wide $inst }
    fakeram_256x64 { set ram_narrow $inst }
  }
}
set message "[llength $banks] banks, [expr {$ram_wide ne ""}] wide and [expr {$ram_narrow ne ""}] narrow master"
if {[llength $banks] == 8 && $ram_wide ne "" && $ram_narrow ne "" && [llength $macros] == 10} {
  pass $message
} else {
  fail $message
  puts "check: cannot judge the macro placement"
  exit 1
}

# Orientation and status
set wrong 0
foreach inst $macros {
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$orient ni {R0 MY}} {
    fail "[$inst getName] is $orient, not R0 or MY"
    incr wrong
  }
  if {$status ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is $status, not fixed"
    incr wrong
  }
}
if {!$wrong} {
  pass "[llength $macros] macros fixed in R0 or MY"
}

# Pin-edge channels
# Every pin edge must face at least 10 um of core free of other macros, across its full height.
proc channel_width {inst macros core_x0 core_x1} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MY"} {
    set width [expr {$core_x1 - $x1}]
    foreach other $macros {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$other ne $inst && $oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1 - 1e-3} {
        set width [expr {min($width, $ox0 - $x1)}]
      }
    }
  } else {
    set width [expr {$x0 - $core_x0}]
    foreach other $macros {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$other ne $inst && $oy0 < $y1 && $oy1 > $y0 && $ox1 <= $x0 + 1e-3} {
        set width [expr {min($width, $x0 - $ox1)}]
      }
    }
  }
  return $width
}
set narrowest 1e9
foreach inst $macros {
  set width [channel_width $inst $macros $core_x0 $core_x1]
  set narrowest [expr {min($narrowest, $width)}]
  if {$width < 10.0} {
    fail [format "%s pin edge faces a %.2f um channel" [$inst getName] $width]
  }
}
pass [format "narrowest pin-edge channel %.2f um (at least 10)" $narrowest]

# Bank rows
set north 0
set south 0
foreach inst $banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x1 > $middle_x} {
    fail "[$inst getName] lies east of the middle"
  }
  if {abs($y1 - $core_y1) <= 0.05} {
    incr north
  } elseif {abs($y0 - $core_y0) <= 0.05} {
    incr south
  } else {
    fail "[$inst getName] is on neither the north nor the south edge"
  }
  # back-to-back partner
  set partner 0
  foreach other $banks {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && abs($ox0 - $x1) < 1e-3 && abs($oy0 - $y0) < 1e-3} {
      set partner 1
    }
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0" && abs($ox1 - $x0) < 1e-3 && abs($oy0 - $y0) < 1e-3} {
      set partner 1
    }
  }
  if {!$partner} {
    fail "[$inst getName] has no back-to-back partner"
  }
}
set message "$north banks on the north edge, $south on the south edge"
if {$north == 4 && $south == 4} { pass $message } else { fail $message }

# Masters in the north-east corner
lassign [box_um [$ram_wide getBBox]] wide_x0 wide_y0 wide_x1 wide_y1
lassign [box_um [$ram_narrow getBBox]] narrow_x0 narrow_y0 narrow_x1 narrow_y1
if {abs($wide_x1 - $core_x1) > 0.05 || abs($wide_y1 - $core_y1) > 0.05 || [$ram_wide getOrient] ne "R0"} {
  fail "fakeram_256x128 is not flush with the north-east corner, pins to the west"
} else {
  pass "fakeram_256x128 flush with the north-east corner, pins to the west"
}
if {abs($narrow_y1 - $core_y1) > 0.05 || $narrow_x1 > $wide_x0 - 10.0} {
  fail "fakeram_256x64 is not on the north edge 10 um west of fakeram_256x128"
} else {
  pass [format "fakeram_256x64 on the north edge, %.2f um west of fakeram_256x128" [expr {$wide_x0 - $narrow_x1}]]
}

# Keep-out around the macros
# The flow cuts rows 2 um around every macro, so no cell may come nearer.
set keep_out 2.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $keep_out + 1e-3 && $x0 < $mx1 + $keep_out - 1e-3 && $y1 > $my0 - $keep_out + 1e-3 && $y0 < $my1 + $keep_out - 1e-3} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $keep_out um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $keep_out um of a macro"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells within $keep_out um of a macro"
}

# Pin sides
puts "check: pins"
set north_banks_east $core_x0
foreach inst $banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {abs($y1 - $core_y1) <= 0.05} {
    set north_banks_east [expr {max($north_banks_east, $x1)}]
  }
}
set top_signal_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  set side ""
  if {abs($x0 - $die_x0) < 1e-3} {
    set side west
  } elseif {abs($x1 - $die_x1) < 1e-3} {
    set side east
  } elseif {abs($y1 - $die_y1) < 1e-3} {
    set side north
  } elseif {abs($y0 - $die_y0) < 1e-3} {
    set side south
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set problem ""
  if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
    set problem "is on $layer, above M7"
  } elseif {[regexp {^(lvl|hdr)_} $name]} {
    if {$side ne "west"} { set problem "is on the $side edge, not west" }
  } elseif {[regexp {^rate_} $name]} {
    if {$side ne "east" || $y1 > $wide_y0} { set problem "is not on the east edge below the masters" }
  } elseif {[regexp {^cdf_} $name]} {
    if {$side ne "north" || $x < $north_banks_east || $x > $narrow_x0} {
      set problem "is not on the north edge between the banks and the masters"
    }
  } elseif {[regexp {^(apb_|scan_|clk$|pclk$|rst_n$|presetn$)} $name]} {
    set third [expr {($die_x1 - $die_x0) / 3}]
    if {$side ne "south" || $x < $die_x0 + $third || $x > $die_x1 - $third} {
      set problem "is not on the middle third of the south edge"
    }
  } else {
    set problem "has no assigned side"
  }
  if {$problem ne ""} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "$name $problem"
    }
  }
}
if {$misplaced == 0} {
  pass "$pin_count signal pins on their edges, on M1 to M7"
} elseif {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins misplaced"
}

# Routing layers
puts "check: routing layers"
set settings [open $flow_root/flow/common.tcl]
set text [read $settings]
close $settings
if {[regexp {set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $text -> signal_min signal_max clock_min clock_max]} {
  set message "flow routes signals on $signal_min-$signal_max and clocks on $clock_min-$clock_max"
  if {$signal_max in {M1 M2 M3 M4 M5 M6 M7} && $clock_max in {M1 M2 M3 M4 M5 M6 M7}} { pass $message } else { fail $message }
} else {
  fail "flow/common.tcl sets no signal and clock routing layers"
}

# Signal wiring above M7
# The wire decoder reads each routed signal net; a placed database has none yet.
set wired 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
      incr high_nets
      fail "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
if {$wired == 0} {
  lappend unchecked "signal wiring above M7 (no net is routed yet)"
} elseif {$high_nets == 0} {
  pass "$wired routed signal nets stay on M1 to M7"
}

# Scan flops
# A scan flop is an SDFH or SDFL with SE on scan_en, or a flop with an asynchronous clear
# behind a scan multiplexer. ASAP7 has no scan flop with such a clear, so the write guard's
# flops take an AO22 ahead of D, with scan_en on one AND pair and its complement on the other.
# Their RESETN must come from rst_n and SETN from a tie-high cell, which hold them in shift.
puts "check: scan"
proc trace_back {net} {
  # Port or cell behind a net through buffers and inverters, and the inversions on the way
  set inversions 0
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $master $inversions]
    }
  }
  return [list "" $inversions]
}

proc scan_mux_input {flop} {
  # SI pin of the scan multiplexer ahead of a flop, or an empty string
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return ""
  }
  set mux ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "" || ![regexp {^AO22x} [[$mux getMaster] getName]]} {
    return ""
  }
  set roles {}
  foreach pin {A1 A2 B1 B2} {
    set net [[$mux findITerm $pin] getNet]
    dict set roles $pin [expr {$net eq "NULL" ? {"" 0} : [trace_back $net]}]
  }
  foreach {enable input complement functional} {A1 A2 B1 B2 A2 A1 B1 B2 A1 A2 B2 B1 A2 A1 B2 B1
                                                 B1 B2 A1 A2 B2 B1 A1 A2 B1 B2 A2 A1 B2 B1 A2 A1} {
    if {[dict get $roles $enable] eq {scan_en 0} && [dict get $roles $complement] eq {scan_en 1}} {
      return [$mux findITerm $input]
    }
  }
  return ""
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
set mux_flops 0
set plain_flops 0
set loose_enables 0
set mux_inputs [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx1_} $name]} {
    set input [scan_mux_input $inst]
    set clear [trace_back [[$inst findITerm RESETN] getNet]]
    set preset [trace_back [[$inst findITerm SETN] getNet]]
    if {$input ne "" && $clear eq {rst_n 0} && [regexp {^TIEHI} [lindex $preset 0]] && [lindex $preset 1] == 0} {
      dict set mux_inputs $input $inst
      incr scan_flops
      incr mux_flops
      continue
    }
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "[$inst getName] is a $name, not a scan flop"
    }
    continue
  }
  if {![regexp {^SDF[HL]x} $name]} {
    continue
  }
  incr scan_flops
  if {[trace_back [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
    incr loose_enables
    if {$loose_enables <= 5} {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}
if {$plain_flops > 5} {
  fail "[expr {$plain_flops - 5}] more flops without scan"
}
if {$loose_enables > 5} {
  fail "[expr {$loose_enables - 5}] more scan flops with SE off scan_en"
}
set message "$scan_flops scan flops ($mux_flops behind a scan multiplexer), $plain_flops without scan, $loose_enables with SE off scan_en"
if {$scan_flops > 0 && $plain_flops == 0 && $loose_enables == 0} { pass $message } else { fail $message }

# Scan chains
# Each chain runs from scan_in[i] through SI pins to scan_out[i], through buffers and inverters
# only. Chains 0 to 14 hold clk flops and chain 15 pclk flops, every scan flop is on exactly one
# chain, and no chain ends on a synchronizer's first stage.
proc forward {net} {
  # SI pins and scan outputs that a net reaches through buffers and inverters
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[dict exists $::mux_inputs $iterm]} {
        lappend found [list flop [dict get $::mux_inputs $iterm]]
      } elseif {[regexp {^(BUF|INV)} $master] || ([regexp {^AND2} $master] && [string match scan_out_gate_* [$inst getName]])} {
        # The stitching stage gates each chain end with scan_en, so that gate passes the chain too.
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  # Port that clocks a flop, through clock gates, buffers and inverters
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

if {![file exists $flow_root/flow/scan_stitch.tcl]} {
  lappend unchecked "scan chains (the flow has no stitching stage yet: 16 chains, 0 to 14 on clk, 15 on pclk, none ending on a synchronizer's first stage)"
} else {
  set on_chain [dict create]
  set chain_faults 0
  set stitched 0
  foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set domain [expr {$index == 15 ? "pclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set reached [forward $net]
    if {![llength $reached]} {
      continue
    }
    incr stitched
    set length 0
    set last ""
    set problem ""
    while {$problem eq ""} {
      set flops [lsearch -all -inline -index 0 $reached flop]
      set ports [lsearch -all -inline -index 0 $reached port]
      if {[llength $flops] + [llength $ports] != 1} {
        set problem "forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      if {[llength $ports]} {
        set port [lindex $ports 0 1]
        if {$port ne "scan_out\[$index\]"} {
          set problem "ends on $port"
        } elseif {$last eq ""} {
          set problem "holds no flop"
        } elseif {[string match {*u_sync*stage_1*} [$last getName]] || [string match {u_write_guard.stage_1*} [$last getName]]} {
          set problem "ends on the synchronizer stage [$last getName]"
        }
        break
      }
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain $flop]} {
        set problem "meets [$flop getName] a second time"
        break
      }
      dict set on_chain $flop $index
      set clock [clock_port $flop]
      if {$clock ne $domain} {
        set problem "holds [$flop getName] on '$clock', not $domain"
        break
      }
      incr length
      set last $flop
      set reached [forward [[$flop findITerm QN] getNet]]
    }
    if {$problem ne ""} {
      incr chain_faults
      fail "chain $index $problem"
    } else {
      puts "  ok   chain $index: $length flops on $domain"
    }
  }
  if {$stitched == 0} {
    fail "chains not stitched yet (no scan input reaches a flop)"
  } elseif {$chain_faults == 0} {
    set missing [expr {$scan_flops - [dict size $on_chain]}]
    set message "$stitched chains hold [dict size $on_chain] of $scan_flops scan flops"
    if {$stitched == 16 && $missing == 0} { pass $message } else { fail $message }
  }
}

# Summary
puts "check: not checked"
foreach item $unchecked {
  puts "  -    $item"
}
if {[llength $failures]} {
  puts "check: FAIL ([llength $failures] items)"
  exit 1
}
puts "check: PASS"
exit 0
