source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS_COMMON)/clock_layers.tcl
set block [ord::get_db_block]

# nets that the repair sessions touched
# Incremental global routing in a new session gives no guides to the nets that the repair
# sessions made, and the detailed router of a new session does not keep the wires that it finds.
# So once any net has changed, every signal wire goes and the whole design is routed again.
set stream [open $::env(RESULTS_DIR)/eco_nets.txt]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if { $name ne "" && $net ne "NULL" && [llength [$net getITerms]] > 0 } {
    lappend touched $net
  }
}
puts "eco route: [llength $touched] nets changed"

if { [llength $touched] > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(FLOW_SCRIPTS_COMMON)/clock_layers.tcl
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$arguments
  if { [repair_antennas] } {
    detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    set open_nets {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend open_nets "[$net getName] ([$net getSigType], [llength [$net getITerms]] pins)"
      }
    }
    puts "eco route: [llength $open_nets] nets without wires: [lrange $open_nets 0 20]"
    orfs_write_db $::env(RESULTS_DIR)/5_route_open.odb
    error "the ECO left unrouted nets"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/eco_route.done w]
