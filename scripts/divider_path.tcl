set mode $::env(FLAT_MODE)
source [file dirname [info script]]/flat_load.tcl

# worst hold path of each partition's lane words, with both clock paths in full
set result $::env(FLAT_RESULT)
foreach partition $partitions {
  set stream [open $result a]
  puts $stream "lane words of $partition, $mode mode, corner $::env(FLAT_CORNER)"
  close $stream
  sta::redirect_file_append_begin $result
  report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_d2] \
    -through [get_pins $partition/lane_data*] -format full_clock_expanded -fields {slew cap} -digits 1
  sta::redirect_file_end
}
# latest div_sync path into each partition, which sets its divider phase
foreach partition $partitions {
  set stream [open $result a]
  puts $stream "div_sync into $partition, $mode mode, corner $::env(FLAT_CORNER)"
  close $stream
  sta::redirect_file_append_begin $result
  report_checks -path_delay max -through [get_pins $partition/div_sync] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
set stream [open $result a]
puts $stream done
close $stream
