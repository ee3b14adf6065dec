foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

if {$::env(CHECK_SIDE) eq "flat"} {
  # FLAT LAYOUT
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)

  foreach clock {core_clk cfg_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$pin vertices] 0]
    set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    puts [format "REFERENCE %s %s %.3f %.3f" $clock [get_full_name $pin] $early $late]
  }
} else {
  # LIBERTY MODEL
  read_liberty $::env(CHECK_MODEL)
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_SOCKET)
  link_design mvi_socket

  # The block's registers stand behind the model, so each delay that counts
  # from a register clock pin gets that pin's arrival in the flat layout.
  set channel [open $::env(CHECK_REFERENCE)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "REFERENCE"} {
      lassign $line - clock pin early late
      set arrival($clock,early) $early
      set arrival($clock,late) $late
    }
  }
  close $channel
  if {![info exists arrival(core_clk,late)] || ![info exists arrival(cfg_clk,late)]} {
    error "$::env(CHECK_REFERENCE): no reference arrivals"
  }

  set shifted 0
  proc port_delay {command direction args} {
    global arrival shifted
    set options [lrange $args 1 end-1]
    set clock [lindex $options [expr {[lsearch $options -clock] + 1}]]
    set at [lsearch $options -reference_pin]
    if {$at < 0} {
      return [$command {*}$args]
    }
    set options [lreplace $options $at [expr {$at + 1}]]
    set sides [expr {"-max" in $options ? "max" : ("-min" in $options ? "min" : "max min")}]
    set options [lsearch -all -inline -not -regexp $options {^-(max|min|add_delay)$}]
    foreach side $sides {
      set shift $arrival($clock,[expr {$side eq "max" ? "late" : "early"}])
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
      $command [expr {[lindex $args 0] + $shift}] {*}$options -$side -add_delay [lindex $args end]
      incr shifted
    }
  }
  rename set_input_delay set_input_delay_as_written
  rename set_output_delay set_output_delay_as_written
  interp alias {} set_input_delay {} port_delay set_input_delay_as_written input
  interp alias {} set_output_delay {} port_delay set_output_delay_as_written output
  # The socket is the top here, not mvi.
  proc current_design {args} {}

  set channel [open $::env(CHECK_SDC)]
  set text [read $channel]
  close $channel
  regsub -all {\-clock \[get_clocks \{([^\}]*)\}\]} $text {-clock \1} text
  regsub -all {\[get_pins \{([^\}]*)\}\]} $text {{\1}} text
  eval $text
  if {$shifted == 0} {
    error "$::env(CHECK_SDC): no port delay with a reference pin"
  }
  puts "SHIFTED $shifted port delays"
}

# WORST SLACK BY PORT GROUP
foreach group {est ren pnl reg scan} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    if {[llength $ports] == 0} {
      continue
    }
    set side_of_port [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
      set slacks {}
      foreach end [find_timing_paths $side_of_port $ports -path_delay $side -group_path_count 1] {
        lappend slacks [get_property $end slack]
      }
      set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts "SLACK $group $direction $check $worst"
    }
  }
}
