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
# taken: row bottom -> list of {xMin xMax} of fixed cells and of the cells fixed here so far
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

# Fixes inst at the free site nearest to the point (x, y), its centre, within four rows of it,
# and returns the distance in um. rows and taken are the caller's.
proc fix_near { inst x y } {
  upvar 1 rows rows taken taken row_height row_height
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set row_y [lindex $row 0]
    set distance_y [expr { abs($row_y + $row_height / 2 - $y) }]
    if { $distance_y > 4 * $row_height } {
      continue
    }
    set free [free_x $taken $row [expr { $x - $width / 2 }] $width]
    if { $free eq "" } {
      continue
    }
    set distance [expr { abs($free + $width / 2 - $x) + $distance_y }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $free $row_y [lindex $row 4]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 1052 "no free site near ($x, $y) for [$inst getName]"
  }
  lassign $best distance free row_y orient
  $inst setOrient $orient
  $inst setLocation $free $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $free [expr { $free + $width }]]
  return [expr { $distance / 1000.0 }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set port_buffers {}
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
  set distance [fix_near $buffer [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  $net setDoNotTouch 1
  lappend port_buffers $buffer
  utl::info FLW 1051 "port buffer [$buffer getName] fixed $distance um from [$bterm getName]"
}

repair_timing_helper

# the chains behind the port buffers
# Hold repair pads each lane output with buffers ahead of its port buffer, and with the lane edge
# nearly full the legalizer had put them, and the lane inverter among them, up to 12 um apart: a
# lane path ran 13 ps over at SS after routing. Every buffer or inverter behind a port buffer that
# drives nothing else is fixed at the free site nearest its load, back to the first cell that
# drives more than one load or is a register, before the other cells are legalized around them.
set chain_cells {}
foreach buffer $port_buffers {
  set load $buffer
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [[$load findITerm A] getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] \
           || [$driver getPlacementStatus] ne "PLACED" } {
      break
    }
    lassign [centre $load] x y
    fix_near $driver $x $y
    lappend chain_cells $driver
    set load $driver
  }
}
utl::info FLW 1053 "[llength $chain_cells] cells fixed behind [llength $port_buffers] port buffers"

# They stay fixed and are kept from resizing to the end: set free again, the port buffers and
# chains of the lowest rows were moved about 12 um by the legalizer after the global route's repair.
# global_connect passes over cells marked do-not-touch, so the new hold buffers get their supply
# pins first.
global_connect
foreach inst [concat $port_buffers $chain_cells] {
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
