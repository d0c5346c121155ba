source $::env(FLOW_SCRIPTS)/partition_cts.tcl

# Port budgets count from the mean register clock of the built tree, so the
# constraints are read again before any repair. Repair on ideal port timing
# pads every input for hold by the whole insertion delay.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# output port buffers at their pins, fixed, their nets held
# The top's timing view of this block leaves out the wire behind the block's last cell. Placed by
# the tool, port buffers stood up to 15 um from their lane pins, and hold repair put its delay
# cells between them and the pins; the views' lane clock-to-output then came out up to 10.5 ps
# early at SS. Moved onto their pins and left to the legalizer, the buffers of the dense lane edge
# (128 pins on 26 um) still went up to 13 um away. So each port buffer that drives its pin alone
# takes the free site nearest its pin, in the pin's row or the rows next to it, and is fixed there
# before the other cells are legalized around it; its output net is held, so that hold repair pads
# the net ahead of the buffer.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr { [lindex $rows 1 0] - [lindex $rows 0 0] }]
# taken: row bottom -> list of {xMin xMax} of fixed cells and of port buffers placed so far
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# the free x nearest to target for a cell of the given width in one row, or "" if there is none
proc free_x { taken row target width } {
  lassign $row y row_min row_max site
  set busy [expr { [dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {} }]
  set best ""
  set edges [list $row_min]
  foreach interval $busy {
    lappend edges [lindex $interval 1]
  }
  # each gap starts at a row start or after a taken interval
  foreach gap_start $edges {
    set gap_end $row_max
    foreach interval $busy {
      if { [lindex $interval 0] >= $gap_start } {
        set gap_end [expr { min($gap_end, [lindex $interval 0]) }]
      }
    }
    set low [expr { $row_min + (($gap_start - $row_min + $site - 1) / $site) * $site }]
    set high [expr { $row_min + (($gap_end - $width - $row_min) / $site) * $site }]
    if { $high < $low } {
      continue
    }
    set x [expr { $row_min + (($target - $row_min) / $site) * $site }]
    set x [expr { max($low, min($high, $x)) }]
    if { $best eq "" || abs($x - $target) < abs($best - $target) } {
      set best $x
    }
  }
  return $best
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set driver [lindex $iterms 0]
  set buffer [$driver getInst]
  if { ![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$buffer getMaster] getWidth]
  set best ""
  foreach row $rows {
    set row_y [lindex $row 0]
    set distance_y [expr { abs($row_y + $row_height / 2 - $pin_y) }]
    if { $distance_y > 4 * $row_height } {
      continue
    }
    set x [free_x $taken $row [expr { $pin_x - $width / 2 }] $width]
    if { $x eq "" } {
      continue
    }
    set distance [expr { abs($x + $width / 2 - $pin_x) + $distance_y }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $x $row_y [lindex $row 4]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 1052 "no free site near [$bterm getName] for its port buffer [$buffer getName]"
  }
  lassign $best distance x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr { $x + $width }]]
  $net setDoNotTouch 1
  utl::info FLW 1051 "port buffer [$buffer getName] fixed [expr { $distance / 1000.0 }] um from [$bterm getName]"
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
