# TAPS IN KEEP-OUTS
# Tap insertion fills the rows under the blockages of narrow gaps too. Those
# taps would sit where no cell may go, so they are removed again.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Removed $removed taps under blockages."
