set block [ord::get_db_block]
source $::env(TOP_SCRIPTS)/design_cells.tcl

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The clock tree that a flop hangs on: its clock net traced back through clock gates and buffers
# to a port, a test clock mux or a partition's clk_d2_out.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "undriven:[$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return "[$source getName]/[[$driver getMTerm] getName]"
    }
  }
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest neighbour from a start point, so that each chain follows the placement.
proc order_by_distance { insts x y } {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[location $inst]]
  }
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# input side of a scan port, past the port buffer that the flow may have added
proc scan_input_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc connect_scan_output { name net } {
  set target [[ord::get_db_block] findBTerm $name]
  set old_net [$target getNet]
  set driver [driver_of $old_net]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set target [[$driver getInst] findITerm A]
    set old_net [$target getNet]
  }
  $target disconnect
  $target connect $net

  # the tie cell that held the port low goes once it drives nothing
  if { [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1 } {
    set tie [driver_of $old_net]
    if { $tie != "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
  }
}

# scan flops by clock tree
array set domain {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend domain([clock_root $inst]) $inst
  }
}

set roots(core) clk_core
set roots(estimator) [$divider_mux getName]/Y
set roots(ring) [$ring_mux getName]/Y
for { set k 0 } { $k < 4 } { incr k } {
  set roots(lane$k) [[lindex $partitions $k] getName]/clk_d2_out
}
set known {}
foreach name [array names roots] {
  lappend known $roots($name)
  if { ![info exists domain($roots($name))] } {
    utl::error FLW 981 "no scan flop hangs on $roots($name)"
  }
}
foreach root [array names domain] {
  if { $root ni $known } {
    utl::error FLW 982 "[llength $domain($root)] scan flops hang on an unexpected clock $root"
  }
}

# Chain 16 holds the core domain, 17 the estimator, 18 the ring node and 19 the four lanes.
# Each lane change goes through a lockup latch on the clock of the lane before it.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set chains [list 16 [list core] 17 [list estimator] 18 [list ring] 19 [list lane0 lane1 lane2 lane3]]
foreach {chain parts} $chains {
  set port_name "scan_in\[$chain\]"
  set previous [scan_input_net $port_name]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set length 0
  set part_index 0
  foreach part $parts {
    set order [order_by_distance $domain($roots($part)) $x $y]

    # A chain must not end on the first stage of a synchronizer. The flat netlist keeps no module
    # hierarchy, so that stage is known only by the register name inside jc_sync.
    set last [lindex $order end]
    if { [string match *sync.stage_1* [$last getName]] } {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    if { $part_index > 0 } {
      lassign [split $roots($previous_part) /] source pin
      set clock_net [[[$block findInst $source] findITerm $pin] getNet]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$part_index"]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${part_index}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$length"]
        $output connect $previous
      }
      incr length
    }
    lassign [location [lindex $order end]] x y
    set previous_part $part
    incr part_index
  }
  connect_scan_output "scan_out\[$chain\]" $previous
  utl::info FLW 983 "scan chain $chain: $length flops, [expr { $part_index - 1 }] lockup latches"
}
