# Chain order, length and polarity as stitched in the layout database, for the
# shift bench. Buffers and inverters that repair put on a chain are passed
# through, and each inverter is counted. The inverting cells are named by the
# cell model generator, from their Liberty functions.
read_db $::env(LAYOUT_DB)
set inverters {}
set handle [open $::env(INVERTING_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set inverters $name 1
  }
}
close $handle
if {[dict size $inverters] == 0} {
  puts "FAIL no inverting cells listed in $::env(INVERTING_CELLS)"
  exit 1
}
set block [ord::get_db_block]
set chains 17

proc sinks_of {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set master [[$inst getMaster] getName]
      set passed [expr {$inversions + [dict exists $::inverters $master]}]
      lappend found {*}[sinks_of [[lindex $outputs 0] getNet] $passed]
    } else {
      lappend found [list iterm $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm $inversions]
  }
  return $found
}

set summary [open $::env(CHAIN_SUMMARY) w]
set order [open $::env(CHAIN_ORDER) w]
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set ended 0
  while {$length <= [llength [$block getInsts]]} {
    set next ""
    foreach found [sinks_of $net 0] {
      lassign $found kind sink passed
      if {$kind eq "bterm" && [$sink getName] eq "scan_out\[$chain\]"} {
        set ended 1
        set tail $passed
      } elseif {$kind eq "iterm" && [[$sink getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          puts "FAIL chain $chain forks after '$last'"
          set failed 1
        }
        set next [$sink getInst]
        set step $passed
      }
    }
    if {$ended || $next eq ""} {
      break
    }

    # Each scan flip-flop drives QN, so it inverts too.
    incr length
    incr inversions [expr {$step + 1}]
    set last [$next getName]
    if {$first eq ""} {
      set first $last
    }
    puts $order "$chain $length [[$next getMaster] getName] $last"
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    puts "FAIL chain $chain does not reach scan_out\[$chain\] after '$last'"
    set failed 1
    continue
  }
  incr inversions $tail
  puts $summary "$chain $length [expr {$inversions % 2}] $first $last"
  puts "Chain $chain: $length flip-flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $summary
close $order
exit $failed
