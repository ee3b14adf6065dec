# UNIT REGIONS
# The panel output registers sit in the strip east of the last macro column,
# next to their pins: the cells on the ports' nets and the registers right
# behind them. Other cells may share the strip, such as port and repair
# buffers. The stream inputs are left to global placement, east of the left
# quarter column. Held in the west strip, whole units split across that
# column, since only their named registers joined the region: 2,955 nets then
# crossed it and global routing failed. Held there as port cells and the
# registers behind them, 1,166 nets crossed it, and the router left 46 to 105
# shorts on M6 at the column's east edge, beside its pins. Units in the inner
# channels are left to global placement too: regions there for the stages of
# the render relays lost slack.
set row_halo $::env(MACRO_ROWS_HALO_X)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($row_halo * $dbu)}]

proc macro_boxes {pattern} {
  upvar block block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

set all_macros [macro_boxes *]
set west_end [expr {[lindex $all_macros 0 0] - $halo}]
set east_start [expr {[tcl::mathfunc::max {*}[lmap box $all_macros {lindex $box 1}]] + $halo}]

# The macros' soft halos would cover the strips; they are cut back to the
# macro columns.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set x0 [expr {max([$box xMin], $west_end)}]
  set x1 [expr {min([$box xMax], $east_start)}]
  if {$x0 != [$box xMin] || $x1 != [$box xMax]} {
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  }
}

# Cells with a pin on the ports' nets, and the registers that these drive
proc port_cells {ports} {
  upvar block block
  set cells {}
  foreach pattern $ports {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {[[$register getMaster] isSequential]} {
          dict set cells [$register getName] $register
        }
      }
    }
  }
  return [dict values $cells]
}

proc unit_region {name x0 x1 cells} {
  upvar block block core core
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  if {[llength $cells] == 0} {
    utl::error FLW 40 "No instances for the region $name."
  }
  puts "Region $name: [llength $cells] instances"
}

unit_region east_strip $east_start [$core xMax] [port_cells {pnl_*}]
