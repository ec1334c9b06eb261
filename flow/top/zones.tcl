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
  west_ports   {u_field_ingress.port_* u_field_ingress.g_port_slice*}
  bank_0       {u_field_ingress.g_bank?0?.*}
  bank_1       {u_field_ingress.g_bank?1?.*}
  bank_2       {u_field_ingress.g_bank?2?.*}
  bank_3       {u_field_ingress.g_bank?3?.*}
  east_zone    {u_key_egress.*}
  access       {u_config_access.*}
  axi          {u_axi_slave.*}
  south_margin {u_test_controller.* u_mbist_controller.*}
  word_0       {g_tile?0?.u_word.* g_tile?0?.u_memory.*}
  word_1       {g_tile?1?.u_word.* g_tile?1?.u_memory.*}
  word_2       {g_tile?2?.u_word.* g_tile?2?.u_memory.*}
  word_3       {g_tile?3?.u_word.* g_tile?3?.u_memory.*}
  word_4       {g_tile?4?.u_word.* g_tile?4?.u_memory.*}
  word_5       {g_tile?5?.u_word.* g_tile?5?.u_memory.*}
  word_6       {g_tile?6?.u_word.* g_tile?6?.u_memory.*}
  word_7       {g_tile?7?.u_word.* g_tile?7?.u_memory.*}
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
# R2 banks and port registers in the west zone and the gap (below), the key
# egress in a strip along the east tiles with the die edge left to the
# output buffers, and the test and BIST controllers in a block of the south
# margin, as tall as its rows.
set rows_height [expr {[$core yMax] - [$core yMin]}]
set south_high  [expr {$rows_bottom - $keep_out}]

# No strip is narrower than 1.8 um, about two scan flops side by side, so
# that the legalizer can always find a site for each register.
proc strip_width {area height fill} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {max(round($area / $fill / $height), round(1.8 * $dbu))}
}

# Each R2 bank spans from the middle of its lower tile to the middle of its
# upper one, and 6 um beyond, so that every bit stands about halfway between
# its two field pins. The west banks take the strip along the SRAM column and
# the port registers a full-height strip west of them. The east banks take
# the east side of the gap, with config_access between them and the AXI
# slave at the gap's north end, by its ports.
set tile_height [expr {[$tile_box(0) yMax] - [$tile_box(0) yMin]}]
set bank_margin [expr {round(6.0 * $dbu)}]
proc bank_span {lower upper height margin} {
  list [expr {[$lower yMin] + $height / 2 - $margin}] [expr {[$upper yMin] + $height / 2 + $margin}]
}
set bank_x(0) [expr {$west_sram_x - $keep_out}]
set bank_x(1) $bank_x(0)
set gap_west  [expr {$west_end + $keep_out}]
set gap_east  [expr {$east_sram_x - $keep_out}]
set bank_x(2) $gap_east
set bank_x(3) $gap_east
foreach bank {0 1 2 3} lower {1 3 5 7} upper {0 2 4 6} {
  lassign [bank_span $tile_box($lower) $tile_box($upper) $tile_height $bank_margin] y0 y1
  set width [strip_width $area(bank_$bank) [expr {$y1 - $y0}] $fill]
  set box(bank_$bank) [list [expr {$bank_x($bank) - $width}] $y0 $bank_x($bank) $y1]
}

set ports_east [expr {[lindex $box(bank_0) 0] - $keep_out}]
set width [strip_width $area(west_ports) $rows_height $fill]
set box(west_ports) [list [expr {$ports_east - $width}] [$core yMin] $ports_east [$core yMax]]

set access_top    [expr {[lindex $box(bank_2) 1] - $keep_out}]
set access_bottom [expr {[lindex $box(bank_3) 3] + $keep_out}]
set box(access) [list $gap_west $access_bottom $gap_east $access_top]

set height [strip_width $area(axi) [expr {$gap_east - $gap_west}] $fill]
set box(axi) [list $gap_west [expr {$rows_top - $height}] $gap_east $rows_top]

set width [strip_width $area(east_zone) $rows_height $fill]
set box(east_zone) [list [expr {$east_end + $keep_out}] [$core yMin] \
  [expr {$east_end + $keep_out + $width}] [$core yMax]]

# Word registers: a strip as tall as each SRAM, beside its pins, so that
# each bit's read and write data cross only the channel. The SRAM's BIST
# compare registers share it. A compare fence level with the read data pins
# alone crowded the channel there (probe of R09, 23,003 router violations).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    regexp {g_tile\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set sram_box($index) [$inst getBBox]
  }
}

