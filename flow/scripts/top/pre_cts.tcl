# the flow sources this file inside a procedure, so the buffer master that the procedures use is global
global clock_buffer

set block [ord::get_db_block]
set db [ord::get_db]
set clock_buffer [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set core [$block getCoreArea]
source $::env(TOP_SCRIPTS)/design_cells.tcl

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc add_clock_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block clk_$name]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

set corner_x [expr { [$core xMin] + [um 1] }]
set corner_y [expr { [$core yMin] + [um 1] }]

# one buffer behind each clock port
# Every branch below starts from the clk_core root, so that the port net stays a few microns long.
proc buffer_port { port name x y } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}
set clock_net [buffer_port clk_core clock_root $corner_x $corner_y]
set ring_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
buffer_port clk_ring ring_root [$ring_box xMin] [expr { [$core yMax] - [um 2] }]

# sinks that the tree builder must not see
# The SRAM clock pins are hung on the register tree once it is built, because the builder would
# otherwise put them with the partitions on a macro tree of its own.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}
set partition_pins {}
foreach partition $partitions {
  set iterm [$partition findITerm clk_core]
  $iterm disconnect
  lappend partition_pins $iterm
}
set early_pins [list [$divider_flop findITerm CLK]]
foreach iterm [$divider_mux getITerms] {
  if { [$iterm getNet] == $clock_net } {
    lappend early_pins $iterm
  }
}
set ring_pins {}
foreach iterm [$ring_mux getITerms] {
  if { [$iterm getNet] == $clock_net } {
    lappend ring_pins $iterm
  }
}
if { [llength $early_pins] != 2 || [llength $ring_pins] != 1 } {
  utl::error FLW 1001 "expected the divider flop and two test clock mux inputs on clk_core"
}
foreach iterm [concat $early_pins $ring_pins] {
  $iterm disconnect
}

# partition trunk
# From the corner up the channel west of the partitions to a tap level with the column's middle,
# then two taps each feeding two partition pins over equal wires.
set pin_y {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pin_x [$box xMin]
}
set trunk_x [expr { $pin_x - [um 4] }]
set middle_y [expr { ([lindex $pin_y 0] + [lindex $pin_y 3]) / 2 }]
set net [add_clock_buffer trunk_0 $clock_net $corner_x [expr { $corner_y + [um 2] }]]
set net [add_clock_buffer trunk_1 $net [expr { ($corner_x + $trunk_x) / 2 }] $corner_y]
set net [add_clock_buffer trunk_2 $net $trunk_x $corner_y]
set net [add_clock_buffer trunk_3 $net $trunk_x [expr { ($corner_y + $middle_y) / 2 }]]
set net [add_clock_buffer trunk_4 $net $trunk_x $middle_y]
set north_net [add_clock_buffer trunk_north $net $trunk_x [expr { ([lindex $pin_y 0] + [lindex $pin_y 1]) / 2 }]]
set south_net [add_clock_buffer trunk_south $net $trunk_x [expr { ([lindex $pin_y 2] + [lindex $pin_y 3]) / 2 }]]
[lindex $partition_pins 0] connect $north_net
[lindex $partition_pins 1] connect $north_net
[lindex $partition_pins 2] connect $south_net
[lindex $partition_pins 3] connect $south_net

# early taps for the divider and the test clock muxes, balanced after the tree
# Both start at the corner, so that the port net stays short.
set net [add_clock_buffer divider_tap $clock_net [expr { $corner_x + [um 3] }] [expr { $corner_y + [um 2] }]]
foreach iterm $early_pins {
  $iterm connect $net
}
set net [add_clock_buffer ring_tap $clock_net [expr { $corner_x + [um 3] }] [expr { $corner_y + [um 4] }]]
[lindex $ring_pins 0] connect $net

# fast cells from the divider flop to the clk_d4 tree, because that delay sets how early the tap is
set path [list $divider_flop]
set net [[$divider_flop findITerm QN] getNet]
while { [lindex $path end] != $divider_mux } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || [llength $path] > 4 } {
    utl::error FLW 1003 "the divider output does not run as one chain to its clock mux"
  }
  set inst [lindex $loads 0]
  lappend path $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
}
foreach inst $path {
  regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> function
  set fast [dict get {SDFH SDFHx4 INV INVx3 AO22 AO22x2 BUF BUFx4f} $function]
  $inst swapMaster [$db findMaster ${fast}_ASAP7_75t_L]
}
utl::info FLW 1004 "divider chain: [join [lmap inst $path { [$inst getMaster] getName }] { -> }]"

# The divider flop's output also feeds the next flop of its scan chain. That load gets a buffer of
# its own, because hold repair leaves a net alone once it carries a clock.
set divider_net [[$divider_flop findITerm QN] getNet]
foreach iterm [$divider_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] divider_scan_buffer]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set scan_net [odb::dbNet_create $block divider_scan]
    $iterm disconnect
    $iterm connect $scan_net
    [$buffer findITerm A] connect $divider_net
    [$buffer findITerm Y] connect $scan_net
  }
}

# register tree root
# Every other clk_core sink moves behind one root buffer at the corner, which the tree builder
# grows from. The builder moves the driver of each net it builds to the middle of the sinks, so
# cts.tcl brings this one back to the corner afterwards.
set register_net [odb::dbNet_create $block clk_registers]
$register_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [$inst getName] in {trunk_0 divider_tap ring_tap} } {
    continue
  }
  $iterm disconnect
  $iterm connect $register_net
}
set root [odb::dbInst_create $block $clock_buffer register_root]
$root setLocation $corner_x [expr { $corner_y + [um 4] }]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $register_net

