# SCAN CHAINS
# Chains 0 to 15 take the core_clk flip-flops and chain 16 those of cfg_clk, so
# no chain crosses a clock. The core flip-flops are cut into 16 stripes of equal
# count from west to east; each chain runs north through the west half of its
# stripe and back south through the east half, so it starts and ends near its
# scan pins on the south edge.
set core_chains 16

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through gates and buffers to its port.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set next [$clock getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [[lindex $inputs 0] getNet]
    }
    set net $next
  }
  return ""
}

proc port {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "No port $name."
  }
  return $bterm
}

# Removes the cells that drove a scan output before stitching (ties and
# buffers), as far as nothing else reads them.
proc remove_dead_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$input getBTerms]] == 0} {
      remove_dead_driver $input
      if {[llength [$input getITerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

# SORT BY CLOCK
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match SDFL* $master]} {
    utl::error FLW 21 "[$inst getName] is clocked on the falling edge; the chains take rising-edge flip-flops only."
  }
  set origin [$inst getOrigin]
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  switch -- $port {
    core_clk { lappend core_flops [list $inst {*}$origin] }
    cfg_clk { lappend cfg_flops [list $inst {*}$origin] }
    default { utl::error FLW 22 "[$inst getName] is clocked from '$port', not from core_clk or cfg_clk." }
  }
}

# ORDER BY LOCATION
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $cfg_flops]

# STITCH
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 23 "Chain $index is empty."
  }
  set previous [[port "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getId]"]
      $output connect $previous
    }
  }

  set scan_out [port "scan_out\[$index\]"]
  set old [$scan_out getNet]
  remove_dead_driver $old
  $scan_out disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous
  puts "Scan chain $index: [llength $chain] flip-flops"
  incr index
}
