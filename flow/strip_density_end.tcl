# PARTIAL BLOCKAGES OFF
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed partial blockages."
