# CLOCK WIRES
# Clock nets run on the upper layers, so the tree is sized against M5 rather
# than the platform's average wire, which overstates clock delay by half.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built, so
# that the tree builder balances the registers alone. cts_finish.tcl hangs
# them back on the register tree, ahead of the registers that launch into
# them.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Macro clock pins taken off the clock: [dict size $::sram_clock_nets]"

# CORE CLOCK TRUNK
# The core clock enters at the middle of the south edge, in the channel
# between the first two field banks. One strong buffer at the channel's
# middle height takes it north, and the tree is balanced from there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk [insert_buffer -net core_clk -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $trunk_x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch $trunk
puts [format "Clock trunk buffer at %.2f %.2f" $trunk_x $trunk_y]

# CLOCK GATES
# Global placement pulls each clock gate toward the middle of the die, where
# the clock's pins are, far from the registers that it gates. Each gate moves
# to the middle of its registers, so that its branch starts where they are.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal] || [$sink getInst] ne $inst} {
      lassign [$sink getAvgXY] found sink_x sink_y
      if {$found && [$sink getInst] ne $inst} {
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    puts [format "Clock gate %s moved to %.1f %.1f, %d registers" [$inst getName] \
      [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $count]
  }
}
detailed_placement

source $::env(MVI_ROOT)/flow/scan_enable_tree.tcl
