# Change CR-1, the pilot level qualifier, as cells on release 1.2's routed top
# The patch reads register outputs and ports (behind their buffers) of the start, and puts gates ahead of register data
# and clock gate enable pins, whose old nets it keeps as one input. Every register of the start
# is a scan flop with QN only, so the patch works on inverted register outputs throughout.
# Cell names begin with eco_cr1_; registers take the names that synthesis gives the new RTL. Each new
# register is a scan flop placed in the chain just ahead of a start register on its clock net.

set block [ord::get_db_block]
set eco_cells {}
set eco_count 0

proc eco_register { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1020 "the start has no register $name"
  }
  return $inst
}

# net on a pin of a register of the start
proc eco_pin_net { name pin } {
  return [[[eco_register $name] findITerm $pin] getNet]
}

# a port's signal behind the buffer that every port of the start has, since sign-off wants a buffer
# between a port and any logic
proc eco_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 1021 "the start has no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [$master getName]] } {
    utl::error FLW 1023 "port $name does not drive exactly one buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

# a new cell, its inputs on the nets given and its output on a new net, which is returned
proc eco_gate { master label inputs } {
  global eco_cells eco_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] \
    eco_cr1_${eco_count}_$label]
  incr eco_count
  lappend eco_cells $inst
  foreach { pin net } $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block [$inst getName]_out]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  return $output
}

# a new register named as synthesis names it, a scan flop on the clock net of the start's register
# that it goes ahead of in that register's scan chain; returns the net on its QN
proc eco_flop { name next data } {
  global eco_cells
  set block [ord::get_db_block]
  set next_inst [eco_register $next]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  lappend eco_cells $inst
  [$inst findITerm CLK] connect [[$next_inst findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$next_inst findITerm SE] getNet]
  [$inst findITerm D] connect $data
  set scan_in [$next_inst findITerm SI]
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  set output [odb::dbNet_create $block eco_cr1_[regsub -all {[^A-Za-z0-9_]+} $name _]_n]
  [$inst findITerm QN] connect $output
  $scan_in connect $output
  return $output
}

