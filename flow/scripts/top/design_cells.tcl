set block [ord::get_db_block]

# instances of one master, in name order
proc instances_of { master } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort $names] { $block findInst $name }]
}

source [file join [file dirname [info script]] .. common driver_behind.tcl]

# the one cell below a net, looking on through buffers
proc load_past_buffers { net } {
  while { $net != "NULL" } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
    if { [llength $loads] != 1 } {
      return "NULL"
    }
    set inst [lindex $loads 0]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  return "NULL"
}

set partitions [instances_of jc_subcarrier]
set srams [instances_of fakeregfile_128x64]

# test clock muxes and the divide-by-4 flop
# clk_d4 is defined on its mux's output, and the flop drives the mux's functional input through an
# inverter. The ring clock mux is the only load of the clk_ring port, past any port buffer.
set divider_mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks clk_d4] sources] 0]] getInst]
set divider_flop [driver_behind [[$divider_mux findITerm B2] getNet] {^(BUF|INV)}]
set ring_mux [load_past_buffers [[$block findBTerm clk_ring] getNet]]
if { $divider_flop == "NULL" || ![[$divider_flop getMaster] isSequential] || $ring_mux == "NULL" } {
  utl::error FLW 1041 "expected the divide-by-4 flop behind the clk_d4 mux and one clock mux below clk_ring"
}
