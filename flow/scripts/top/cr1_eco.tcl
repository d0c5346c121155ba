source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_SCRIPTS)/free_sites.tcl
set block [ord::get_db_block]

# the start's cells and nets, which the repair must neither size, remove nor buffer
set start_insts [$block getInsts]
set start_nets [$block getNets]

free_sites_init
global_route -start_incremental

# functional patch, then each new cell in the free sites nearest to the pins it connects to,
# those beside the start's pins first
source $::env(ECO_PATCH)
proc place_new_cells { cells } {
  set waiting $cells
  while { [llength $waiting] > 0 } {
    set later {}
    foreach inst $waiting {
      if { [catch { free_sites_pin_centre $inst } centre] } {
        lappend later $inst
        continue
      }
      free_sites_place $inst {*}$centre
    }
    if { [llength $later] == [llength $waiting] } {
      utl::error FLW 1012 "[llength $later] new cells connect to no placed cell"
    }
    set waiting $later
  }
}
place_new_cells $eco_cells

# The marks go on only now, since odb refuses new connections to a do-not-touch cell or net.
# Fill stays free, since a new cell replaces the fill under it.
foreach inst $start_insts {
  set touch_before([$inst getName]) [$inst isDoNotTouch]
  if { ![free_sites_is_fill $inst] } {
    $inst setDoNotTouch 1
  }
}
foreach net $start_nets {
  if { ![$net isSpecial] } {
    set net_touch_before([$net getName]) [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

# repair on the new nets only, slew and capacitance, then setup at SS and hold at FF
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set before [$block getInsts]
foreach inst $before {
  set existing([$inst getName]) 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
set repair_cells {}
foreach inst [$block getInsts] {
  if { ![info exists existing([$inst getName])] } {
    lappend repair_cells $inst
  }
}
puts "cr1 eco: [llength $repair_cells] repair cells"
foreach inst $repair_cells {
  set box [$inst getBBox]
  free_sites_place $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Every signal net is routed again by the detailed router, on the guides of the incremental global
# route. With only the nets on new cells routed afresh, or none, the router kept 229 and about
# 500 violations beside the new cells (run record "Change CR-1 as an ECO"), since it does not
# rip up enough of the wires that it finds in place.
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "cr1 eco: wires of $rerouted nets removed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/cr1_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/cr1_antennas.log

# new cells get their supply before the start's do-not-touch marks return to what they were
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
foreach name [array names touch_before] {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setDoNotTouch $touch_before($name)
  }
}
foreach name [array names net_touch_before] {
  [$block findNet $name] setDoNotTouch $net_touch_before($name)
}
global_connect
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap}
report_checks -path_delay min -group_path_count 5

set stream [open $::env(RESULTS_DIR)/cr1_fill_removed.txt w]
puts $stream [join [lsort $free_removed] "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
close [open $::env(RESULTS_DIR)/cr1_eco.done w]
