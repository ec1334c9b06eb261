# =============================================================================
# field_trunk.tcl : one trunk driver per east field bit
# =============================================================================
# Each R1 bit feeds the same bit of all four R2 banks. The east banks stand
# in the gap, beyond the west tiles, so without a branch point the tree of
# each bit crosses the west column twice, once to each east bank. A trunk
# driver in the gap, level with the R1 register and kept by dont_touch,
# makes the crossing one wire, from which the branches to banks 2 and 3 run
# along the gap.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Gap between the west tiles and the east SRAM column, clear of the bank
# fences on its east side and of the config_access fence in its middle
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "keygen_tile"} {
    regexp {g_tile\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set tile_box($index) [$inst getBBox]
  }
}
set trunk_x [expr {[$tile_box(0) xMax] + round(2.5 * $dbu)}]

set access [lindex [[$block findRegion access] getBoundaries] 0]
set access_low  [$access yMin]
set access_high [$access yMax]

proc trunk_cell_pins {master io_type} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $io_type && [$mterm getSigType] eq "SIGNAL"} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

# R2 data registers of the east banks, by the net on their D pin
set east_loads [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_field_ingress\.g_bank\[[23]\]\.g_slice\[\d+\]\.slice_data} $name]} {
    continue
  }
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict lappend east_loads [$net getName] $iterm
  }
}

set count 0
dict for {net_name loads} $east_loads {
  if {[llength $loads] != 2} {
    continue
  }
  set net [$block findNet $net_name]

  # Level of the R1 register behind the net's driver
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set reference $driver
  set inputs [trunk_cell_pins [$driver getMaster] INPUT]
  if {[llength $inputs] == 1} {
    set input_net [[$driver findITerm [lindex $inputs 0]] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set reference [$iterm getInst]
      }
    }
  }
  set y [lindex [$reference getLocation] 1]
  if {$y > $access_low && $y < $access_high} {
    set y [expr {$y - $access_low < $access_high - $y ? $access_low - $dbu : $access_high + $dbu}]
  }

  set trunk [odb::dbInst_create $block $trunk_master "field_trunk$count"]
  set trunk_net [odb::dbNet_create $block "field_trunk_net$count"]
  incr count
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $trunk_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  $trunk setLocation $trunk_x $y
  $trunk setPlacementStatus PLACED
  $trunk setDoNotTouch 1
}
global_connect

puts [format "field_trunk: %d east field bits given a trunk driver in the gap" $count]
