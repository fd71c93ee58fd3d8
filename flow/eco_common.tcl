# Bewick-CRE routed edits

# Every cell's place and master, and the fill
proc eco_snapshot {} {
  set before [dict create]
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
      continue
    }
    dict set before [$inst getName] [list [$inst getLocation] [$master getName]]
  }
  return [list $before $fill]
}

# Cells that are new, resized or moved since the snapshot
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Put the old fill back away from the new and resized cells
# The routed wires respect the decap cells' M1 shapes. Fill placed anew would break spacing to
# them all over the block, and the first routed repair left 2,325 markers after one router
# pass with it, so the old fill stays wherever no new cell needs room. Returns the names put back.
proc eco_restore_fill {before fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round(5.0 * $dbu)}]
  set reach_y [expr {round(0.6 * $dbu)}]
  set windows {}
  foreach inst [eco_changed $before] {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set restored [dict create]
  set db [ord::get_db]
  foreach cell $fill {
    lassign $cell name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set clear 1
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      $inst setPlacementStatus PLACED
      dict set restored $name 1
    }
  }
  puts "eco: [llength $windows] new or resized cells, [dict size $restored] of [llength $fill] fill cells put back"
  return $restored
}

# Legalize the new and resized cells only
# Every other cell is locked, so that its routed pins stay where they are.
proc eco_legalize {before restored} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $restored $name] ||
        ([dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fill the gaps around them with plain filler
# Plain filler has only the rails on M1, so it can't break spacing to a routed wire.
proc eco_plain_fill {} {
  set plain_fill {}
  foreach vt {L SL} {
    lappend plain_fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $plain_fill
  global_connect
}

# Drop the wires of every net on the changed cells and their neighbours
# A new cell beside an old one can take the old pins' access points, and the router then
# stops with DRT-1231 on a net that was not touched, so the nets of every cell within 1 um in
# the same or the next row are routed again too. Returns the names of the nets.
proc eco_drop_wires {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed [eco_changed $before]
  set reach_x [expr {round(1.0 * $dbu)}]
  set reach_y [expr {round(0.1 * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    dict for {row_y cells} $rows {
      if {$row_y >= $y1 || $row_y < $y0 - $dbu} {
        continue
      }
      foreach cell $cells {
        lassign $cell cell_x0 cell_x1 cell_y1 other
        if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $row_y < $y1} {
          lappend neighbours $other
        }
      }
    }
  }
  set neighbours [lsort -unique $neighbours]
  puts "eco: [llength $changed] new or changed cells, [llength $neighbours] cells around them"

  set touched [dict create]
  foreach inst [concat $changed $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  return [dict keys $touched]
}

# Text of a file
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Route the dropped nets in sessions of their own
# The detailed router, run on a routed block, reports markers that the sign-off does not: on
# release 1.0's database, unchanged, 1,618 after its first pass, all on M1 and M2 between the
# clock nets of the tree's non-default rule and the rails or pins, where the rule's double
# spacing is applied to the tapered vias at the pins (make route-reload). The ID register's
# route therefore runs in a second session (flow/eco_route.py), in which every net that keeps
# its wires is made special, so that its wires stand as fixed shapes and only the dropped nets
# are routed. Release 1.1's layout was made so, and the repair stage routes with every net a
# signal net instead (flow/eco.tcl). The router finds no access points on the pins of special nets and
# crashes as it writes them back, so they are found here first, with every net a signal net,
# and the route reuses them.
# That router does not keep the corner spacing between its routes and the held shapes (six
# markers in run 18, none reported by it), so flow/corner_check.py checks it after each round.
# Each routed net with a corner too close to another net's loses its wires, the other net's
# corner gets the rule's square as a keep-out in its held shapes, and the next round routes
# those nets again. Where the same corners come back, as at two pins' access vias, which the
# router keeps, the next round routes both nets, so that the router sees both as signal nets.
# Leaving every net within 3 um of a violation as a signal net instead gave 854 end-of-line and
# spacing markers between those nets and held ones, which the sign-off passes (run 22).
# The stage fails if a violation is left after the last round.
# The last session writes the SPEF and the reports of stage NAME, beside its database and DEF.
proc eco_route {name} {
  global flow_out flow_root platform_dir
  set rounds 6
  pin_access
  write_db $flow_out/${name}_placed.odb
  write_def $flow_out/${name}_placed.def
  set routed $flow_out/${name}_routed.txt
  set rip $flow_out/${name}_rip.txt
  set keepout $flow_out/${name}_keepout.txt
  set marked $flow_out/${name}_marked.txt
  foreach path [list $routed $rip $keepout] {
    close [open $path w]
  }
  set source ${name}_placed
  set temporary [list ${name}_placed]
  set seen [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set target ${name}_round$round
    lappend temporary $target
    file delete $marked
    set route_status [catch {
      exec env ECO_ROUTE_IN=$source ECO_ROUTE_OUT=$target ECO_ROUTE_RIP=$rip \
        ECO_ROUTE_KEEPOUT=$keepout ECO_ROUTE_ROUTED=$routed ECO_ROUTE_MARKED=$marked \
        openroad -python -no_splash -exit $flow_root/flow/eco_route.py >@ stdout 2>@ stderr
    } message options]
    if {$route_status != 0 && ([lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" ||
                               [lindex [dict get $options -errorcode] end] != 3)} {
      error "eco: the route of $target failed: $message"
    }
    set report $flow_out/reports/${target}_corners.txt
    set status [catch {
      exec python3 $flow_root/flow/corner_check.py $flow_out/$target.def \
        $platform_dir/lef/asap7_tech_1x_201209.lef $routed $report >@ stdout 2>@ stderr
    } message options]
    if {$status == 0 && $route_status == 0} {
      break
    }
    if {$status != 0} {
      set code [lindex [dict get $options -errorcode] end]
      if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
        error "eco: the corner check could not run on $target: $message"
      }
    }
    if {$round == $rounds} {
      error "eco: router markers or corner-spacing violations are left after $rounds rounds (see reports/${target}_*)"
    }
    set nets [dict create]
    if {$route_status != 0} {
      foreach net [split [string trim [read_file $marked]] "\n"] {
        dict set nets $net 1
      }
      puts "eco: round $round left router markers on [dict size $nets] nets, which go round again"
    }
    set seen_now [dict create]
    set boxes [open $keepout a]
    if {$status == 0} {
      close [open $report w]
    }
    foreach line [split [string trim [read_file $report]] "\n"] {
      lassign $line layer net other x y other_x other_y x1 y1 x2 y2
      dict set nets $net 1
      dict set seen_now [list $layer $net $other $x $y] 1
      if {[dict exists $seen [list $layer $net $other $x $y]]} {
        # the same corner came back: route the other net again too, with the routed net
        dict set nets $other 1
      } else {
        puts $boxes "$other $layer $x1 $y1 $x2 $y2"
      }
    }
    close $boxes
    set seen $seen_now
    set handle [open $rip w]
    puts $handle [join [dict keys $nets] "\n"]
    close $handle
    puts "eco: round $round left [llength [split [string trim [read_file $report]] "\n"]] corner-spacing\
      violations; [dict size $nets] nets go round again"
    set source $target
  }
  foreach extension {odb def} {
    file rename -force $flow_out/$target.$extension $flow_out/$name.$extension
  }
  puts "eco: routed in $round rounds, [llength [lsort -unique [split [string trim [read_file $routed]]]]] nets"
  exec env ECO_ROUTE_OUT=$name ECO_ROUTE_STEP=finish \
    openroad -python -no_splash -exit $flow_root/flow/eco_route.py >@ stdout 2>@ stderr
  foreach stem $temporary {
    file delete $flow_out/$stem.odb $flow_out/$stem.def
  }
  file delete $rip
}
