# =============================================================================
# field_trunk.tcl : one trunk driver per east field bit
# =============================================================================
# Each R1 bit feeds the same bit of all four R2 banks. The east banks stand
# in the gap, beyond the west tiles, so without a branch point the tree of
# each bit crosses the west column twice, once to each east bank. A trunk
# driver, kept by dont_touch, makes the crossing one wire, from which the
# branches to banks 2 and 3 run along the gap and over the east SRAM column.

set block [ord::get_db_block]

# Run on the netlist before placement, where each R1 bit still drives its
# four R2 bits through one net.
set trunk_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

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
set trunks {}
dict for {net_name loads} $east_loads {
  if {[llength $loads] != 2} {
    continue
  }
  set net [$block findNet $net_name]
  set trunk [odb::dbInst_create $block $trunk_master "field_trunk$count"]
  set trunk_net [odb::dbNet_create $block "field_trunk_net$count"]
  incr count
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $trunk_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  $trunk setDoNotTouch 1
  lappend trunks $trunk
}

puts [format "field_trunk: %d east field bits given a trunk driver" $count]

# -----------------------------------------------------------------------------
# Crossing channel
# -----------------------------------------------------------------------------
# Left to the placer, most trunks crossed the west tiles in the middle
# channel, nearest the two banks' midpoint. Its junction with the gap also
# carries config_access's buses to the west word registers, and in R23 it
# was 144% full at global route, with detoured trunks on M2 and M3 far over
# the slew limit. So each trunk driver is fenced into the channel between
# the west SRAMs of tiles 0 and 1 or of tiles 2 and 3, at the west end of
# its crossing. Its tree then runs along that channel and branches in the
# gap. A bank register stands about halfway between the two field pins
# that it feeds, so the channel is the one that stretches the branch least
# beyond the bank registers; ties go to the channel with fewer trunks.
set dbu      [$block getDbUnitsPerMicron]
set keep_out [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in {keygen_tile fakeram7_64x256}} {
    regexp {g_tile\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set macro_box($master_name,$index) [$inst getBBox]
  }
}

# Mean height of the tile field pins that a bank register feeds, through
# the inverter or buffer after its QN
proc trunk_pin_height {register} {
  set heights {}
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $register} {
        continue
      }
      if {[[$inst getMaster] getName] eq "keygen_tile"} {
        set box [$load getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
        continue
      }
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach far [[$output getNet] getITerms] {
          if {[[[$far getInst] getMaster] getName] eq "keygen_tile"} {
            set box [$far getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
          }
        }
      }
    }
  }
  if {[llength $heights] == 0} {
    error "field_trunk: [$register getName] feeds no tile field pin"
  }
  expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}
}

set channel_y(north) [expr {([$macro_box(keygen_tile,1) yMax] + [$macro_box(keygen_tile,0) yMin]) / 2.0}]
set channel_y(south) [expr {([$macro_box(keygen_tile,3) yMax] + [$macro_box(keygen_tile,2) yMin]) / 2.0}]

set choices {}
foreach trunk $trunks {
  set upper ""
  set lower ""
  foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
    set register [$iterm getInst]
    set name [string map {\\ ""} [$register getName]]
    if {[string match "u_field_ingress.g_bank?2?.*" $name]} {
      set upper [trunk_pin_height $register]
    } elseif {[string match "u_field_ingress.g_bank?3?.*" $name]} {
      set lower [trunk_pin_height $register]
    }
  }
  if {$upper eq "" || $lower eq ""} {
    error "field_trunk: [$trunk getName] does not feed both east banks"
  }
  set stretch_north [expr {max(0.0, $channel_y(north) - $upper)}]
  set stretch_south [expr {max(0.0, $lower - $channel_y(south))}]
  lappend choices [list $trunk [expr {$stretch_north - $stretch_south}]]
}

foreach channel {north south} {
  set members($channel) {}
}
foreach entry [lsort -real -index 1 $choices] {
  lassign $entry trunk difference
  if {abs($difference) > $dbu} {
    set channel [expr {$difference < 0 ? "north" : "south"}]
  } else {
    set channel [expr {[llength $members(north)] <= [llength $members(south)] ? "north" : "south"}]
  }
  lappend members($channel) $trunk
}

# Fences across the channel's rows at the west end of the SRAM column,
# filled to 60%
set row_high(north) [expr {[$macro_box(fakeram7_64x256,0) yMin] - $keep_out}]
set row_low(north)  [expr {[$macro_box(fakeram7_64x256,1) yMax] + $keep_out}]
set row_high(south) [expr {[$macro_box(fakeram7_64x256,2) yMin] - $keep_out}]
set row_low(south)  [expr {[$macro_box(fakeram7_64x256,3) yMax] + $keep_out}]
set fence_x0 [$macro_box(fakeram7_64x256,0) xMin]
set trunk_area [expr {double([$trunk_master getWidth]) * [$trunk_master getHeight]}]
foreach channel {north south} {
  set height [expr {$row_high($channel) - $row_low($channel)}]
  set width [expr {max(round([llength $members($channel)] * $trunk_area / 0.60 / $height), round(1.8 * $dbu))}]
  set region [odb::dbRegion_create $block trunk_$channel]
  odb::dbBox_create $region $fence_x0 $row_low($channel) [expr {$fence_x0 + $width}] $row_high($channel)
  set group [odb::dbGroup_create $region trunk_$channel]
  foreach trunk $members($channel) {
    $group addInst $trunk
  }
  puts [format "field_trunk: %d trunks cross in the %s channel, fence %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $members($channel)] $channel [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$fence_x0 / double($dbu)}] [expr {$row_low($channel) / double($dbu)}]]
}
