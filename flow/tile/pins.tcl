# =============================================================================
# pins.tcl : input pins on the west edge, outputs on the east
# =============================================================================
# Every pin stands on an M4 or M6 track at the die edge. From the bottom of
# the west edge, profile_word takes one M4 track per bit, the track of SRAM
# pin rd_out of the same bit when the SRAM's lower edge is level with the
# tile's. The field bus takes the M6 tracks of the whole edge that the top's
# M6 strap pairs leave free, so that it crosses the SRAM on M6 straight into
# its pins. The clock, config, reset and scan pins take every second M4
# track above the profile band. Outputs are spread evenly over every second
# track of M4 and M6 on the east edge, clear of the M6 straps.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set corner_clearance 0.500
set pin_length       0.240
set sram_pin_y0      0.060
set sram_pin_pitch   0.048
set band_clearance   0.500

# Every step-th track of a layer between two heights, in um
proc edge_tracks {block tech layer_name low high step} {
  set dbu    [$block getDefUnits]
  set layer  [$tech findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set tracks {}
  foreach y [$grid getGridY] {
    set y [expr {double($y) / $dbu}]
    if {$y >= $low && $y <= $high} {
      lappend tracks $y
    }
  }
  set kept {}
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    lappend kept [list [lindex $tracks $i] $layer_name]
  }
  return $kept
}

# Ports by direction, in bus order
proc ports_of {block direction} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] ne $direction} continue
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    if {![info exists base]} {
      set base $name
    }
    lappend found [list $base $index $name]
    unset base
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }]
}

proc put_pin {name slot x length} {
  lassign $slot y layer
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $width]
}

# Evenly spaced picks of count slots out of a list
proc spread {slots count} {
  set total [llength $slots]
  if {$count > $total} {
    error "$count pins need more than the $total slots of their edge"
  }
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    lappend picked [lindex $slots [expr {int(($k + 0.5) * $total / $count)}]]
  }
  return $picked
}

# =============================================================================
# West edge
# =============================================================================
set inputs  [ports_of $block INPUT]
set west_x  [expr {$pin_length / 2.0}]

# Profile word beside the SRAM's read data
set profile [lsearch -all -inline -glob $inputs {profile_word*}]
set m4_all  [edge_tracks $block $tech M4 0.0 $die_height 1]
set band_top 0.0
foreach name $profile {
  regexp {\[(\d+)\]} $name -> bit
  set y [expr {$sram_pin_y0 + $bit * $sram_pin_pitch}]
  set slot ""
  foreach track $m4_all {
    if {abs([lindex $track 0] - $y) < 0.001} {
      set slot $track
    }
  }
  if {$slot eq ""} {
    error "no M4 track at $y um for $name"
  }
  put_pin $name $slot $west_x $pin_length
  set band_top [expr {max($band_top, $y)}]
}

# Field bus on the M6 tracks between the top's strap pairs. A track is
# left out if a pin on it would come within 0.2 um of a pair.
set top_limit  [expr {$die_height - $corner_clearance}]
set pair_low   -0.2
set pair_high  [expr {$::env(ROW_M6_STRAP_WIDTH) * 2 + $::env(ROW_M6_STRAP_SPACING) + 0.2}]
set m6_free {}
foreach slot [edge_tracks $block $tech M6 $corner_clearance $top_limit 1] {
  set y [lindex $slot 0]
  set clear 1
  for {set strap $::env(ROW_M6_STRAP_OFFSET)} {$strap < $die_height} {set strap [expr {$strap + $::env(ROW_M6_STRAP_PITCH)}]} {
    if {$y > $strap + $pair_low - 0.016 && $y < $strap + $pair_high + 0.016} {
      set clear 0
    }
  }
  if {$clear} {
    lappend m6_free $slot
  }
}

set control {}
set field {}
foreach name $inputs {
  if {$name eq "clk" || $name in $profile} {
    continue
  }
  if {[regexp {^(cfg_|rst_n|scan_)} $name]} {
    lappend control $name
  } else {
    lappend field $name
  }
}
foreach name $field slot [spread $m6_free [llength $field]] {
  put_pin $name $slot $west_x $pin_length
}

# Clock in the middle of the M4 band, with a free slot on each side, and the
# config, reset and scan pins at its top end
set slots  [edge_tracks $block $tech M4 [expr {$band_top + $band_clearance}] $top_limit 2]
set middle [expr {[llength $slots] / 2}]
put_pin clk [lindex $slots $middle] $west_x $pin_length
set slots [lreplace $slots [expr {$middle - 1}] [expr {$middle + 1}]]

set control_slots [lrange $slots end-[expr {[llength $control] - 1}] end]
foreach name $control slot $control_slots {
  put_pin $name $slot $west_x $pin_length
}

# =============================================================================
# East edge
# =============================================================================
# Keys first, then config read data and scan outputs at the top end
set outputs [ports_of $block OUTPUT]
set outputs [concat [lsearch -all -inline -not -regexp $outputs {^(cfg_|scan_)}] \
                    [lsearch -all -inline -regexp $outputs {^(cfg_|scan_)}]]
set east_x  [expr {$die_width - $pin_length / 2.0}]

# The M6 straps of the grid end 1 um short of this edge, so the M6 slots in
# their rows, with 0.1 um to spare, are left out.
set core_y     [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_rows [expr {$::env(TILE_M6_STRAP_WIDTH) * 2 + $::env(TILE_M6_STRAP_SPACING)}]
set m6_slots {}
foreach slot [edge_tracks $block $tech M6 $corner_clearance $top_limit 2] {
  set phase [expr {fmod([lindex $slot 0] - $core_y - $::env(TILE_M6_STRAP_OFFSET), $::env(TILE_STRAP_PITCH))}]
  if {$phase < -0.1 || ($phase > $strap_rows + 0.1 && $phase < $::env(TILE_STRAP_PITCH) - 0.1)} {
    lappend m6_slots $slot
  }
}

set slots [lsort -real -index 0 [concat \
  [edge_tracks $block $tech M4 $corner_clearance $top_limit 2] $m6_slots]]
foreach name $outputs slot [spread $slots [llength $outputs]] {
  put_pin $name $slot $east_x $pin_length
}

puts [format "Pins: %d inputs on the west edge (%d beside the SRAM read data), %d outputs on the east edge" \
        [llength $inputs] [llength $profile] [llength $outputs]]
