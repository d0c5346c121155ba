set block [ord::get_db_block]

source [file join [file dirname [info script]] common driver_behind.tcl]

# divider mux behind the clk_d2_out port buffer, and the flop behind the mux's functional input
set mux [driver_behind [[$block findBTerm clk_d2_out] getNet] {^BUF}]
set flop "NULL"
if { $mux != "NULL" } {
  set flop [driver_behind [[$mux findITerm B2] getNet] {^(BUF|INV)}]
}
if { $flop == "NULL" || ![[$flop getMaster] isSequential] } {
  utl::error FLW 1031 "expected the divider flop and its clock mux behind clk_d2_out"
}
