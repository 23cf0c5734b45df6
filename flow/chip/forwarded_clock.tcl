# FORWARDED CLOCK
# tx_clk is a generated clock on its output port, so the net from its register to the pad lies on
# a clock's source path although the timer sees it as data. Rebuffering that net during
# timing-driven placement leaves stale path tags in OpenSTA, which aborts in requiredsSave. The net
# is kept as synthesized, and its delay is balanced against tx_data by placement.
set block [ord::get_db_block]
set pad_net [[$block findBTerm tx_clk] getNet]
foreach iterm [$pad_net getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set_dont_touch [get_nets [[[$pad findITerm c2p] getNet] getName]]
  }
}
