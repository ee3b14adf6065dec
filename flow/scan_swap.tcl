# SCAN SWAP
# Each flip-flop becomes its scan twin (SDFH for DFFHQN, SDFL for DFFLQN) with
# its enable on scan_en. Scan inputs stay open until the chains are stitched
# after the first global placement. Synchronizer stages keep their plain
# flip-flops and stay out of the chains, so that each first stage sees only
# its foreign signal.
set synchronizer_stage {\.stage[12](\\\[|\$)}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "No scan_en net."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }
  if {[regexp $synchronizer_stage [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "$master has no scan twin."
  }

  # A new instance of the same name takes over the pins of the old one.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, $kept synchronizer stages kept."
