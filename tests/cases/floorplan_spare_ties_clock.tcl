# expect: spare_ties
# message: not from clk_core
# input: odb
# A spare flop clocked by clk_reg, whose root net reaches it before the clock tree is built.
set block [ord::get_db_block]
set clock [[$block findBTerm clk_reg] getNet]
foreach inst [$block getInsts] {
  if {[string match spare_*_SDFHx1_* [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $clock
    break
  }
}
