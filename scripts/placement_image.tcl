read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set design [$block getName]

# units by level
# Each unit is a highlight group of the GUI, the colour of that group, and the instance name
# patterns. The GUI draws every group in its own fixed colour, so the key repeats it here.
# A module boundary is '/' in the partition, which is synthesized with its hierarchy, and '.' in
# the top, which is flattened. Generate blocks are joined with '.' at both levels.
set units(jc_subcarrier) {
  {0 #00ff00 green rotators {*.u_rotator[./]*}}
  {1 #ffff00 yellow "Farrow interpolator" {u_farrow[./]*}}
  {2 #00ffff cyan "phase interpolator" {u_phase_interp[./]*}}
  {3 #ff00ff magenta "sin/cos tables" {*.u_table[./]*}}
  {4 #ff0000 red gearbox {u_gearbox[./]*}}
  {8 #ffa500 orange divider {u_divider[./]*}}
}
set units(jc_top) {
  {7 #0000ff blue partitions {u_sc0 u_sc1 u_sc2 u_sc3}}
  {2 #00ffff cyan SRAMs {u_sram?[./]*}}
  {0 #00ff00 green estimator {u_decimator[./]* u_cordic[./]* u_unwrap[./]* u_estimator_config[./]*
    u_loop_filter[./]* u_scaler[./]* u_handoff[./]*}}
  {1 #ffff00 yellow "delay line" {u_delay_line[./]*}}
  {3 #ff00ff magenta "sample input" {u_sample_input[./]*}}
  {4 #ff0000 red "lane registers" {u_lane?[./]*}}
  {8 #ffa500 orange "ring node" {u_ring_node[./]*}}
  {12 #ffc0cb pink config {u_config[./]*}}
}
# the top's spare cells alone, with the partitions for orientation
set units(jc_top_spares) {
  {7 #0000ff blue partitions {u_sc0 u_sc1 u_sc2 u_sc3}}
  {2 #00ffff cyan "spare cells" {spare_*}}
}
if {[info exists ::env(LAYOUT_UNITS)]} {
  set design $::env(LAYOUT_UNITS)
}
if {![info exists units($design)]} {
  error "no unit list for $design"
}

# cells by name
# Fill, tap and antenna cells are hidden and counted apart.
foreach unit $units($design) {
  set group [lindex $unit 0]
  set named($group) 0
  set connected($group) 0
}
set physical 0
set members {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {
      incr physical
      continue
    }
  }
  set name [$inst getName]
  foreach unit $units($design) {
    set group [lindex $unit 0]
    foreach pattern [lindex $unit 4] {
      if {[string match $pattern $name]} {
        set unit_of([$inst getId]) $group
        set by_name([$inst getId]) 1
        incr named($group)
        lappend members $inst
        break
      }
    }
    if {[info exists unit_of([$inst getId])]} {
      break
    }
  }
}

# cells by connection
# Synthesis names the gates of a flattened module _N_ and the flow names its buffers by purpose,
# so neither carries the unit's prefix. Such a cell takes the unit of the nearest registers that
# it feeds, searched back from their data pins, and a cell that feeds none takes the unit that
# drives it. Clock nets and scan pins are not followed, so the clock tree stays neutral.
proc unclaimed {inst} {
  set master [$inst getMaster]
  return [expr {![info exists ::unit_of([$inst getId])] && [$master getType] eq "CORE"
    && ![$master isSequential] && ![regexp {[./]} [$inst getName]]}]
}

proc followed {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
    && [[$iterm getMTerm] getName] ni {SI SE}}]
}

# spare cells are all named and drive nothing
set frontier [lmap inst $members { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
if {$design eq "jc_top_spares"} {
  set frontier {}
}
for {set index 0} {$index < [llength $frontier]} {incr index} {
  set inst [lindex $frontier $index]
  set group $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![followed $iterm]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [unclaimed [$driver getInst]]} {
      set cell [$driver getInst]
      set unit_of([$cell getId]) $group
      incr connected($group)
      lappend frontier $cell
      lappend members $cell
    }
  }
}
for {set index 0} {$index < [llength $frontier]} {incr index} {
  set inst [lindex $frontier $index]
  set group $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![followed $iterm]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [followed $load] && [unclaimed [$load getInst]]} {
        set cell [$load getInst]
        set unit_of([$cell getId]) $group
        incr connected($group)
        lappend frontier $cell
        lappend members $cell
      }
    }
  }
}

# highlight by unit
foreach unit $units($design) {
  set group [lindex $unit 0]
  set area($group) 0.0
  set x_sum($group) 0.0
  set y_sum($group) 0.0
}
foreach inst $members {
  set group $unit_of([$inst getId])
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  set area($group) [expr {$area($group) + double([$box getDX]) * [$box getDY]}]
  if {[info exists by_name([$inst getId])]} {
    set x_sum($group) [expr {$x_sum($group) + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum($group) [expr {$y_sum($group) + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set other [expr {[llength [$block getInsts]] - $physical - [llength $members]}]

# cell counts and key
# A unit of less than 0.1% of the die area would not show, so it is ringed at the middle of its
# named cells.
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set database [file join {*}[lrange [file split $::env(LAYOUT_ODB)] end-1 end]]
set format "%-8s  %-20s  %8s  %13s"
set lines [list "$design placement from $database" "" [format $format colour unit "by name" "by connection"]]
set legend {}
set rings {}
set missing {}
foreach unit $units($design) {
  lassign $unit group color color_name label
  set total [expr {$named($group) + $connected($group)}]
  lappend lines [format $format $color_name $label $named($group) $connected($group)]
  if {$named($group) == 0} {
    lappend missing $label
  } elseif {$area($group) < 0.001 * $die_area} {
    lappend legend [list $color "$label ($total, ringed)"]
    lappend rings [list $color [expr {$x_sum($group) / $named($group)}] [expr {$y_sum($group) / $named($group)}]]
  } else {
    lappend legend [list $color "$label ($total)"]
  }
}
lappend lines [format $format grey "other cells" $other ""]
lappend lines [format $format hidden "fill, tap, antenna" $physical ""]
lappend legend [list #a0a0a0 "other cells, clock tree ($other)"]
set key [open $::env(LAYOUT_KEY) w]
puts $key [join $lines \n]
close $key
puts [join $lines \n]
if {[llength $missing] > 0} {
  error "no cell name of $design matches [join $missing {, }]"
}

# cells and labels only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
foreach ring $rings {
  lassign $ring color x y
  add_label -position [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
    -color $color -size 24 "\u25cb"
}

# key below the die, three entries a row
set width $::env(LAYOUT_WIDTH)
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set margin [expr {0.01 * ($x1 - $x0)}]
set row [expr {22 * ($x1 - $x0 + 2 * $margin) / $width}]
set column [expr {($x1 - $x0) / 3}]
set index 0
foreach entry $legend {
  lassign $entry color text
  set x [expr {$x0 + ($index % 3) * $column}]
  set y [expr {$y0 - $margin - ($index / 3 + 0.5) * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $color "\u25a0"
  add_label -position [list [expr {$x + 1.2 * $row}] $y] -anchor "left center" -color #e0e0e0 $text
  incr index
}
set bottom [expr {$y0 - 2 * $margin - (($index + 2) / 3) * $row}]
save_image -width $width -area [list [expr {$x0 - $margin}] $bottom [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  $::env(LAYOUT_PNG)
