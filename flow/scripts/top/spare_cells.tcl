source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_SCRIPTS)/free_sites.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# cluster sites: a 3 by 5 grid over the west strip and one in each lane strip beside its partition
set west_low inf
set west_high 0
set east_low inf
set east_high 0
set bottom inf
set top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr { min($bottom, [$box yMin]) }]
  set top [expr { max($top, [$box yMax]) }]
  if { [$box xMin] < [[$block getCoreArea] dx] / 2 } {
    set west_low [expr { min($west_low, [$box xMin]) }]
    set west_high [expr { max($west_high, [$box xMax]) }]
  } else {
    set east_low [expr { min($east_low, [$box xMin]) }]
    set east_high [expr { max($east_high, [$box xMax]) }]
  }
}

set sites {}
for { set row 0 } { $row < 5 } { incr row } {
  for { set column 0 } { $column < 3 } { incr column } {
    lappend sites [list [expr { $west_low + ($west_high - $west_low) * (2 * $column + 1) / 6 }] \
      [expr { $bottom + ($top - $bottom) * (2 * $row + 1) / 10 }]]
  }
}
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { [[$inst getMaster] getName] eq "jc_subcarrier" } {
    set box [$inst getBBox]
    lappend sites [list [expr { ($east_low + $east_high) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}

# cells of one cluster
set mix {
  INVx2_ASAP7_75t_L 2
  BUFx4f_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  DFFHQNx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

free_sites_init
global_route -start_incremental

# every input on the cluster's tie cell, outputs open
set spares {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  free_sites_place $tie $x $y
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie
  set number 0
  foreach { name count } $mix {
    set master [$db findMaster $name]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set cell [regsub {_ASAP7_75t_L$} $name {}]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${number}_$cell]
      free_sites_place $inst $x $y
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
      incr number
    }
  }
  incr cluster
}
puts "spare cells: [llength $spares] in $cluster clusters, [llength $free_removed] fill cells removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -droute_end_iter 64 -verbose 1

# supply before do-not-touch, since global_connect skips do-not-touch cells
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
check_placement -verbose

set stream [open $::env(RESULTS_DIR)/spare_fill_removed.txt w]
puts $stream [join [lsort $free_removed] "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/spares.odb
close [open $::env(RESULTS_DIR)/spares.done w]