# Logic of each word register: the cells whose nets reach only its own
# registers, its SRAM and its tile, apart from broadcast nets of more than
# 24 pins (stage bus, readout index, scan enable). Among them are the
# capture mux, the inverters ahead of wd_in, the readout mux and the BIST
# compare gates. Left free at the placer's low density, 1,400 such cells
# spread into the row channels east of the junctions, across the west
# tiles' keys (first R10 global route), so they join the fence, which is
# filled to 75%.
set owner [dict create]
foreach {zone zone_patterns} $patterns {
  foreach inst $members($zone) {
    dict set owner [$inst getName] $zone
  }
}
set anonymous {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    if {[regexp {^g_tile\[(\d+)\]} $name -> index]} {
      dict set owner [$inst getName] word_$index
    }
    continue
  }
  if {[regexp {^_\d+_$} $name] && ![dict exists $owner [$inst getName]]} {
    lappend anonymous $inst
  }
}

proc word_zone_of {inst owner} {
  set zone ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 24 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other $terms {
      set neighbor [$other getInst]
      if {$neighbor eq $inst} {
        continue
      }
      set name [$neighbor getName]
      if {[dict exists $owner $name]} {
        set found [dict get $owner $name]
        if {![string match "word_*" $found] || ($zone ne "" && $zone ne $found)} {
          return ""
        }
        set zone $found
      } elseif {![regexp {^_\d+_$} $name]} {
        return ""
      }
    }
  }
  return $zone
}

for {set round 0} {$round < 6} {incr round} {
  set left {}
  set added 0
  foreach inst $anonymous {
    set zone [word_zone_of $inst $owner]
    if {$zone eq ""} {
      lappend left $inst
      continue
    }
    dict set owner [$inst getName] $zone
    lappend members($zone) $inst
    set master [$inst getMaster]
    set area($zone) [expr {$area($zone) + double([$master getWidth]) * [$master getHeight]}]
    incr added
  }
  set anonymous $left
  if {$added == 0} {
    break
  }
}

foreach index [array names sram_box] {
  set x0 [expr {[$sram_box($index) xMax] + $keep_out}]
  set y0 [$sram_box($index) yMin]
  set y1 [$sram_box($index) yMax]
  set width [strip_width $area(word_$index) [expr {$y1 - $y0}] 0.75]
  set box(word_$index) [list $x0 $y0 [expr {$x0 + $width}] $y1]
}

set height [expr {$south_high - [$core yMin]}]
set width  [strip_width $area(south_margin) $height $fill]
set box(south_margin) [list [expr {$sram_pins_x - $width / 2}] [$core yMin] \
  [expr {$sram_pins_x + $width / 2}] $south_high]

# -----------------------------------------------------------------------------
# East junctions
# -----------------------------------------------------------------------------
# Where each row channel and margin meets the east SRAM-to-tile channel, the
# west tiles' keys cross the east column's vertical traffic. Cells there
# take the M2 tracks under them, which left 9 of 285 usable in R09, so the
# placer keeps the junctions free. The blockages are soft because the rows'
# tap and edge cells stand in them.
set junction_x0 [expr {$east_sram_x + $sram_width + $keep_out}]
set junction_x1 [expr {$east_start - $keep_out}]
set edges [list [$core yMin]]
foreach index {7 6 5 4} {
  lappend edges [$tile_box($index) yMin] [$tile_box($index) yMax]
}
lappend edges [$core yMax]
set junctions 0
foreach {y0 y1} $edges {
  set blockage [odb::dbBlockage_create $block $junction_x0 $y0 $junction_x1 $y1]
  $blockage setSoft
  incr junctions
}
puts [format "zones: %d east junctions kept free of cells, %.1f um wide" $junctions \
  [expr {($junction_x1 - $junction_x0) / double($dbu)}]]

foreach {zone zone_patterns} $patterns {
  set region [odb::dbRegion_create $block $zone]
  odb::dbBox_create $region {*}$box($zone)
  set group [odb::dbGroup_create $region $zone]
  foreach inst $members($zone) {
    $group addInst $inst
  }
  lassign $box($zone) x0 y0 x1 y1
  puts [format "zones: %-12s %5d cells, %6.1f um2, fence %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" \
    $zone [llength $members($zone)] [expr {$area($zone) / $dbu / $dbu}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {100.0 * $area($zone) / (double($x1 - $x0) * ($y1 - $y0))}]]
}