# a gate ahead of a register or clock gate input: the input moves to a new net, the old net is returned
proc eco_take_input { name pin } {
  set iterm [[eco_register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

proc eco_drive_input { name pin net } {
  [[eco_register $name] findITerm $pin] connect $net
}

proc bit { base index suffix } {
  return "$base\\\[$index\\\]$suffix"
}

# a bit of a start register, whichever reset value synthesis gave it
proc start_bit { base index } {
  foreach suffix {{$_SDFF_PN0_} {$_SDFF_PN1_}} {
    set name [bit $base $index $suffix]
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      return $name
    }
  }
  utl::error FLW 1022 "the start has no register $base\[$index\]"
}

# resets of the start
set ring_rst [eco_pin_net {u_ring_reset_sync.released$_DFF_PN0_} QN]
set core_rst [eco_pin_net {u_core_reset_sync.released$_DFF_PN0_} QN]
set d4_rst [eco_pin_net {u_d4_reset_sync.released$_DFF_PN0_} QN]

# jc_ring_node: shadow_pilot_min <= ring_rst ? 0 : ring_in_data[15:8], on lop_limit_clk
set ring_released [eco_gate INVx1 ring_released [list A $ring_rst]]
for { set k 0 } { $k < 8 } { incr k } {
  set data [eco_gate AND2x2 shadow_pilot_min_d [list A [eco_port_net "ring_in_data\[[expr { $k + 8 }]\]"] B $ring_released]]
  set shadow_n($k) [eco_flop [bit u_ring_node.shadow_pilot_min $k {$_SDFF_PN0_}] \
    [start_bit u_ring_node.shadow_lop_limit $k] $data]
}

# jc_ring_node: held_pilot_min <= ring_rst ? 0 : shadow_pilot_min, on held_clk
for { set k 0 } { $k < 8 } { incr k } {
  set data [eco_gate NOR2x1 held_pilot_min_d [list A $shadow_n($k) B $ring_rst]]
  set held_n($k) [eco_flop [bit u_ring_node.held_pilot_min $k {$_SDFF_PN0_}] \
    [start_bit u_ring_node.held_lop_limit $k] $data]
}

# jc_config_core: pilot_min <= core_rst ? 0 : held_pilot_min, on active_clk
for { set k 0 } { $k < 8 } { incr k } {
  set data [eco_gate NOR2x1 pilot_min_d [list A $held_n($k) B $core_rst]]
  set pilot_min_n($k) [eco_flop [bit u_config.pilot_min $k {$_SDFF_PN0_}] \
    [start_bit u_config.lop_limit $k] $data]
}

# jc_cordic: level_low = stage_2_x[14:7] < pilot_min, as the borrow of the subtraction
# borrow(i + 1) = MAJ(!level[i], pilot_min[i], borrow(i)), with borrow(0) = 0
for { set k 0 } { $k < 8 } { incr k } {
  set level_n($k) [eco_pin_net [bit u_cordic.stage_2_x [expr { $k + 7 }] {$_DFF_P_}] QN]
  set pilot_min($k) [eco_gate INVx1 pilot_min [list A $pilot_min_n($k)]]
}
set borrow [eco_gate AND2x2 level_borrow [list A $level_n(0) B $pilot_min(0)]]
for { set k 1 } { $k < 8 } { incr k } {
  set borrow [eco_gate MAJx2 level_borrow [list A $level_n($k) B $pilot_min($k) C $borrow]]
}
set level_low $borrow
set level_ok [eco_gate INVx1 level_ok [list A $level_low]]

# jc_cordic: phase_valid <= !d4_rst && stage_2_valid && !level_low
set valid_old [eco_take_input {u_cordic.phase_valid$_SDFF_PN0_} D]
eco_drive_input {u_cordic.phase_valid$_SDFF_PN0_} D [eco_gate AND2x2 phase_valid_d [list A $valid_old B $level_ok]]

# jc_cordic: low_group <= !d4_rst && stage_2_valid && level_low
set stage_2_valid_n [eco_pin_net {u_cordic.stage_2_valid$_SDFF_PN0_} QN]
set data [eco_gate NOR3x1 low_group_d [list A $d4_rst B $stage_2_valid_n C $level_ok]]
set low_group_n [eco_flop {u_cordic.low_group$_SDFF_PN0_} {u_cordic.phase_valid$_SDFF_PN0_} $data]

# jc_config_core: phase_one_next = sync_2 || ph4 == 0, and load = load_pending && phase_one_next
set ph4_zero_n [eco_gate NAND2x1 ph4_zero_n [list A [eco_pin_net [bit u_divider.ph4 0 {$_SDFF_PP1_}] QN] \
  B [eco_pin_net [bit u_divider.ph4 1 {$_SDFF_PP0_}] QN]]]
set phase_one_next_n [eco_gate AND2x2 phase_one_next_n [list A [eco_pin_net {u_divider.sync_2$_DFF_P_} QN] B $ph4_zero_n]]
set load [eco_gate NOR2x1 load [list A [eco_pin_net {u_config.load_pending$_SDFFE_PN0P_} QN] B $phase_one_next_n]]

# jc_config_core: pilot_low set by a low group where ph4 becomes 1, else cleared by a load
set pilot_low_n_net [odb::dbNet_create $block eco_cr1_pilot_low_n]
set pilot_low_set [eco_gate NOR2x1 pilot_low_set [list A $phase_one_next_n B $low_group_n]]
set pilot_low_keep [eco_gate NOR2x1 pilot_low_keep [list A $pilot_low_n_net B $load]]
set pilot_low_next_n [eco_gate NOR2x1 pilot_low_next_n [list A $pilot_low_set B $pilot_low_keep]]
set data [eco_gate NOR2x1 pilot_low_d [list A $pilot_low_next_n B $core_rst]]
set pilot_low_n [eco_flop {u_config.pilot_low$_SDFFE_PN0P_} {u_config.sreq$_SDFFE_PN0P_} $data]
foreach iterm [$pilot_low_n getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $pilot_low_n_net
}
odb::dbNet_destroy $pilot_low_n
set pilot_low_n $pilot_low_n_net

# jc_config_core: sdata[11] <= core_rst ? 0 : pilot_low, on sdata_clk
set data [eco_gate NOR2x1 sdata_d [list A $pilot_low_n B $core_rst]]
set sdata_11_n [eco_flop [bit u_config.sdata 11 {$_SDFF_PN0_}] [bit u_config.sdata 10 {$_SDFF_PN0_}] $data]

# jc_config_core: status_send also where pilot_low differs from sdata[11]
set differs [eco_gate XOR2x1 status_differs [list A $pilot_low_n B $sdata_11_n]]
set send_n [eco_gate NAND3x1 status_send_n [list A [eco_pin_net {u_config.sreq$_SDFFE_PN0P_} QN] \
  B [eco_pin_net {u_config.u_sack_sync.q$_DFF_P_} QN] C $differs]]
set send [eco_gate NOR3x1 status_send [list A $send_n B $phase_one_next_n C $core_rst]]
set enable_old [eco_take_input u_config.u_sdata_gate.u_icg ENA]
eco_drive_input u_config.u_sdata_gate.u_icg ENA [eco_gate OR2x2 sdata_gate_enable [list A $enable_old B $send]]
set sreq_old [eco_take_input {u_config.sreq$_SDFFE_PN0P_} D]
eco_drive_input {u_config.sreq$_SDFFE_PN0P_} D [eco_gate OR2x2 sreq_d [list A $sreq_old B $send]]

# jc_ring_node: status_copy[11] <= ring_rst ? 0 : sdata[11], on status_clk
set data [eco_gate NOR2x1 status_copy_d [list A $sdata_11_n B $ring_rst]]
set status_copy_11_n [eco_flop [bit u_ring_node.status_copy 11 {$_SDFF_PN0_}] \
  [bit u_ring_node.status_copy 10 {$_SDFF_PN0_}] $data]

# jc_ring_node: reads of LOP_LIMIT (0x00F) return pilot_min in [15:8], reads of STATUS (0x002)
# pilot_low in [4]; both bits read 0 in the start, so each is ORed into ring_out_data's input
set address_high [eco_gate OR2x2 address_high [list \
  A [eco_gate OR4x1 address_high [list A [eco_port_net "ring_in_addr\[4\]"] B [eco_port_net "ring_in_addr\[5\]"] \
    C [eco_port_net "ring_in_addr\[6\]"] D [eco_port_net "ring_in_addr\[7\]"]]] \
  B [eco_gate OR4x1 address_high [list A [eco_port_net "ring_in_addr\[8\]"] B [eco_port_net "ring_in_addr\[9\]"] \
    C [eco_port_net "ring_in_addr\[10\]"] D [eco_port_net "ring_in_addr\[11\]"]]]]]
set write [eco_port_net ring_in_write]
set address_f [eco_gate AND4x1 address_f [list A [eco_port_net "ring_in_addr\[0\]"] B [eco_port_net "ring_in_addr\[1\]"] \
  C [eco_port_net "ring_in_addr\[2\]"] D [eco_port_net "ring_in_addr\[3\]"]]]
set read_f_n [eco_gate OR3x1 read_lop_limit_n [list A [eco_gate INVx1 address_f_n [list A $address_f]] \
  B $address_high C $write]]
for { set k 0 } { $k < 8 } { incr k } {
  set register [bit u_ring_node.ring_out_data [expr { $k + 8 }] {$_DFF_P_}]
  set read [eco_gate NOR2x1 read_pilot_min [list A $read_f_n B $shadow_n($k)]]
  set old [eco_take_input $register D]
  eco_drive_input $register D [eco_gate OR2x2 ring_out_data_d [list A $old B $read]]
}
set address_2_low [eco_gate NOR3x1 address_2_low [list A [eco_port_net "ring_in_addr\[0\]"] \
  B [eco_port_net "ring_in_addr\[2\]"] C [eco_port_net "ring_in_addr\[3\]"]]]
set address_2_n [eco_gate NAND2x1 address_2_n [list A [eco_port_net "ring_in_addr\[1\]"] B $address_2_low]]
set read_2_n [eco_gate OR3x1 read_status_n [list A $address_2_n B $address_high C $write]]
set read [eco_gate NOR2x1 read_pilot_low [list A $read_2_n B $status_copy_11_n]]
set register [bit u_ring_node.ring_out_data 4 {$_DFF_P_}]
set old [eco_take_input $register D]
eco_drive_input $register D [eco_gate OR2x2 ring_out_data_d [list A $old B $read]]

puts "cr1 patch: [llength $eco_cells] cells"
