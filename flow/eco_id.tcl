# Bewick-CRE ID register by functional ECO

source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/eco_common.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
load_corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# Report the start
read_spef -corner ss $::env(ECO_START_SPEF)
read_spef -corner ff $::env(ECO_START_SPEF)
report_slack "eco_id: release 1.0"
report_cell_mix "eco_id: release 1.0"

# Read the register's address and value from the APB unit
set channel [open $flow_root/rtl/cre_apb.sv r]
set source [read $channel]
close $channel
proc rtl_constant {source name} {
  if {![regexp "localparam logic \\\[(\\d+):0\\\] $name = (\\d+)'(h|d)(\[0-9A-Fa-f_\]+);" \
          $source -> high width base digits]} {
    error "eco_id: no localparam $name in cre_apb.sv"
  }
  set digits [string map {_ ""} $digits]
  set value [expr {$base eq "h" ? "0x$digits" : [scan $digits %d]}]
  return [list [expr {$high + 1}] [expr {$value}]]
}
lassign [rtl_constant $source ADDRESS_ID] address_width address
lassign [rtl_constant $source ID_BLOCK_CODE] code_width code
lassign [rtl_constant $source ID_MAJOR] major_width major
lassign [rtl_constant $source ID_MINOR] minor_width minor
set id_value [expr {($code << ($major_width + $minor_width)) | ($major << $minor_width) | $minor}]
puts [format "eco_id: ID at 0x%03x reads 0x%08x" $address $id_value]

# Find the register behind an output port
# Only buffers and inverters may stand between the flop's QN and the port, and their count
# gives the polarity. Returns the flop and whether its D pin carries the port's next value.
proc port_flop {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco_id: no driver on [$net getName] behind $port_name"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst [expr {$inversions % 2 == 1}]]
    }
    if {[regexp {^INV} $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      error "eco_id: $master_name [$inst getName] between $port_name and its register"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the net that an input port feeds, past its input buffer
proc port_input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the APB unit's reset
# The ID bits are loaded only outside reset, so the decode takes the reset register's QN.
set reset_flop [$block findInst {u_apb_reset.reset$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "eco_id: no register u_apb_reset.reset"
}
set reset_n [[$reset_flop findITerm QN] getNet]

# Snapshot the layout before the edit
lassign [eco_snapshot] before fill
remove_fillers
global_route -start_incremental

# Add a cell and connect its pins
set new_cells {}
proc add_cell {master_name pins} {
  global block db new_cells
  set name "eco_id_[llength $new_cells]"
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco_id: could not create $name of $master_name"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}
proc add_net {} {
  global block
  set index 0
  while {[$block findNet "eco_id_net_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "eco_id_net_$index"]
}

# Build the address decode
# Each group of up to three address bits that must be 0 goes into a NOR, and an AND tree
# joins those with the bits that must be 1 and the reset's QN.
set nor_cells {1 INVx1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 3 NOR3x1_ASAP7_75t_L}
set and_cells {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L}
set zeros {}
set terms [list $reset_n]
for {set bit 0} {$bit < $address_width} {incr bit} {
  set net [port_input_net "apb_paddr\[$bit\]"]
  if {($address >> $bit) & 1} {
    lappend terms $net
  } else {
    lappend zeros $net
  }
}
for {set i 0} {$i < [llength $zeros]} {incr i 3} {
  set group [lrange $zeros $i [expr {$i + 2}]]
  set output [add_net]
  set pins [dict create Y $output]
  foreach pin {A B C} net $group {
    if {$net ne ""} {
      dict set pins $pin $net
    }
  }
  add_cell [dict get $nor_cells [llength $group]] $pins
  lappend terms $output
}
while {[llength $terms] > 1} {
  set next {}
  for {set i 0} {$i < [llength $terms]} {incr i 4} {
    set group [lrange $terms $i [expr {$i + 3}]]
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
      continue
    }
    set output [add_net]
    set pins [dict create Y $output]
    foreach pin {A B C D} net $group {
      if {$net ne ""} {
        dict set pins $pin $net
      }
    }
    add_cell [dict get $and_cells [llength $group]] $pins
    lappend next $output
  }
  set terms $next
}
set select [lindex $terms 0]
set select_n [add_net]
add_cell INVx1_ASAP7_75t_L [dict create A $select Y $select_n]
set decode_cells $new_cells

# Reconnect a register's D pin through a two-input gate
proc patch_d {flop master_name other} {
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set new [add_net]
  $d_pin disconnect
  $d_pin connect $new
  return [add_cell $master_name [dict create A $old B $other Y $new]]
}

# Set the ID bits of the read data and clear the error
# A flop whose D carries the port's value gets OR with the select, else AND with its inverse.
set leaf_cells {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($id_value >> $bit) & 1)} {
    continue
  }
  lassign [port_flop "apb_prdata\[$bit\]"] flop direct
  if {$direct} {
    lappend leaf_cells [list [patch_d $flop OR2x2_ASAP7_75t_L $select] $flop]
  } else {
    lappend leaf_cells [list [patch_d $flop AND2x2_ASAP7_75t_L $select_n] $flop]
  }
}
lassign [port_flop apb_pslverr] flop direct
if {$direct} {
  lappend leaf_cells [list [patch_d $flop AND2x2_ASAP7_75t_L $select_n] $flop]
} else {
  lappend leaf_cells [list [patch_d $flop OR2x2_ASAP7_75t_L $select] $flop]
}
puts "eco_id: [llength $decode_cells] decode cells, [llength $leaf_cells] gates at the read data and error registers"

# Place the gates at their registers and the decode at the registers' centre
# The legalizer then moves each to the nearest free site in the hole left by the fill.
set sum_x 0
set sum_y 0
foreach leaf $leaf_cells {
  lassign $leaf cell flop
  lassign [$flop getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $leaf_cells]}]
set centre_y [expr {$sum_y / [llength $leaf_cells]}]
foreach cell $decode_cells {
  $cell setLocation $centre_x $centre_y
  $cell setPlacementStatus PLACED
}
global_connect

# Legalize the new cells only, with one free site beside each for pin access
set restored [eco_restore_fill $before $fill]
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap cell $new_cells {$cell getName}] -left 1 -right 1
eco_legalize $before $restored
eco_plain_fill

# Route the new nets and those around them
set rerouted [eco_drop_wires $before]
puts "eco_id: nets_rerouted [llength $rerouted], cells_added [llength $new_cells]"
eco_route 6_final
puts "eco_id: took [expr {[clock seconds] - $start_time}] s"
