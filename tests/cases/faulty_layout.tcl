read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# MACRO TURNED ONTO ANOTHER
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
$first setPlacementStatus PLACED
$first setOrient R180
set target [[lindex $macros 1] getBBox]
$first setLocation [$target xMin] [$target yMin]
$first setPlacementStatus FIRM

# PANEL PIN ON THE WEST EDGE
set pin [lindex [[$block findBTerm pnl_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 100000 84 100024

# SCAN CHAIN CUT AND SUPPLY OPEN
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FAULTY_DB)
