# The divide-by-4 flop's clock against the registers that clk_d4 crosses with, on the routed top.
#
# The tree stage balances the clk_d4 registers to the mean arrival of all the top's clk_core
# registers. The clock report judges the mean skew over the register pairs that a timed path
# joins between clk_core and clk_d4, a few hundred registers whose mean can lie 40 ps from that of
# all, and the placement estimate misjudges the long wire from the early tap to the flop. In the
# first layout of release 1.5 the mean pair skew came out -33.3 ps at SS against a limit of 20 ps
# either way (run record "Ring node reset of release 1.4"). This stage measures it on the routed
# wires, extracted at SS, and adds delay buffers ahead of the early tap until it is within half a
# buffer of 0. It only adds delay: a mean skew that is already late is left as it is and only
# reported. The routed ECO rounds that follow repair hold and setup around the new clock.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
remove_fillers
read_spef $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
set tap [$block findInst divider_tap]
if { $tap eq "NULL" || $delay_master eq "NULL" } {
  utl::error FLW 1030 "the divider tap or the delay buffer $::env(TOP_DELAY_BUFFER) is missing"
}

# the clock pins of each pair, clk_core register first, as the clock report takes them
proc crossing_pairs { } {
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pins [string range $name 0 [expr { [string last / $name] - 1 }]] $name
  }
  set pairs [dict create]
  foreach {from to} {clk_core clk_d4 clk_d4 clk_core} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      if { [$end target_clk_path] == "NULL" } {
        continue
      }
      set launch_name [get_full_name [[[$end path] start_path] pin]]
      set capture_name [get_full_name [$end pin]]
      set launch [string range $launch_name 0 [expr { [string last / $launch_name] - 1 }]]
      set capture [string range $capture_name 0 [expr { [string last / $capture_name] - 1 }]]
      if { ![dict exists $clock_pins $launch] || ![dict exists $clock_pins $capture] } {
        continue
      }
      if { $from == "clk_core" } {
        dict set pairs [list [dict get $clock_pins $launch] [dict get $clock_pins $capture]] 1
      } else {
        dict set pairs [list [dict get $clock_pins $capture] [dict get $clock_pins $launch]] 1
      }
    }
  }
  if { [dict size $pairs] == 0 } {
    utl::error FLW 1031 "no register pair crosses between clk_core and clk_d4"
  }
  return [dict keys $pairs]
}

# mean of the clk_d4 arrival less the clk_core arrival, each the midpoint of early and late
proc crossing_gap { pairs } {
  set total 0.0
  foreach pair $pairs {
    lassign $pair core d4
    set core_pin [get_pins $core]
    set d4_pin [get_pins $d4]
    set total [expr { $total + ([get_property $d4_pin arrival_max_rise] + [get_property $d4_pin arrival_min_rise]
                                 - [get_property $core_pin arrival_max_rise]
                                 - [get_property $core_pin arrival_min_rise]) / 2 }]
  }
  return [expr { $total / [llength $pairs] }]
}

# one delay buffer ahead of the tap's input, beside the tap
proc add_delay { index } {
  global block delay_master tap
  set input [$tap findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master divider_delay_$index]
  set output [odb::dbNet_create $block divider_delay_net_$index]
  $output setSigType CLOCK
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  return [list [$net getName] [$output getName]]
}

set pairs [crossing_pairs]
set gap [crossing_gap $pairs]
puts [format "divider balance: %d register pairs, mean pair skew %.1f ps at SS" [llength $pairs] $gap]

# The step is the delay of the tree stage's last delay buffer ahead of the tap, the same cell
# driving the same kind of load, midpoint of early and late. The timer does not see cells added
# on the extracted wires until they are routed, so the step is not measured on a new buffer.
set feed [[$tap findITerm A] getNet]
set driver ""
foreach iterm [$feed getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver [$iterm getInst]
  }
}
if { $driver eq "" || [[$driver getMaster] getName] ne [$delay_master getName] } {
  utl::error FLW 1032 "the divider tap is not fed by a $::env(TOP_DELAY_BUFFER) of the tree stage"
}
set driver_in [get_pins [$driver getName]/A]
set driver_out [get_pins [$driver getName]/Y]
set step [expr { ([get_property $driver_out arrival_max_rise] + [get_property $driver_out arrival_min_rise]
                  - [get_property $driver_in arrival_max_rise] - [get_property $driver_in arrival_min_rise]) / 2 }]
if { $step < 5.0 } {
  utl::error FLW 1033 [format "the delay buffer %s takes %.1f ps only" [$driver getName] $step]
}

set touched {}
set added 0
if { $gap < 0 } {
  set count [expr { int(round(-$gap / $step)) }]
  while { $added < $count } {
    lappend touched {*}[add_delay $added]
    incr added
  }
  puts [format "divider balance: step %.1f ps (%s), %d delay buffers, expected mean pair skew %+.1f ps" \
    $step [$driver getName] $added [expr { $gap + $added * $step }]]
} else {
  puts "divider balance: the mean pair skew is late already, nothing added"
}

if { $added > 0 } {
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if { ![string match divider_delay_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# the routing session that follows routes the design again if any net is named here
set stream [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $stream [join [lsort -unique $touched] "\n"]
close $stream
orfs_write_db $::env(ECO_DB)
close [open $::env(RESULTS_DIR)/divider.done w]
