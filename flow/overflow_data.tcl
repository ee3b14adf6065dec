read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(OVERFLOW_OUT)

proc um {value} {
  upvar dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

# ROUTING LAYERS AND CORE
set channel [open $prefix.layers.tsv w]
puts $channel "layer\tdirection"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $channel "[$layer getName]\t[$layer getDirection]"
  }
}
close $channel
set core [$block getCoreArea]
set channel [open $prefix.core.tsv w]
puts $channel "x0\ty0\tx1\ty1"
puts $channel "[um [$core xMin]]\t[um [$core yMin]]\t[um [$core xMax]]\t[um [$core yMax]]"
close $channel

# CELLS AND MACROS
set channel [open $prefix.cells.tsv w]
puts $channel "name\tmaster\tmacro\torient\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] isBlock] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}
close $channel

# SIGNAL PINS
# Ports stand as instances named after themselves, with the master PORT.
set channel [open $prefix.pins.tsv w]
puts $channel "net\tclock\tinst\tmaster\tpin\toutput\tx\ty"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [expr {[$bterm getIoType] eq "INPUT"}]
    puts $channel [join [list $name $clock [$bterm getName] PORT [$bterm getName] $driver \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] "\t"]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $channel [join [list $name $clock [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$iterm isOutputSignal] [um $x] [um $y]] "\t"]
  }
}
close $channel
puts "OVERFLOW data written to $prefix"
