# SCAN ENABLE TREE
# Placement repair leaves scan_en as a chain up to two dozen cells deep in
# front of 21,000 scan enables, which misses its 500 ps input budget. It is
# taken apart and rebuilt as a balanced buffer tree: leaves at the middle of
# groups of nearby enables, each level grouping the one below by fours, so
# that no branch spans more than a quarter of its parent's area, up to one
# root. Repair then buffers the longest branches.
set leaf_size 32
set branch_size 4
set level_cells {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set repeater_cell BUFx12f_ASAP7_75t_SL
set root_cell BUFx12f_ASAP7_75t_SL

set block [ord::get_db_block]
set enable [$block findNet scan_en]

# Enables and the old repeaters, which must repeat scan_en unchanged
set sinks {}
set repeaters {}
set nets [list [list $enable 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend repeaters $inst
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(CK)?INV} $master]} {
      lappend repeaters $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      utl::error FLW 50 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan enable."
    } elseif {$inverted} {
      utl::error FLW 51 "scan_en reaches [$inst getName]/SE inverted."
    } else {
      lappend sinks $iterm
    }
  }
}

foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $enable
  }
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $enable} {
    $iterm disconnect
    $iterm connect $enable
  }
}
puts "scan_en: [llength $sinks] enables, [llength $repeaters] old repeaters removed"

# Groups of at most size items, by halving the longer side at the median
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $size] \
    [split_groups [lrange $sorted $half end] $size]
}

# A buffer of the tree at x y (database units), driving the given input pins.
# Its net takes another name, since a netlist may not name a cell and a wire
# alike.
proc tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $enable
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_tree_cells $buffer
  return $buffer
}

set items {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set level 0
set size $leaf_size
set ::scan_tree_cells {}
while {[llength $items] > 1} {
  set groups [split_groups $items $size]
  set master [[ord::get_db] findMaster [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]]
  set next {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set buffer [tree_buffer "scan_enable_${level}_$index" $master $x $y [lmap item $group { lindex $item 0 }]]
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en level $level: [llength $groups] [$master getName]"
  set items $next
  set size $branch_size
  incr level
}

# ROOT AND REPEATERS
# The root stands at the port, and a branch longer than max_span gets
# repeaters spread along it, so that no wire of the tree is slow.
set max_span 70.0
set repeater [[ord::get_db] findMaster $repeater_cell]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + round(2.0 * $dbu)}]
set root [tree_buffer scan_enable_root [[ord::get_db] findMaster $root_cell] $port_x $port_y [list [lindex $items 0 0]]]

set count 0
set tree_names {}
foreach buffer $::scan_tree_cells {
  dict set tree_names [$buffer getName] 1
}
foreach buffer $::scan_tree_cells {
  set output [[$buffer findITerm Y] getNet]
  lassign [[$buffer findITerm Y] getAvgXY] found from_x from_y
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $tree_names [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found to_x to_y
    set span [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set steps [expr {int(ceil($span / $max_span))}]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set x [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}]
      set y [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]
      set added [tree_buffer "scan_enable_repeater_$count" $repeater $x $y [list $iterm]]
      [$added findITerm A] disconnect
      [$added findITerm A] connect $output
      set iterm [$added findITerm A]
      incr count
    }
  }
}
puts "scan_en: root at the port, $count repeaters"

# Later repairs keep the tree's cells and may add repeaters on its wires.
foreach buffer $::scan_tree_cells {
  set_dont_touch [get_cells [$buffer getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
