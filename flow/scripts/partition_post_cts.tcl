source $::env(FLOW_SCRIPTS)/partition_cts.tcl

# Port budgets count from the mean register clock of the built tree, so the
# constraints are read again before any repair. Repair on ideal port timing
# pads every input for hold by the whole insertion delay.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# output port buffers at their pins, their nets held
# The top's timing view of this block leaves out the wire behind the block's last cell. Placed by
# the tool, port buffers stood up to 15 um from their lane pins, and hold repair put its delay
# cells between them and the pins; the views' lane clock-to-output then came out up to 10.5 ps
# early at SS. Each port buffer that drives its pin alone goes to the pin, and its output net is
# held, so that hold repair pads the net ahead of the buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set driver [lindex $iterms 0]
  if { ![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  [$driver getInst] setLocation [$box xMin] [$box yMin]
  $net setDoNotTouch 1
  utl::info FLW 1051 "port buffer [[$driver getInst] getName] placed at [$bterm getName]"
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
