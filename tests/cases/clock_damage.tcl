# One SRAM clock pin is moved from its own buffer onto the clock trunk, as if
# the tree had left it behind; the clock report must fail on its offset.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    set trunk [[$inst findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $trunk
    puts "moved [$inst getName]/clk onto [$trunk getName]"
    break
  }
}
write_db $::env(FAULTY_DB)
