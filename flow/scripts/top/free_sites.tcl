# free sites of a routed layout, for cells added by an ECO
# Fill and decap cells count as free. A new cell goes to the nearest gap that is wide enough, and
# only the fill cells under it are removed, so that no placed cell moves.

proc free_sites_init {} {
  global free_rows free_used free_fill free_removed
  array unset free_rows
  array unset free_used
  array unset free_fill
  set free_removed {}
  set block [ord::get_db_block]

  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend free_rows([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }

  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    free_sites_take $inst
  }
}

proc free_sites_is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc free_sites_take { inst } {
  global free_rows free_used free_fill
  set box [$inst getBBox]
  set y [$box yMin]
  if { ![info exists free_rows($y)] } {
    return
  }
  if { [free_sites_is_fill $inst] } {
    lappend free_fill($y) [list [$box xMin] [$box xMax] [$inst getName]]
  } else {
    lappend free_used($y) [list [$box xMin] [$box xMax]]
  }
}

# gaps of one row segment, between the cells that are not fill
proc free_sites_gaps { y low high } {
  global free_used
  set taken {}
  if { [info exists free_used($y)] } {
    foreach span $free_used($y) {
      if { [lindex $span 1] > $low && [lindex $span 0] < $high } {
        lappend taken $span
      }
    }
  }
  set gaps {}
  set edge $low
  foreach span [lsort -integer -index 0 $taken] {
    if { [lindex $span 0] > $edge } {
      lappend gaps [list $edge [lindex $span 0]]
    }
    set edge [expr { max($edge, [lindex $span 1]) }]
  }
  if { $high > $edge } {
    lappend gaps [list $edge $high]
  }
  return $gaps
}

# place inst in the nearest free sites to (x, y), the point where its centre should be
proc free_sites_place { inst x y } {
  global free_rows free_used free_fill free_removed
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  set best {}
  set best_cost inf
  foreach row_y [lsort -integer [array names free_rows]] {
    set dy [expr { abs($row_y + $height / 2 - $y) }]
    if { $dy >= $best_cost } {
      continue
    }
    foreach segment $free_rows($row_y) {
      lassign $segment low high site orient
      foreach gap [free_sites_gaps $row_y $low $high] {
        lassign $gap gap_low gap_high
        # one free site to each side, since a new neighbour can take the pin access of a start
        # cell's pin at its edge (DRT-1231 in the detailed route)
        set gap_low [expr { $gap_low + $site }]
        set gap_high [expr { $gap_high - $site }]
        if { $gap_high - $gap_low < $width } {
          continue
        }
        set first [expr { $low + (($gap_low - $low + $site - 1) / $site) * $site }]
        set last [expr { $low + (($gap_high - $width - $low) / $site) * $site }]
        if { $last < $first } {
          continue
        }
        set wanted [expr { $low + round(double($x - $width / 2 - $low) / $site) * $site }]
        set left [expr { min(max($wanted, $first), $last) }]
        set cost [expr { abs($left + $width / 2 - $x) + $dy }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $left $row_y $orient]
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 1010 "no free sites for [$inst getName] ([$master getName])"
  }

  lassign $best left row_y orient
  set right [expr { $left + $width }]
  set kept {}
  if { [info exists free_fill($row_y)] } {
    foreach span $free_fill($row_y) {
      lassign $span fill_low fill_high name
      if { $fill_high > $left && $fill_low < $right } {
        odb::dbInst_destroy [$block findInst $name]
        lappend free_removed $name
      } else {
        lappend kept $span
      }
    }
    set free_fill($row_y) $kept
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  lappend free_used($row_y) [list $left $right]
}

# centre of the pins that an instance connects to, its own and those of wide nets aside
proc free_sites_pin_centre { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || ![[$other getInst] isPlaced] } {
        continue
      }
      lassign [$other getAvgXY] found pin_x pin_y
      if { $found } {
        set sum_x [expr { $sum_x + $pin_x }]
        set sum_y [expr { $sum_y + $pin_y }]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1011 "[$inst getName] connects to no placed pin"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
