# the flow sources this file inside a procedure, so the values that the procedures below share are global
global dbu die keepout m4_tracks m5_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
source $::env(TOP_SCRIPTS)/design_cells.tcl

proc to_dbu { value } {
  global dbu
  return [expr { round($value * $dbu) }]
}

proc to_um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc snap { value step } {
  return [expr { int(floor(double($value) / $step)) * $step }]
}

proc fixed_place { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Pins, tracks and rows: x on 0.432 um (sites and M5 tracks), y on 0.048 um (M4 tracks).
set x_step [to_dbu 0.432]
set y_step [to_dbu 0.048]
set channel [to_dbu $::env(PARTITION_CHANNEL)]
set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [to_dbu $::env(MACRO_ROWS_HALO_Y)]

# partitions in a column on the east side, u_sc0 north
set partition_x [snap [expr { [$core xMin] + [to_dbu $::env(TOP_STRIP_WIDTH)] }] $x_step]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set pitch [expr { (($partition_height + $channel + $y_step - 1) / $y_step) * $y_step }]
set column_height [expr { 3 * $pitch + $partition_height }]
set south [snap [expr { ([$core yMin] + [$core yMax] - $column_height) / 2 }] $y_step]
set partition_y {}
for { set k 0 } { $k < 4 } { incr k } {
  set y [expr { $south + (3 - $k) * $pitch }]
  lappend partition_y $y
  fixed_place [lindex $partitions $k] $partition_x $y R0
}
set partition_east [expr { $partition_x + $partition_width }]

# SRAM block in the middle of the west strip: two upright columns whose pin edges face a shared
# channel, u_sram0 and u_sram1 north. The west column is mirrored so that its pins face east.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set pin_channel [to_dbu $::env(SRAM_PIN_CHANNEL)]
set block_width [expr { 2 * $sram_width + $pin_channel }]
set block_height [expr { 2 * $sram_height + $channel }]
set block_x [snap [expr { ([$core xMin] + $partition_x - $block_width) / 2 }] $x_step]
set block_y [snap [expr { ([$core yMin] + [$core yMax] - $block_height) / 2 }] $y_step]
set west_x $block_x
set east_x [snap [expr { $block_x + $sram_width + $pin_channel }] $x_step]
set north_y [snap [expr { $block_y + $sram_height + $channel }] $y_step]
if { [llength $srams] != 4 } {
  utl::error FLW 971 "expected four SRAMs, found [llength $srams]"
}
foreach sram $srams x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $block_y $block_y] \
  orient {MY R0 MY R0} {
  fixed_place $sram $x $y $orient
}

# lane registers fenced into the east strip beside their partition
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] || [string match BUF* $master] } {
      set out [[$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]] getNet]
      lappend sinks $inst {*}[clock_sinks $out]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend sinks $inst
    }
  }
  return $sinks
}

for { set k 0 } { $k < 4 } { incr k } {
  set y [lindex $partition_y $k]
  set region [odb::dbRegion_create $block lane$k]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { $partition_east + $halo_x }] [expr { $y - $channel / 2 }] \
    [$core xMax] [expr { $y + $partition_height + $channel / 2 }]
  set group [odb::dbGroup_create $region lane$k]
  set partition [lindex $partitions $k]
  set clock [[$partition findITerm clk_d2_out] getNet]
  set members [clock_sinks $clock]
  if { [llength $members] < 129 } {
    utl::error FLW 972 "lane $k: only [llength $members] cells on [$partition getName]/clk_d2_out"
  }
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 973 "lane $k: [llength $members] cells fenced beside [$partition getName]"
}

# pins, each on the free track nearest its target
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set keepout [to_dbu 1.08]
array set taken {}

proc nearest_free { side tracks target low high } {
  upvar 1 taken taken
  set best ""
  foreach track $tracks {
    if { $track < $low || $track > $high || [info exists taken($side,$track)] } {
      continue
    }
    if { $best == "" || abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  if { $best == "" } {
    utl::error FLW 974 "no free $side track near [to_um $target] um"
  }
  set taken($side,$best) 1
  return $best
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports evenly over a span of one edge, in the given order from the span's first end.
proc place_ports { side names first last } {
  upvar 1 taken taken
  global die keepout m4_tracks m5_tracks
  set count [llength $names]
  set step [expr { double($last - $first) / $count }]
  set index 0
  foreach name $names {
    set target [expr { round($first + ($index + 0.5) * $step) }]
    if { $side == "west" || $side == "east" } {
      set y [nearest_free $side $m4_tracks $target [expr { [$die yMin] + $keepout }] [expr { [$die yMax] - $keepout }]]
      set x [expr { $side == "west" ? [$die xMin] : [$die xMax] }]
      place_pin -pin_name $name -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
        -location [list [to_um $x] [to_um $y]]
    } else {
      set x [nearest_free $side $m5_tracks $target [expr { [$die xMin] + $keepout }] [expr { [$die xMax] - $keepout }]]
      set y [expr { $side == "south" ? [$die yMin] : [$die yMax] }]
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.2} -force_to_die_boundary \
        -location [list [to_um $x] [to_um $y]]
    }
    incr index
  }
}

# clk_core at the south-west corner
set corner [expr { [$die yMin] + $keepout }]
place_ports west {clk_core} $corner [expr { $corner + [to_dbu 0.5] }]

# each partition's lane beside it on the east edge, its scan ports opposite on the west edge
for { set k 0 } { $k < 4 } { incr k } {
  set low [lindex $partition_y $k]
  set high [expr { $low + $partition_height }]
  place_ports east [port_names [list lane${k}_valid lane${k}_data\[*\]]] $high $low
  set middle [expr { ($low + $high) / 2 }]
  set scan {}
  for { set bit [expr { 4 * $k }] } { $bit < 4 * $k + 4 } { incr bit } {
    lappend scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_ports west $scan [expr { $middle - [to_dbu 1] }] [expr { $middle + [to_dbu 1] }]
}

# samples over the height of the SRAM block, subcarrier 0 north
set sample_top [expr { $north_y + $sram_height }]
place_ports west [concat [port_names {sample_data[*]}] sample_valid] $sample_top $block_y

# estimator, reset, sync and the top's own scan chains below the SRAM block
set below [expr { $block_y - [to_dbu 2] }]
set lower_names [concat [port_names {pilot_valid pilot_data[*]}] div_sync rst_core_n test_mode scan_en]
for { set bit 16 } { $bit < 20 } { incr bit } {
  lappend lower_names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_ports west $lower_names $below [expr { [$die yMin] + [to_dbu 4] }]

# register ring above the west strip
set ring_names [concat clk_ring rst_ring_n [port_names {ring_in_* ring_out_*}]]
place_ports north $ring_names [expr { [$core xMin] + [to_dbu 2] }] [expr { $partition_x - [to_dbu 2] }]

# every port must now stand on its edge
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 975 "port [$bterm getName] has no place on the die edge"
  }
}
