# Bewick-CRE clock tree fault

# Remove one memory clock gate in a copy of the database and clock its macro pin from the
# gate's clock net, which the clock tree stage must refuse.
read_db $::env(FLOW_FAULT_FROM)
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend gates [list [$inst getName] $inst $iterm]
    }
  }
}
if {![llength $gates]} {
  error "fault: no memory clock gate found"
}

# Move the macro pin to the gate's own clock and delete the gate
lassign [lindex [lsort -index 0 $gates] 0] name gate pin
set clock [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $clock
odb::dbInst_destroy $gate
puts "fault: $name removed, [[$pin getInst] getName]/[[$pin getMTerm] getName] clocked from [$clock getName]"
write_db $::env(FLOW_OUT)/5_1_scan.odb
