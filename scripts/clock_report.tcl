if {$::env(FLAT_CLOCKS) ne "propagated"} { error "the clock report needs propagated clocks" }
set mode $::env(FLAT_MODE)
source [file dirname [info script]]/flat_load.tcl

set result [open $::env(FLAT_RESULT) w]
set failures 0
proc line {verdict args} {
  puts $::result [join [list line $verdict {*}$args] \t]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc level_of {name} {
  if {[regexp {^(u_sc[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# shift clock with scan_en free
# With scan_en held at 1 the timer disables the unconditional CLK to GCLK arc of the ASAP7
# clock gate, which carries the rising edge, so every register behind a gate loses its rising
# clock. scan_en only opens the gates and selects the scan inputs, so the clock tree is
# measured with it free.
if {$mode eq "shift"} {
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![known [get_property $pin arrival_max_rise]]} {
      incr unclocked
    }
  }
  unset_case_analysis [get_ports scan_en]
  line INFO "scan_en" [format "left free, because %d flops get no rising clock with it held at 1" $unclocked]
}

set insertion_limit {clk_core 595.0 clk_d4 714.0 clk_d2 714.0}
set skew_limit 100.0
set pair_limit 60.0

# clock sinks
# Flops and the SRAMs' clock pins. Clock gates and lockup latches are left out, because the
# tree does not balance them. A sink's latency is its rising-edge arrival. Skew takes the
# midpoint of the early and late arrival, so that the 5% derates do not count as skew, and
# insertion takes the late arrival.
set sinks [all_registers -edge_triggered -clock_pins]
set sram_pins [get_pins -quiet {u_sram*.u_macro/rclk u_sram*.u_macro/wclk}]
if {[llength $sram_pins] != 8} { error "found [llength $sram_pins] SRAM clock pins, expected 8" }
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
lappend sinks {*}$sram_pins

# divider output flops
# Each divider's output flop is clocked from an early tap of the clk_core tree, so that the
# divided clock it launches reaches its registers when clk_core reaches the registers it
# crosses with. The flops are listed on their own and kept out of the clk_core skew.
set divider_pins [get_pins -quiet {u_divider.d4_q*/CLK u_sc*/u_divider/d2_q*/CLK}]
if {[llength $divider_pins] != 5} { error "found [llength $divider_pins] divider output flops, expected 5" }
set dividers {}
foreach pin $divider_pins {
  set name [get_full_name $pin]
  set level [level_of $name]
  if {[dict exists $dividers $level]} { error "two divider output flops in $level" }
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![known $max] || ![known $min]} { error "$name has no clock arrival" }
  dict set dividers $level [list $name [expr {($max + $min) / 2.0}]]
}
set divider_names [lmap pin $divider_pins {get_full_name $pin}]

set late {}
set middle {}
set register_clock_pins {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {$name in $divider_names} continue
  dict lappend register_clock_pins [instance_of $name] $name
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if {![known $max] || ![known $min]} { error "$name has no arrival of $clock" }
    dict set late $clock $name $max
    dict set middle $clock $name [expr {($max + $min) / 2.0}]
  }
}
set expected_clocks [expr {$mode eq "func" ? {clk_core clk_d4 clk_d2 clk_ring} : {clk_core clk_d2}}]
foreach clock $expected_clocks {
  if {![dict exists $late $clock]} { error "$clock reaches no register" }
}
if {[lsort [dict keys $late]] ne [lsort $expected_clocks]} { error "clocks at the registers are [dict keys $late], expected $expected_clocks" }

# insertion from the clk_core pin
dict for {clock clock_sinks} $late {
  lassign [lsort -stride 2 -index 1 -real -decreasing $clock_sinks] sink worst
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    line [expr {$worst <= $limit ? "PASS" : "FAIL"}] "insertion $clock" [format "%.1f ps (at most %.0f)" $worst $limit] $sink
  } else {
    line INFO "insertion $clock" [format "%.1f ps" $worst] $sink
  }
}

# skew per domain across the hierarchy
# In shift the test clock muxes put the clk_d4 and clk_ring trees on clk_core, so its figure
# there spans three trees that are balanced apart, and the limit is not applied to it.
dict for {clock clock_sinks} $middle {
  set ordered [lsort -stride 2 -index 1 -real $clock_sinks]
  lassign [lrange $ordered 0 1] early_sink early
  lassign [lrange $ordered end-1 end] late_sink late_time
  set skew [expr {$late_time - $early}]
  set excluded [expr {$clock eq "clk_core" ? ", divider output flops excluded" : ""}]
  if {$mode eq "shift" && $clock eq "clk_core"} {
    line INFO "skew $clock" [format "%.1f ps over %d sinks%s, clk_d4 and clk_ring trees included" \
      $skew [dict size $clock_sinks] $excluded] \
      [format "earliest %s %.1f, latest %s %.1f" $early_sink $early $late_sink $late_time]
    continue
  }
  line [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "skew $clock" \
    [format "%.1f ps (at most %.0f) over %d sinks%s" $skew $skew_limit [dict size $clock_sinks] $excluded] \
    [format "earliest %s %.1f, latest %s %.1f" $early_sink $early $late_sink $late_time]
}

# ratio-crossing register pairs
# Every register pair that a timed path joins between clk_core and a divided clock, or
# between the two divided clocks. The pair's skew is the capture latency less the launch
# latency, both taken as above. Paths from or to a port or a lockup latch are not pairs.
set gaps {}
set clock_sources {}
foreach clock $expected_clocks {
  dict set clock_sources $clock [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
}
foreach {from to} {clk_core clk_d4 clk_d4 clk_core clk_core clk_d2 clk_d2 clk_core clk_d4 clk_d2 clk_d2 clk_d4} {
  if {$from ni $expected_clocks || $to ni $expected_clocks} continue
  set pairs {}
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end target_clk_path] eq "NULL"} continue
    set start_cell [instance_of [get_full_name [[[$end path] start_path] pin]]]
    set end_cell [instance_of [get_full_name [$end pin]]]
    if {![dict exists $register_clock_pins $start_cell] || ![dict exists $register_clock_pins $end_cell]} continue

    # the path's pins run from the endpoint back through the launch register to the clock source
    set launch_path [lmap pin [[$end path] pins] {get_full_name $pin}]
    set capture_path [lmap pin [[$end target_clk_path] pins] {get_full_name $pin}]
    set launch {}
    foreach pin [dict get $register_clock_pins $start_cell] {
      if {$pin in $launch_path} {
        lappend launch $pin
      }
    }
    set capture [lindex $capture_path 0]
    if {[llength $launch] != 1 || $capture ni [dict get $register_clock_pins $end_cell]} {
      error "$from to $to: cannot read the register pair of the path to [get_full_name [$end pin]]"
    }
    set launch [lindex $launch 0]
    if {![dict exists $middle $from $launch] || ![dict exists $middle $to $capture]} {
      error "$from to $to: $launch or $capture has no arrival of its clock"
    }
    set skew [expr {[dict get $middle $to $capture] - [dict get $middle $from $launch]}]
    dict set pairs "$launch $capture" $skew

    # divided clock against clk_core, by the divider whose clock definition starts the path
    if {$from eq "clk_core"} {
      set source [lindex $capture_path end]
      set gap $skew
    } elseif {$to eq "clk_core"} {
      set source [lindex $launch_path end]
      set gap [expr {-$skew}]
    } else {
      continue
    }
    set divided [expr {$from eq "clk_core" ? $to : $from}]
    if {$source ni [dict get $clock_sources $divided]} {
      error "$from to $to: the $divided path to [get_full_name [$end pin]] starts at $source, not at a $divided source"
    }
    dict set gaps [level_of $source] "$launch $capture" $gap
  }
  if {$pairs eq {}} {
    line INFO "crossing $from to $to" [format "no register pair among %d paths" [llength $ends]]
    continue
  }
  set ordered [lsort -stride 2 -index 1 -real -decreasing [dict map {pair skew} $pairs {expr {abs($skew)}}]]
  set worst [lindex $ordered 1]
  if {$mode eq "shift"} {
    # the divided clocks run at the core rate in shift, so these pairs cross no ratio
    line INFO "crossing $from to $to" [format "worst %.1f ps over %d pairs, no ratio in shift" $worst [dict size $pairs]]
  } else {
    line [expr {$worst <= $pair_limit ? "PASS" : "FAIL"}] "crossing $from to $to" \
      [format "worst %.1f ps (at most %.0f) over %d pairs" $worst $pair_limit [dict size $pairs]]
  }
  foreach {pair magnitude} [lrange $ordered 0 9] {
    line PAIR [format "%+.1f ps" [dict get $pairs $pair]] {*}$pair
  }
}

# divider output flops against their level
# The offset is the flop's arrival less the mean clk_core arrival at its level's flops. The
# intended offset is the one at which the divided clock's mean arrival at the crossing
# registers equals that of clk_core at their partners. In shift the test clock muxes bypass
# the flops, so no crossing depends on them there.
dict for {level divider} $dividers {
  lassign $divider name arrival
  set level_arrivals {}
  dict for {sink value} [dict get $middle clk_core] {
    if {[level_of $sink] eq $level && $sink ni $sram_names} {
      lappend level_arrivals $value
    }
  }
  if {$level_arrivals eq {}} { error "no clk_core flop found in $level" }
  set level_mean [mean $level_arrivals]
  set offset [expr {$arrival - $level_mean}]
  if {$mode ne "func"} {
    set intended -
    set count 0
  } elseif {![dict exists $gaps $level]} {
    error "$name starts no divided clock that crosses with clk_core"
  } else {
    set intended [format %.1f [expr {$offset - [mean [dict values [dict get $gaps $level]]]}]]
    set count [dict size [dict get $gaps $level]]
  }
  puts $result [join [list divider $name $level [format %.1f $arrival] [format %.1f $level_mean] \
    [format %.1f $offset] $intended $count] \t]
}

puts $result done
close $result
if {$failures} {
  exit 1
}
