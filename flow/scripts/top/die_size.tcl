source $::env(TOP_SCRIPTS)/scan_replace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# partition outline from its abstract
set partition [$db findMaster jc_subcarrier]
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]
set channel $::env(PARTITION_CHANNEL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# the top's own cells and the SRAM block
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "fakeregfile_128x64" } {
    incr sram_count
  } elseif { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
if { $sram_count != 4 } {
  utl::error FLW 961 "expected four fakeregfile_128x64 SRAMs, found $sram_count"
}
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set sram_block_width [expr { 2 * $sram_width + $::env(SRAM_PIN_CHANNEL) + 2 * $halo_x }]
set sram_block_height [expr { 2 * $sram_height + $channel + 2 * $halo_y }]

# placement site
foreach library [$db getLibs] {
  if { [$library findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# Core height: four partitions and three channels, with a row halo above and below.
set core_height [expr { 4 * $partition_height + 3 * $channel + 2 * $halo_y }]
set core_height [expr { ceil($core_height / $site_height) * $site_height }]

# West strip: the top's own cells at the target utilization beside the SRAM block.
set strip_area [expr { $cell_area * 100.0 / $::env(TOP_UTILIZATION) + $sram_block_width * $sram_block_height }]
set strip_width [expr { max($strip_area / $core_height, $sram_block_width + 4 * $halo_x) }]

# The outline is twice as wide as tall, so a short partition column widens the west strip.
set margin $::env(CORE_MARGIN)
set aspect_width [expr { $::env(DIE_ASPECT) * ($core_height + 2 * $margin) - 2 * $margin \
                         - $partition_width - $::env(LANE_STRIP_WIDTH) }]
set strip_width [expr { ceil(max($strip_width, $aspect_width) / 0.432) * 0.432 }]
set ::env(TOP_STRIP_WIDTH) $strip_width

set core_width [expr { $strip_width + $partition_width + $::env(LANE_STRIP_WIDTH) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 962 [format "partition %.2f x %.2f um, top cells %.0f um2, west strip %.2f um (%.0f%% of it cells)" \
  $partition_width $partition_height $cell_area $strip_width \
  [expr { 100 * $cell_area / ($strip_width * $core_height - $sram_block_width * $sram_block_height) }]]
utl::info FLW 963 [format "die %.2f x %.2f um (aspect %.2f)" $die_width $die_height \
  [expr { $die_width / $die_height }]]
