set scope $::env(FLAT_SCOPE)
set result [open $::env(FLAT_RESULT) w]
proc record {args} {
  puts $::result [join $args \t]
}

if {$scope eq "flat"} {
  source [file dirname [info script]]/flat_load.tcl
} else {
  # one level alone, on the same netlists and parasitics as the flat run
  source [file dirname [info script]]/asap7_libraries.tcl
  foreach library [asap7_libraries $::env(FLAT_CORNER)] {
    read_liberty $library
  }
  if {$scope eq "top"} {
    read_liberty $::env(FLAT_PARTITION_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design jc_top
    set spef $::env(FLAT_TOP_SPEF)
  } else {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
    link_design jc_subcarrier
    set spef $::env(FLAT_PARTITION_SPEF)
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLAT_SDC)
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# worst setup, total negative setup and worst hold slack by level
proc level_of {name} {
  if {[regexp {^(u_sc[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

set worst_setup {}
set worst_hold {}
set negative {}
set checked 0
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin]]
  if {$scope ne "flat"} {
    set level $scope
  }
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![known $slack]} continue
    incr checked
    upvar 0 worst_$side worst
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack [get_full_name $pin]]
    }
    if {$side eq "setup"} {
      if {![dict exists $negative $level]} {
        dict set negative $level 0.0
      }
      if {$slack < 0} {
        dict set negative $level [expr {[dict get $negative $level] + $slack}]
      }
    }
  }
}
if {$checked == 0} { error "no endpoint has a slack" }

foreach level [lsort [dict keys $worst_setup]] {
  lassign [dict get $worst_setup $level] slack endpoint
  record setup_wns $level [format %.1f $slack] $endpoint
  record setup_tns $level [format %.1f [dict get $negative $level]]
}
foreach level [lsort [dict keys $worst_hold]] {
  lassign [dict get $worst_hold $level] slack endpoint
  record hold_wns $level [format %.1f $slack] $endpoint
}

# the same figures as the timer reports them, so that the sums above can be compared
record setup_wns_timer all [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
record setup_tns_timer all [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record hold_wns_timer all [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# partition port budgets against the flat paths
# Each budget counts from the mean clk_core arrival at the partition's own registers, as in
# the partition's constraints. The flat arrival is taken at the first cell inside the
# partition (its port buffer), so it includes the short wire behind the port, and the flat
# required time is taken at the partition's output buffer.
if {$scope eq "flat" && $::env(FLAT_MODE) eq "func"} {
  set period 1000.0
  set setup_uncertainty 30.0
  set hold_uncertainty 10.0
  set input_budget 350.0
  set output_budget 600.0
  set inputs {rst_n div_sync sample_valid sample_data[*] est_strobe est_phase[*] est_timing[*]}
  set outputs {lane_valid lane_data[*]}

  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach partition $partitions {
    set total 0.0
    set count 0
    foreach pin $clock_pins {
      if {[level_of [get_full_name $pin]] ne $partition} continue
      if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![known $late] || ![known $early]} { error "[get_full_name $pin] has no clk_core arrival" }
      set total [expr {$total + ($late + $early) / 2.0}]
      incr count
    }
    if {$count == 0} { error "$partition: no register clock arrival found" }
    set mean [expr {$total / $count}]
    # an ideal clock reaches every register at its edge, whatever the unbuilt net's delay
    if {$::env(FLAT_CLOCKS) eq "ideal"} {
      set mean 0.0
    }
    record clock_mean $partition [format %.1f $mean] $count

    # inputs: latest arrival against the budget, earliest against the minimum input delay
    foreach port [get_pins [lmap name $inputs {string cat $partition/ $name}]] {
      set late {}
      set early {}
      foreach load [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_max_$edge]
          if {[known $arrival]} { lappend late $arrival }
          set arrival [get_property $load arrival_min_$edge]
          if {[known $arrival]} { lappend early $arrival }
        }
      }
      if {$late eq {} || $early eq {}} {
        record input $partition [get_full_name $port] untimed
        continue
      }
      set used [expr {[tcl::mathfunc::max {*}$late] - $mean}]
      set margin [expr {[tcl::mathfunc::min {*}$early] - $mean}]
      record input $partition [get_full_name $port] [format %.1f $used] $input_budget [format %.1f $margin]
    }

    # outputs: time needed outside the partition, from the flat required times
    foreach port [get_pins [lmap name $outputs {string cat $partition/ $name}]] {
      set needed {}
      set hold_needed {}
      foreach driver [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"] {
        foreach edge {rise fall} {
          set arrival [get_property $driver arrival_max_$edge]
          set slack [get_property $driver slack_max_$edge]
          if {[known $arrival] && [known $slack]} {
            lappend needed [expr {$period - $setup_uncertainty + $mean - ($arrival + $slack)}]
          }
          set arrival [get_property $driver arrival_min_$edge]
          set slack [get_property $driver slack_min_$edge]
          if {[known $arrival] && [known $slack]} {
            lappend hold_needed [expr {($arrival - $slack) - $hold_uncertainty - $mean}]
          }
        }
      }
      if {$needed eq {} || $hold_needed eq {}} {
        record output $partition [get_full_name $port] untimed
        continue
      }
      set used [expr {[tcl::mathfunc::max {*}$needed]}]
      set hold_used [expr {[tcl::mathfunc::max {*}$hold_needed]}]
      record output $partition [get_full_name $port] [format %.1f $used] $output_budget [format %.1f $hold_used]
    }
  }
}

record done
close $result
