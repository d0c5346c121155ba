source $::env(TOP_SCRIPTS)/cts.tcl

# test and scan enable trees
# The constants on scan_en and test_mode are lifted for one repair_design with a fanout limit on
# these two ports alone, and restored with the constraints below, because the resizer leaves a net
# under case analysis unbuffered. The slew margin leaves room for the routed wires of the tree.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_max_fanout 16 $test_ports
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10 -verbose

# input port buffers
# buffer_ports passed over the scan inputs that the chains were stitched to after it ran.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength [lmap iterm $loads { expr { [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm } }]] == 0 } {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer input_$name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block input_${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  utl::info FLW 1021 "buffer added behind [$bterm getName]"
}

# output port buffers
# buffer_ports ran before the scan chains were stitched, so a chain's last flop can drive its
# scan output straight. Every output buffer stands at its pin, because the top's timing view
# leaves out the wire behind it: placed by the tool, scan_out buffers drove up to 10 fF of wire
# and the view's clock-to-output came out 93 ps early at SS.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 } {
    [$driver getInst] setLocation [$box xMin] [$box yMin]
    continue
  }
  # The port keeps its net, which may carry the port's name, and the driver and the other loads
  # move to a new one. Moved to a new net instead, the port left its old name on the internal
  # net, which the written netlist then joined to the port.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer output_$name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set unbuffered [odb::dbNet_create $block output_${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $unbuffered
  }
  [$buffer findITerm A] connect $unbuffered
  [$buffer findITerm Y] connect $net
  utl::info FLW 1022 "buffer added ahead of [$bterm getName]"
}
global_connect

# Port budgets count from the mean register arrival of the built tree, so the constraints are
# read again before repair. Repair on ideal port timing would pad every input for hold by the
# whole insertion delay.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stage 4_cts
source $::env(TOP_SCRIPTS)/slack_report.tcl
