# =============================================================================
# field_branch.tcl : east field branches re-driven in the gap
# =============================================================================
# Each east field bit reaches the gap through one of the channels and then
# runs north to bank 2 and south to bank 3. The repairs leave the branch
# point to the last buffer of the crossing, which in R22 stood up to 70 um
# west of the gap, so that one buffer drove both branches: three-pin nets
# of 250 to 400 um once routed round the middle junction, 66 bank inputs
# over the slew limit. Each bank input far from its driver gets a repeater
# of its own where its crossing meets the gap, and one more halfway along a
# branch longer than BRANCH_SPLIT, so that no branch is longer than that.
# The repeaters stand on the gap's west side, beside the bank fences.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branch_cell  BUFx6f_ASAP7_75t_L
set branch_min   [expr {round(60.0 * $dbu)}]
set branch_split [expr {round(90.0 * $dbu)}]

# Gap between the west tiles and the east SRAMs
set gap_west 0
set gap_east [[$block getDieArea] xMax]
set middle [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "keygen_tile" && [$box xMax] < $middle} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  } elseif {[$master getName] eq "fakeram7_64x256" && [$box xMin] > $middle} {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}
set branch_x [expr {$gap_west + round(3.0 * $dbu)}]

set access_box [lindex [[[$block findGroup access] getRegion] getBoundaries] 0]
set access_low  [$access_box yMin]
set access_high [$access_box yMax]
set fence_margin [expr {round(1.0 * $dbu)}]

# Repeater on one load at x and y
proc branch_repeater {pin_name x y cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name field_branch -net_name field_branch_net
}

# A repeater that would stand level with the config_access fence, which
# spans the gap at the middle junction, goes to the fence's end on its
# load's side instead. Repeaters level with it in a trial (R23) crowded the
# junction, the die's most crowded place, and left the detailed route at
# 131 violations there.
proc branch_y {y load_y low high margin} {
  if {$y < $low || $y > $high} {
    return $y
  }
  if {$load_y > $y} {
    return [expr {$high + $margin}]
  }
  return [expr {$low - $margin}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# East bank inputs with their drivers
set loads {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_field_ingress\.g_bank\[[23]\]\.g_slice\[\d+\]\.slice_data} $name]} {
    continue
  }
  set load [$inst findITerm D]
  set net [$load getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lappend loads [list "$name/D" {*}[pin_xy $driver] {*}[pin_xy $load]]
}

set branches 0
set halves 0
foreach entry $loads {
  lassign $entry pin_name driver_x driver_y load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $branch_min} {
    continue
  }

  # Where the crossing meets the gap, or the driver itself if it is in the gap
  set corner_y $driver_y
  if {$driver_x < $gap_west} {
    set corner_y [branch_y $driver_y $load_y $access_low $access_high $fence_margin]
    branch_repeater $pin_name $branch_x $corner_y $branch_cell
    incr branches
  }
  if {abs($load_y - $corner_y) > $branch_split} {
    set half_y [branch_y [expr {($corner_y + $load_y) / 2}] $load_y $access_low $access_high $fence_margin]
    branch_repeater $pin_name $branch_x $half_y $branch_cell
    incr halves
  }
}

detailed_placement
check_placement
puts [format "field_branch: %d of %d east bank inputs re-driven at the gap, %d halfway along the branch" \
  $branches [llength $loads] $halves]
