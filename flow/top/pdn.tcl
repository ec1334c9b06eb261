# =============================================================================
# pdn.tcl : top power grid and bump mesh
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump grid
# -----------------------------------------------------------------------------
# VDD and VSS bumps alternate on a 50 um grid centred on the die, with every
# 16 um pad inside the outline. The mesh straps are laid out from the bump
# origin so that the same straps fall under every pad. The origin is kept on
# the block for the feed point list.
set bump_pitch 50.0
set pad_size   16.0
set bump_x [expr {($die_w - $bump_pitch * floor(($die_w - $pad_size) / $bump_pitch)) / 2}]
set bump_y [expr {($die_h - $bump_pitch * floor(($die_h - $pad_size) / $bump_pitch)) / 2}]
foreach {name value} [list bump_x $bump_x bump_y $bump_y bump_pitch $bump_pitch pad_size $pad_size] {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# Eight VDD/VSS pairs of 2 um straps per bump pitch on M8 and M9. A VDD strap
# is centred 4.6875 um before each bump centre (pdngen offsets count to the
# strap centre), so two straps of each net lie wholly under a pad.
set mesh_width   2.0
set mesh_pitch   [expr {$bump_pitch / 8}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_lead    4.6875

proc mesh_offset {bump origin lead pitch} {
  set first [expr {$bump - $lead - $origin}]
  expr {$first - $pitch * floor($first / $pitch)}
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 everywhere the tiles leave free; the tiles cut it over themselves
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 in the margins at 5.4 um and in the tile rows at the shared row pitch,
# with one pair in the middle of each row channel. The channels keep their
# M6 tracks for the keys, and the rows theirs for the field bus, which
# crosses the SRAMs on M6 between the pairs.
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "keygen_tile"} {
    set box [$inst getBBox]
    lappend tile_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set tile_rows [lsort -unique -real -index 0 $tile_rows]

set m6_straps {}
set row_straps {}
set band_start $core_y
foreach row $tile_rows {
  lassign $row row_bottom row_top
  if {$band_start == $core_y} {
    for {set y [expr {$band_start + 1.5}]} {$y < $row_bottom - 2.0} {set y [expr {$y + 5.4}]} {
      lappend m6_straps $y
    }
  } else {
    lappend m6_straps [expr {($band_start + $row_bottom) / 2 - 0.192}]
  }
  for {set y [expr {$row_bottom + $::env(ROW_M6_STRAP_OFFSET)}]} {$y < $row_top - 0.7} \
      {set y [expr {$y + $::env(ROW_M6_STRAP_PITCH)}]} {
    lappend row_straps $y
  }
  set band_start $row_top
}
for {set y [expr {$band_start + 1.5}]} {$y < $die_h - $core_y - 0.7} {set y [expr {$y + 5.4}]} {
  lappend m6_straps $y
}
foreach y [concat $m6_straps $row_straps] {
  add_pdn_stripe -grid top -layer M6 -width $::env(ROW_M6_STRAP_WIDTH) -spacing $::env(ROW_M6_STRAP_SPACING) \
    -pitch 5.4 -offset [expr {$y - $core_y}] -number_of_straps 1
}

# M7 over the whole die, tiles included
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# The west and east zones hold the port registers, the densest logic of the
# top, in 12 um beside the die edge. They get twice the M5 and M7 straps.
set west_end [expr {$die_w}]
set east_start 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set west_end   [expr {min($west_end, [$box xMin] / double($dbu))}]
    set east_start [expr {max($east_start, [$box xMax] / double($dbu))}]
  }
}
proc zone_straps {layer width spacing pitch offset low high core_x} {
  for {set x [expr {$core_x + $offset}]} {$x < $high} {set x [expr {$x + $pitch}]} {
    if {$x >= $low && $x + 2 * $width + $spacing < $high} {
      add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$x - $core_x}] -number_of_straps 1
    }
  }
}
foreach {low high} [list $core_x [expr {$west_end - 2.0}] [expr {$east_start + 2.0}] [expr {$die_w - $core_x}]] {
  zone_straps M5 0.12 0.072 5.4 4.2 $low $high $core_x
  zone_straps M7 0.544 4.856 10.8 4.7 $low $high $core_x
}

# Bump mesh
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_y $core_y $mesh_lead $mesh_pitch] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_x $core_x $mesh_lead $mesh_pitch] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 and V8 arrays break the cut spacing rules: set the pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The M5 straps cross the SRAM's M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# The M7 straps cross the tile's M6 supply pins
define_pdn_grid -name tile -macro -cells {keygen_tile} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
