# LIBRARIES AND LAYOUT
# The SS libraries give Liberty power and the units of the platform's wire
# resistances, so they are read only for those. OpenROAD's analysis went wrong
# with them loaded beside sign-off's power table (337 mV on VDD at 40 um, where
# it reads 11.2 mV without them).
set table $::env(IR_POWER)
set rc $::env(IR_RC)
if {$table eq "" || $rc ne "kit"} {
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(IR_DIR)
set supply $::env(IR_SUPPLY)

# LAYER RESISTANCE
# kit: ohms per square of each layer (the platform's ohms per micron times the
# layer's minimum width) and ohms per cut of each via layer, as sign-off's drop
# analysis takes them. The platform gives no M8 and M9 values, so these take
# M7's; the extraction rules would give 0.34 and 0.36 ohms per square.
# flow: the final report's settings. platform: the same without the M8 and M9
# values of final_report_rc.tcl.
if {$rc eq "kit"} {
  set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
  }
  dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
  }
} elseif {$rc eq "flow" || $rc eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$rc eq "flow"} {
    source [file dirname [info script]]/final_report_rc.tcl
  }
} else {
  utl::error FLW 40 "IR_RC is kit, flow or platform, not $rc."
}

# POWER
# Sign-off's power table holds each instance's power over the workload at SS.
# Sign-off adds each SRAM's read power from the limits to it, and so do we.
# Without a table the power is Liberty's with the default activity, as in the
# final report.
if {$table ne ""} {
  if {![file exists $table]} {
    utl::error FLW 44 "$table is missing; sign-off's power check writes it."
  }
  set read_mw $::env(IR_MACRO_MW)
  set watts [dict create]
  set file [open $table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell - - - total
    if {[dict exists $read_mw $cell]} {
      set total [expr {$total + 1e-3 * [dict get $read_mw $cell]}]
    }
    if {$total > 0} {
      dict set watts $name $total
    }
  }
  close $file

  # The table's names are written without escapes.
  set found 0
  set total_w 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set total_w [expr {$total_w + [dict get $watts $name]}]
    incr found
  }
  if {$found != [dict size $watts]} {
    utl::error FLW 41 "[expr {[dict size $watts] - $found}] instances of $table are not in the layout."
  }
  set power_note [format "%.1f mW from %s" [expr {1e3 * $total_w}] [file tail $table]]
} else {
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
  set power_note "Liberty power, default activity"
}

# FEED POINTS
# Points from the sources file of flow/power_sources.tcl, each a square as wide
# as the strap. Without one every M9 strap is a pin and feeds its net over its
# whole length, as in the final report.
set sources $::env(IR_SOURCES)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set feed($net) {}
  set note($net) "all M9 straps"
  if {$sources eq ""} {
    continue
  }
  set width 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set width [expr {double([$box getDX]) / [$block getDbUnitsPerMicron]}]
      }
    }
  }
  set file [open $sources]
  set text [read $file]
  close $file
  set start [string first "sources.$net = \[" $text]
  if {$start < 0} {
    utl::error FLW 42 "$sources has no sources for $net."
  }
  set points [string range $text $start [string first "\n\]" $text $start]]
  set vsrc $out/$net.vsrc
  set file [open $vsrc w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $file [format "%s, %s, %.3f, %s" $x $y $width [expr {$net eq "VDD" ? $supply : 0}]]
    incr count
  }
  close $file
  if {$count == 0 || $width == 0} {
    utl::error FLW 43 "$net has no feed points or no M9 strap."
  }
  set feed($net) [list -vsrc $vsrc]
  set note($net) "$count feed points"
}

# ANALYSIS
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}$feed($net) -voltage_file $out/$net.voltage.csv

  # The worst pin is the lowest on VDD and the highest on VSS.
  set file [open $out/$net.voltage.csv]
  gets $file
  set worst -1
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.1f, %.1f)" [string map {\\ {}} $inst] $x $y]
    }
  }
  close $file
  puts [format "IR %s %.2f%% %.2f mV at %s, %s, %s" $net [expr {100 * $worst / $supply}] \
    [expr {1e3 * $worst}] $where $note($net) $power_note]
  set percent($net) [expr {100 * $worst / $supply}]
}

# SHARE
# With IR_MAX_PCT set, a drop over it on either supply stops the run.
set over {}
if {[info exists ::env(IR_MAX_PCT)] && $::env(IR_MAX_PCT) ne ""} {
  foreach net {VDD VSS} {
    if {$percent($net) > $::env(IR_MAX_PCT)} {
      lappend over [format "%s %.2f%%" $net $percent($net)]
    }
  }
  if {[llength $over]} {
    utl::error FLW 45 "drop over the block's share of $::env(IR_MAX_PCT)% of the supply: [join $over {, }]"
  }
  puts "IR within the block's share of $::env(IR_MAX_PCT)% on VDD and VSS"
}
