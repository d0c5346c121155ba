source [file dirname [info script]]/asap7_libraries.tcl
set result [open $::env(LIBERTY_RESULT) w]
proc record {args} {
  puts $::result [join $args \t]
}
proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

foreach library [asap7_libraries $::env(LIBERTY_CORNER)] {
  read_liberty $library
}
foreach library $::env(LIBERTY_MACROS) {
  read_liberty $library
}
foreach name {LIBERTY_NETLIST LIBERTY_SPEF LIBERTY_SDC} {
  if {![file readable $::env($name)]} { error "$name: cannot read '$::env($name)'" }
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_DESIGN)
read_spef $::env(LIBERTY_SPEF)
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]

set clocks [all_clocks]
if {[llength $clocks] != 1} { error "expected one clock in the views constraints, found [llength $clocks]" }
set clock [lindex $clocks 0]
set period [get_property $clock period]
sta::redirect_string_begin
report_clock_properties $clock
set properties [sta::redirect_string_end]
set waveform [lrange [lindex [split [string trim $properties] \n] end] 2 3]
if {[llength $waveform] != 2} { error "cannot read the waveform of [get_name $clock] in: $properties" }
record clock [get_name $clock] [get_full_name [get_property $clock sources]] $period {*}$waveform

# clock latency, for the view's clock tree paths
# The latency report changes with the arrivals already found, so timing is brought up to date first,
# as write_timing_model has it after its own searches.
sta::redirect_string_begin
report_wns
sta::redirect_string_end
sta::redirect_string_begin
report_clock_latency -clock $clock -digits 5
set latency_report [sta::redirect_string_end]
set transfer {}
foreach line [split $latency_report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
    set transfer [list $from $to]
  } elseif {$transfer ne {} && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
    record latency {*}$transfer $early $late
    set transfer {}
  }
}

# clock to output, latest and earliest, at each load that the caller asks for
# Outputs come before any input delay is set, so that no path from an input counts as launched by the clock.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach load $::env(LIBERTY_LOADS) {
    set_load $load $port
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set arrival untimed
        foreach path [find_timing_paths -from $clock -${edge}_to $port -unconstrained -path_delay $delay] {
          set arrival [get_property [lindex [get_property $path points] end] arrival]
        }
        lappend arrivals $arrival
      }
      record output $name $edge $load {*}$arrivals
    }
  }
  set_load 0 $port
}

# setup and hold margins of the inputs
# An input delay of 0 and no driving cell give the input slew of 0 that the views were written with.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {[known $slack] && ($worst eq {} || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq {}} {
        record input $name $edge $check untimed
      } elseif {$check eq "setup"} {
        record input $name $edge $check [expr {$period - $worst}]
      } else {
        record input $name $edge $check [expr {-$worst}]
      }
    }
  }
}

record done
close $result
