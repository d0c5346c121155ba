source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
remove_fillers

# routed parasitics first, so that at_mean_arrival in the constraints takes the
# routed tree's arrivals, as sign-off does
read_spef $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE).spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate, which would leave
# the registers behind the gates without repair in shift. Those ports are left free here.
if { [env_var_exists_and_non_empty FREE_PORTS] } {
  unset_case_analysis [get_ports $::env(FREE_PORTS)]
}
# worst slacks and the pins over the slew and capacitance limits, for the log
proc eco_figures {} {
  return "setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]\
    slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
}
puts "eco $::env(ECO_STAGE) before: [eco_figures]"

# each net's pins and each cell's master and place, to find what the repair touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The HB4xp67 delay cell stays barred here. Placed after routing, two of them on the partition
# and several on the top got no pin access, and their nets stayed unrouted.
set_dont_use $::env(DONT_USE_CELLS)
# In the rounds after the first (ECO_ONLY_VIOLATED), each repair runs only where its check fails
# on the new wires, and then to the same margins as in the first round, so that a round which
# finds nothing wrong changes nothing.
set only_violated [expr { [env_var_exists_and_non_empty ECO_ONLY_VIOLATED] && $::env(ECO_ONLY_VIOLATED) }]

# slew and capacitance on the routed wires first, where a level asks for it
set electrical_misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { [env_var_exists_and_non_empty ECO_REPAIR_DESIGN] && (!$only_violated || $electrical_misses > 0) } {
  repair_design -slew_margin $::env(ECO_REPAIR_DESIGN) -cap_margin $::env(ECO_REPAIR_DESIGN)
}

# The delay cells (HB*) have the kit's weakest output. When the ECO routes the whole design again,
# some long nets of the top come back with half as much again of resistance and capacitance (run
# 21: net4284, driven by the tree stage's hold cell hold4288, went from 912 to 1385 ohm and from
# 8.9 to 13.2 fF), and delay cells on them then broke the slew limit. Where a level gives a
# threshold, every delay cell whose output slew is above it becomes a buffer of the same
# threshold voltage; the hold passes of the round, which come after this one, put back the delay
# with cells near the loads.
if { [env_var_exists_and_non_empty ECO_DELAY_CELL_SLEW] } {
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^HB[0-9]xp67_ASAP7_75t_([RLS]+)$} $master -> vt] || [$inst isDoNotTouch] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if { $pin eq "" || [get_property $pin slew_max] <= $::env(ECO_DELAY_CELL_SLEW) } {
      continue
    }
    lappend swapped "[$inst getName] ([format %.1f [get_property $pin slew_max]] ps)"
    replace_cell [$inst getName] BUFx2_ASAP7_75t_$vt
  }
  puts "eco $::env(ECO_STAGE): [llength $swapped] delay cells over $::env(ECO_DELAY_CELL_SLEW) ps made buffers: $swapped"
}
set checks {}
if { !$only_violated || [sta::worst_slack_cmd max] < 0 } {
  lappend checks -setup
}
if { !$only_violated || [sta::worst_slack_cmd min] < 0 } {
  lappend checks -hold
}
if { [llength $checks] == 2 } {
  repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
} elseif { [llength $checks] == 1 } {
  repair_timing {*}$checks -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
} else {
  puts "eco $::env(ECO_STAGE): no setup or hold miss, timing repair left out"
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set stream [open $::env(RESULTS_DIR)/eco_nets.txt a]
puts $stream [join $touched "\n"]
close $stream
puts "eco $::env(ECO_STAGE): [llength $touched] nets to route again"

puts "eco $::env(ECO_STAGE) after, touched nets unextracted: [eco_figures]"
orfs_write_db $::env(ECO_DB)
close [open $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE).done w]
