# SCAN OUTPUTS APART
# Global placement removes the buffers that the synthesized netlist puts on
# the scan outputs, which leaves them all on the tie cell's net, together with
# the registers and SRAM inputs that read the same constant. The stitch
# removes the driver of each scan output's net, so every scan output that
# shares its net first gets an empty net of its own, and the tie cell stays.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {scan_out\[*\]} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set shared [expr {[llength [$net getBTerms]] > 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {!$shared} {
    continue
  }
  # The constant's net must not keep a scan output's name.
  if {[string match {scan_out*} [$net getName]]} {
    $net rename "scan_tie_[$net getId]"
  }
  $bterm disconnect
  $bterm connect [odb::dbNet_create $block "scan_port_[$bterm getId]"]
  incr moved
}
puts "Scan outputs moved off a shared net: $moved"

source $::env(MVI_ROOT)/flow/scan_stitch.tcl