# lane clock stage
# Each partition's clk_d2_out drives its lane registers through one stage of strong buffers, each
# beside a quarter of the registers, ordered along the strip. The tree builder's balanced tree
# took 76 ps at SS on this short strip, and one buffer for the whole strip 51 ps, most of it in
# its long leaf wire (run record "Divider clock path"). Buffers that placement left on the net go.
set lane_buffer [$db findMaster $::env(TOP_LANE_CLOCK_BUFFER)]
set lane_leaves $::env(TOP_LANE_CLOCK_LEAVES)
foreach partition $partitions {
  set port_net [[$partition findITerm clk_d2_out] getNet]
  set sinks {}
  set nets [list $port_net]
  set buffers {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }

  set sinks [lsort -integer -index 2 $sinks]
  set count [llength $sinks]
  for { set leaf 0 } { $leaf < $lane_leaves } { incr leaf } {
    set group [lrange $sinks [expr { $leaf * $count / $lane_leaves }] [expr { ($leaf + 1) * $count / $lane_leaves - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name lane_clock_[string map {u_ {}} [$partition getName]]_$leaf
    set buffer [odb::dbInst_create $block $lane_buffer $name]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $leaf_net
  }
  utl::info FLW 1005 "[$partition getName]/clk_d2_out: $count sinks on $lane_leaves buffers, [llength $buffers] buffers removed"
}

# divider phase fanout
# The top's first div_sync stage sets the phase of every partition's divider. Placement put its
# inverter 83 um from the flop, beside the top's own second stage, and one BUFx2 there drove all
# four partition pins at 200 ps of slew: u_sc3 saw the phase 354 ps after its mean register clock
# at SS, over its 350 ps input budget (run record "Divider clock path", section "Divider phase
# input"). The inverter now sits at the flop, a strong buffer beside it drives the top's own loads
# and the channel west of the partitions, and a second one in the channel, level with the
# column's middle, drives the four pins.
set sync_buffer [$db findMaster $::env(TOP_SYNC_BUFFER)]
set sync_pins [lmap partition $partitions { $partition findITerm div_sync }]
set sync_inverter [driver_behind [[lindex $sync_pins 0] getNet] {^BUF}]
if { $sync_inverter == "NULL" } {
  utl::error FLW 1006 "no driver found behind [[lindex $partitions 0] getName]/div_sync"
}
set sync_net [[$sync_inverter findITerm Y] getNet]
# buffers that placement left between the first stage and the pins go once they have no loads
set sync_buffers {}
foreach iterm $sync_pins {
  set net [$iterm getNet]
  while { $net != $sync_net } {
    set driver [lindex [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? [$pin getInst] : [continue] } }] 0]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      utl::error FLW 1006 "[[$iterm getInst] getName]/div_sync is not driven from [$sync_net getName] through buffers"
    }
    if { $driver ni $sync_buffers } {
      lappend sync_buffers $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  $iterm disconnect
}
set removed 0
set pending 1
while { $pending } {
  set pending 0
  foreach inst $sync_buffers {
    set output_net [[$inst findITerm Y] getNet]
    if { [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set sync_buffers [lsearch -all -inline -not -exact $sync_buffers $inst]
      incr removed
      set pending 1
      break
    }
  }
}
set sync_flop [driver_behind [[$sync_inverter findITerm A] getNet] {^BUF}]
if { ![string match INV* [[$sync_inverter getMaster] getName]] || $sync_flop == "NULL"
     || ![[$sync_flop getMaster] isSequential] } {
  utl::error FLW 1007 "expected the first div_sync stage's flop and its inverter ahead of the partition pins"
}
lassign [$sync_flop getLocation] x y
$sync_inverter setLocation $x $y
set drive [odb::dbInst_create $block $sync_buffer div_sync_drive]
$drive setLocation $x $y
$drive setPlacementStatus PLACED
set channel_net [odb::dbNet_create $block div_sync_channel]
foreach iterm [$sync_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $channel_net
  }
}
[$drive findITerm A] connect $sync_net
[$drive findITerm Y] connect $channel_net
set fanout [odb::dbInst_create $block $sync_buffer div_sync_fanout]
$fanout setLocation [expr { $trunk_x - [um 2] }] $middle_y
$fanout setPlacementStatus PLACED
[$fanout findITerm A] connect $channel_net
set partition_net [odb::dbNet_create $block div_sync_partitions]
[$fanout findITerm Y] connect $partition_net
foreach iterm $sync_pins {
  $iterm connect $partition_net
}
utl::info FLW 1008 "div_sync: [$sync_flop getName] -> [$sync_inverter getName] -> div_sync_drive -> div_sync_fanout -> 4 partitions, $removed buffers removed"

# nets for the tree builder
# With an explicit list it leaves the trunk alone. Every gated net is listed, or it gets no tree.
set tree_nets [list clk_registers]
foreach mux [list $divider_mux $ring_mux] {
  lappend tree_nets [[[$mux findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join $tree_nets " "]]]
utl::info FLW 1002 "tree nets: $tree_nets"

global_connect

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 and above at about 20.
set_wire_rc -clock -layer M5
