# the platform prices clock wires at 51 ohm/um, while the trunk runs on M4
# and M5 at about 20
set_wire_rc -clock -layer M5

# The divider's output flop and the test clock input of its mux are clocked
# from an early tap that partition_cts.tcl builds after the tree, so they
# leave clk_core here and the tree is balanced without them.
source $::env(FLOW_SCRIPTS)/partition_divider.tcl
[$flop findITerm CLK] disconnect
[$mux findITerm A2] disconnect
