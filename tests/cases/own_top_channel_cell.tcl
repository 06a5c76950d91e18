# The top with one BUFx2 placed in the middle of the channel between tiles 1
# and 2. The channel check must reject it and name the buffer.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set west [[$block findInst {g_tile\[1\].u_tile}] getBBox]
set east [[$block findInst {g_tile\[2\].u_tile}] getBBox]
set x_min [$west xMax]
set x_max [$east xMin]
set y_min [expr {max([$west yMin], [$east yMin])}]
set y_max [expr {min([$west yMax], [$east yMax])}]

# Remove any cell already in that channel, so the buffer is the only one the
# check can find and name. Clock buffers carry dont-touch, which is lifted
# first because the database refuses to destroy them otherwise.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max
      && [[$inst getMaster] getName] ne "scp_tile"} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
  }
}

# buffer in the channel's middle
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master channel_buffer]
set x [expr {($x_min + $x_max - [$master getWidth]) / 2}]
set y [expr {($y_min + $y_max - [$master getHeight]) / 2}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

write_db $::env(OUTPUT_DB)
