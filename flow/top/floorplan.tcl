# =============================================================================
# floorplan.tcl : keygen_top macros, keep-outs and channels
# =============================================================================
# Sourced once the die exists. Every size comes from the masters.

# The flow bars cells only from placement on, and the floorplan's timing
# repair would otherwise swap cells to barred flavours.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Zones from west to east, in um
# -----------------------------------------------------------------------------
set west_zone    12.0
set east_zone    12.0
set tile_channel 11.9
set middle_gap   11.5
set row_channel  10.9
set south_margin 11.0
set keep_out     2.0

# Tiles sit on the lcm of the M1/M3/M5/M7 pitches in x and of the M4/M6
# pitches in y, so their pins land on the top's tracks. SRAM pins are on M4.
set tile_grid_x 0.576
set tile_grid_y 0.192
set sram_grid   0.048

proc snap_dbu {value grid dbu} {
  set step [expr {round($grid * $dbu)}]
  expr {round($value * $dbu / double($step)) * $step}
}

# -----------------------------------------------------------------------------
# Macros by master
# -----------------------------------------------------------------------------
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    keygen_tile     { lappend tiles $inst }
    fakeram7_64x256 { lappend srams $inst }
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  error "floorplan: expected 8 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# Column and row of each tile: tiles 0 to 3 in the west column, 4 to 7 in
# the east column, tile 0 and tile 4 in the north row. The west column is set
# from the west edge and the east column from the east edge, each rounded
# away from its edge, so the zones there stay within their widths and the
# middle gap takes the rounding.
set die_w       [expr {[$die xMax] / double($dbu)}]
set west_tile_x [expr {$west_zone + $sram_w + $tile_channel}]
set east_tile_x [expr {$die_w - $east_zone - $tile_w}]
set step_x      [expr {round($tile_grid_x * $dbu)}]

# Instance names keep the netlist's escapes (g_tile\[0\].u_tile).
foreach tile $tiles {
  regexp {g_tile\[(\d+)\]} [string map {\\ ""} [$tile getName]] -> index
  set column [expr {$index / 4}]
  set row    [expr {3 - $index % 4}]
  if {$column == 0} {
    set x [snap_dbu $west_tile_x $tile_grid_x $dbu]
  } else {
    set x [expr {int(ceil($east_tile_x * $dbu / $step_x)) * $step_x}]
  }
  set y [expr {$south_margin + $row * ($tile_h + $row_channel)}]

  $tile setOrient R0
  $tile setLocation $x [snap_dbu $y $tile_grid_y $dbu]
  $tile setPlacementStatus FIRM
}

# Each SRAM goes beside the tile that reads its rd_out, mirrored so that its
# pins face the tile's west edge. Its lower edge is level with the tile's,
# so that rd_out[i] faces profile_word[i] on the same M4 track. It is rounded
# west, so the west zone stays within its width.
foreach sram $srams {
  set owner ""
  foreach iterm [[[$sram findITerm "rd_out\[0\]"] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "keygen_tile"} {
      set owner [$iterm getInst]
    }
  }
  if {$owner eq ""} {
    error "floorplan: [$sram getName] drives no tile"
  }
  set tile_box [$owner getBBox]
  set x [expr {[$tile_box xMin] / double($dbu) - $tile_channel - $sram_w}]
  set y [expr {[$tile_box yMin] / double($dbu)}]

  set step [expr {round($sram_grid * $dbu)}]
  $sram setOrient MY
  $sram setLocation [expr {int(floor($x * $dbu / $step)) * $step}] [snap_dbu $y $sram_grid $dbu]
  $sram setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# The row channels carry no blockage. Blocked, they left the repair buffers
# of the long buses to the margins, which then ran out of tracks while the
# channels had tracks to spare.
set halo [expr {round($keep_out * $dbu)}]
foreach inst [concat $tiles $srams] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
