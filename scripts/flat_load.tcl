source [file dirname [info script]]/asap7_libraries.tcl

set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)

foreach library [asap7_libraries $corner] {
  read_liberty $library
}

# netlists
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST} {
  if {![file readable $::env($name)]} { error "$name: cannot read '$::env($name)'" }
  read_verilog $::env($name)
}
link_design jc_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == jc_subcarrier" *] {get_full_name $cell}]]
if {$partitions ne {u_sc0 u_sc1 u_sc2 u_sc3}} { error "expected partitions u_sc0 to u_sc3, found '$partitions'" }
foreach partition $partitions {
  if {[get_cells -quiet $partition/*] eq ""} { error "$partition is not linked to the partition netlist" }
}

# parasitics, each partition copy from the partition's own file
if {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_PARTITION_SPEF) ne ""} {
  foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {![file readable $::env($name)]} { error "$name: cannot read '$::env($name)'" }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
}

# flat clock definitions
# The top's constraints start clk_d2 on each u_scN/clk_d2_out pin, where the partition's
# timing view puts it. In the flat netlist that is a hierarchical pin, and a clock started
# there would lose the partition's divider path. Each such definition is therefore moved to
# the output of the partition's test clock mux, behind the port buffer, where the partition's
# own constraints define the clock. Every other definition is read as written.
proc divider_clock_pin {partition} {
  set driver [get_pins -of_objects [get_nets $partition/clk_d2_out] -filter "direction == output"]
  while {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  return $driver
}

rename create_generated_clock top_create_generated_clock
proc create_generated_clock {args} {
  set targets {}
  foreach pin [lindex $args end] {
    if {[regexp {^(.+)/clk_d2_out$} [get_full_name $pin] -> partition] && $partition in $::partitions} {
      set pin [divider_clock_pin $partition]
      incr ::moved_clock_pins
    }
    lappend targets $pin
  }
  top_create_generated_clock {*}[lrange $args 0 end-1] $targets
}
set moved_clock_pins 0

# the tree-aware port references of the top's constraints need this before they are read
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$moved_clock_pins != 4} { error "moved $moved_clock_pins clk_d2 definitions to the partitions' dividers, expected 4" }
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
