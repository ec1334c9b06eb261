# =============================================================================
# zones.tcl : fences that hold the top's registers in their zones
# =============================================================================
# Run after the scan swap, which replaces every flop by a new instance. Only
# registers and clock gates keep their RTL names, so they alone are fenced.
# A fence excludes every other cell, so each one is sized to its registers
# at 60% and leaves the rest of its zone to the logic, the port buffers and
# the repair buffers around them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set fill     0.60
set keep_out [expr {round(2.0 * $dbu)}]

# Tiles by index; tile 0 is the north-west one, tile 7 the south-east one
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "keygen_tile"} {
    regexp {g_tile\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set tile_box($index) [$inst getBBox]
  }
}

set sram_width  [[[ord::get_db] findMaster fakeram7_64x256] getWidth]
set channel     [expr {round(11.9 * $dbu)}]
set west_sram_x [expr {[$tile_box(0) xMin] - $channel - $sram_width}]
set west_end    [$tile_box(0) xMax]
set east_start  [$tile_box(4) xMin]
set east_sram_x [expr {$east_start - $channel - $sram_width}]
set east_end    [$tile_box(4) xMax]
set rows_bottom [$tile_box(3) yMin]
set rows_top    [$tile_box(0) yMax]

# The BIST reaches every SRAM and every tile's west edge, so the south
# margin fence is centred between the two SRAM columns' pin edges.
set sram_pins_x [expr {($west_sram_x + $sram_width + $east_sram_x + $sram_width) / 2}]

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------
# zone, register name patterns (escapes removed)
set patterns {
  west_zone    {u_field_ingress.port_* u_field_ingress.g_port_slice*
                u_field_ingress.g_bank?0?.* u_field_ingress.g_bank?1?.*}
  middle_zone  {u_field_ingress.g_bank?2?.* u_field_ingress.g_bank?3?.*}
  east_zone    {u_key_egress.*}
  west_column  {u_west_column.*}
  east_column  {u_east_column.*}
  access       {u_config_access.*}
  axi          {u_axi_slave.*}
  south_margin {u_test_controller.* u_mbist_controller.*}
}

foreach {zone zone_patterns} $patterns {
  set members($zone) {}
  set area($zone) 0.0
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set inst_name [string map {\\ ""} [$inst getName]]
  set found ""
  foreach {zone zone_patterns} $patterns {
    foreach pattern $zone_patterns {
      if {[string match $pattern $inst_name]} {
        set found $zone
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found ne ""} {
    set master [$inst getMaster]
    lappend members($found) $inst
    set area($found) [expr {$area($found) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------
# West: a strip along the west SRAM column, the die edge left to the input
# buffers. Middle: the gap between the west tiles and the east SRAMs. East:
# a strip along the east tiles, the die edge left to the output buffers.
# Margins: a block in each, as tall as its rows.
set rows_height [expr {[$core yMax] - [$core yMin]}]
set south_high  [expr {$rows_bottom - $keep_out}]

proc strip_width {area height fill} {
  expr {round($area / $fill / $height)}
}

set width [strip_width $area(west_zone) $rows_height $fill]
set box(west_zone) [list [expr {$west_sram_x - $keep_out - $width}] [$core yMin] \
  [expr {$west_sram_x - $keep_out}] [$core yMax]]

# config_access and under it the AXI slave: the top of the gap, between the
# SRAM columns and below the north margin, which the long buses and the
# west tiles' keys fill. The east R2 banks take the rest of the gap.
set gap_west   [expr {$west_end + $keep_out}]
set gap_east   [expr {$east_sram_x - $keep_out}]
set gap_top    $rows_top
foreach zone {access axi} {
  set height [strip_width $area($zone) [expr {$gap_east - $gap_west}] $fill]
  set box($zone) [list $gap_west [expr {$gap_top - $height}] $gap_east $gap_top]
  set gap_top [expr {$gap_top - $height - $keep_out}]
}

set box(middle_zone) [list $gap_west $rows_bottom $gap_east $gap_top]

set width [strip_width $area(east_zone) $rows_height $fill]
set box(east_zone) [list [expr {$east_end + $keep_out}] [$core yMin] \
  [expr {$east_end + $keep_out + $width}] [$core yMax]]

# Column registers: a narrow strip along the pin edge of each SRAM column,
# as tall as the rows. Each bit's row select takes the read data of all four
# SRAMs, so the bits spread over the column's height, with the select logic
# beside them in the rest of the channel. A compact block in the middle of
# the column left that logic nowhere to go but the row channel east of it,
# where the west tiles' keys run (global route R07a: 576% at the channel's
# west end).
set column_width [expr {round(2.16 * $dbu)}]
foreach {zone sram_x} [list west_column $west_sram_x east_column $east_sram_x] {
  set x0 [expr {$sram_x + $sram_width + $keep_out}]
  set box($zone) [list $x0 $rows_bottom [expr {$x0 + $column_width}] $rows_top]
}

set height [expr {$south_high - [$core yMin]}]
set width  [strip_width $area(south_margin) $height $fill]
set box(south_margin) [list [expr {$sram_pins_x - $width / 2}] [$core yMin] \
  [expr {$sram_pins_x + $width / 2}] $south_high]

foreach {zone zone_patterns} $patterns {
  set region [odb::dbRegion_create $block $zone]
  odb::dbBox_create $region {*}$box($zone)
  set group [odb::dbGroup_create $region $zone]
  foreach inst $members($zone) {
    $group addInst $inst
  }
  lassign $box($zone) x0 y0 x1 y1
  puts [format "zones: %-12s %5d registers, %6.1f um2, fence %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" \
    $zone [llength $members($zone)] [expr {$area($zone) / $dbu / $dbu}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {100.0 * $area($zone) / (double($x1 - $x0) * ($y1 - $y0))}]]
}
