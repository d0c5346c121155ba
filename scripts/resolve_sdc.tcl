source [file dirname [info script]]/asap7_libraries.tcl

set step $::env(RESOLVE_STEP)
set resolved $::env(RESOLVE_RESOLVED)
set record $::env(RESOLVE_RECORD)
set tolerance_ps 0.1
set helpers {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival}

# slow corner, routed netlist and its parasitics
foreach library [concat [asap7_libraries SS] $::env(RESOLVE_LIBERTY)] {
  read_liberty $library
}
set constraints [dict get [list write $::env(RESOLVE_SDC) check $resolved] $step]
foreach path [list $::env(RESOLVE_NETLIST) $::env(RESOLVE_SPEF) $constraints] {
  if {![file readable $path]} { error "cannot read '$path'" }
}
read_verilog $::env(RESOLVE_NETLIST)
link_design $::env(RESOLVE_DESIGN)
read_spef $::env(RESOLVE_SPEF)

# text of the resolved file, before any of it is read
set findings {}
if {$step eq "check"} {
  set stream [open $resolved]
  set text [read $stream]
  close $stream
  set named {}
  foreach helper $helpers {
    if {[string first $helper $text] >= 0} { lappend named $helper }
  }
  if {$named eq {}} {
    lappend findings "PASS helpers: no reference to [join $helpers {, }]"
  } else {
    lappend findings "FAIL helpers: the file still names [join $named {, }]"
  }
}

# at_mean_arrival gives a -reference_pin only once the tree is built, as in sign-off
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# worst setup and hold, overall and at every port, in ps
proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.4f $value]
  }
  return unconstrained
}
set slacks [dict create]
dict set slacks "worst setup" [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set slacks "worst hold" [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  dict set slacks "setup $name" [slack_text [get_property $port slack_max]]
  dict set slacks "hold $name" [slack_text [get_property $port slack_min]]
}

if {$step eq "write"} {
  file mkdir [file dirname $resolved] [file dirname $record]
  write_sdc -no_timestamp $resolved
  set stream [open $record w]
  dict for {key value} $slacks { puts $stream "$key\t$value" }
  close $stream
  puts "resolved [file tail $::env(RESOLVE_SDC)] into $resolved: worst setup [dict get $slacks {worst setup}] ps,\
    worst hold [dict get $slacks {worst hold}] ps, [expr {[dict size $slacks] / 2 - 1}] ports"
  exit 0
}

# compare with the slacks that the original constraints gave
set stream [open $record]
set original [dict create]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] key value
  dict set original $key $value
}
close $stream
set differ {}
set ports_differ {}
set worst 0.0
foreach key [lsort -unique [concat [dict keys $original] [dict keys $slacks]]] {
  set before missing
  set after missing
  if {[dict exists $original $key]} { set before [dict get $original $key] }
  if {[dict exists $slacks $key]} { set after [dict get $slacks $key] }
  if {[string is double -strict $before] && [string is double -strict $after]} {
    set delta [expr {abs($after - $before)}]
    set worst [expr {max($worst, $delta)}]
    if {$delta <= $tolerance_ps} continue
  } elseif {$before eq $after} {
    continue
  }
  lappend differ "$key $before, resolved $after"
  if {![string match "worst *" $key]} { lappend ports_differ "$key $before, resolved $after" }
}
foreach check {setup hold} {
  set key "worst $check"
  set ok [expr {[lsearch -glob $differ "$key *"] < 0}]
  lappend findings "[expr {$ok ? "PASS" : "FAIL"}] $check: original [dict get $original $key] ps, resolved\
    [dict get $slacks $key] ps"
}
set count [expr {[dict size $original] / 2 - 1}]
lappend findings "[expr {$ports_differ eq {} ? "PASS" : "FAIL"}] ports: $count ports, worst difference\
  [format %.4f $worst] ps, [llength $ports_differ] beyond $tolerance_ps ps[expr {$ports_differ eq {} ? "" :\
  " ([lindex $ports_differ 0])"}]"

puts "resolved sdc check [file tail $resolved]"
puts "tolerance: $tolerance_ps ps"
puts [join $findings \n]
set failed [llength [lsearch -all $findings FAIL*]]
puts "resolved sdc [file rootname [file tail $resolved]]: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
exit [expr {$failed ? 1 : 0}]
