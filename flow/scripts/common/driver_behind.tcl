# the cell that drives a net, looking back through cells whose master matches a pattern
proc driver_behind { net pattern } {
  while { $net != "NULL" } {
    set inst "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst == "NULL" || ![regexp $pattern [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
