# PINS OF THE 1.X RELEASES
# Every signal pin stands where the 1.1 abstract has it, on the same layer and
# with the same shape, so that the pin placer, which follows the placement,
# has nothing left to place.
set block [ord::get_db_block]
set abstract $::env(MVI_ABSTRACT)
set channel [open $abstract]
set pin ""
set placed {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {[$block findBTerm $pin] eq "NULL"} {
      close $channel
      error "$abstract: pin $pin is not a port of the design"
    }
    if {[dict exists $placed $pin]} {
      close $channel
      error "$abstract: pin $pin has more than one shape"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set placed $pin 1
  }
}
close $channel

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "$abstract: port [$bterm getName] has no pin"
  }
}
puts "Pins of the 1.1 abstract: [dict size $placed] signal pins placed"
