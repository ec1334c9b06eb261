# =============================================================================
# post_cts.tcl : SRAM clock taps, constraints on the tree, timing repair
# =============================================================================

# Port budgets count from the tree's mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Test clock registers
# -----------------------------------------------------------------------------
# The tree builder balances every branch against those behind a divider, so
# it delays the scan-out channel flops and the test reset synchronizer by
# the shift trees that hang from the phase divider (a string of 25 buffers,
# 0.45 ns at SS). Those registers share the divider's port timing against
# test_clk, so they are fed from the divider's own clock net instead: the
# lowest two levels of their tree are kept, the buffers above them go.
set block [ord::get_db_block]

set divider ""
foreach inst [$block getInsts] {
  if {[string match "u_test_controller.phase*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set divider $inst
  }
}
if {$divider eq ""} {
  error "post_cts: no phase divider register"
}
set test_root [[$divider findITerm CLK] getNet]

proc buffer_output {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || ![string match "BUF*" [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Levels above the registers: 1 for a buffer that drives a register
proc tree_height {inst} {
  set height 0
  foreach sink [[buffer_output $inst] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set child [$sink getInst]
    if {[buffer_output $child] eq ""} {
      set height [expr {max($height, 1)}]
    } else {
      set height [expr {max($height, [tree_height $child] + 1)}]
    }
  }
  return $height
}

# Buffers of height 2 (or a lone leaf under a taller one) stay and move up
# to the root net; the taller ones are collected for removal.
set ::kept_heads {}
set ::removed    {}
proc split_tree {net} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[buffer_output $inst] eq ""} {
      continue
    }
    if {[tree_height $inst] <= 2} {
      lappend ::kept_heads $sink
    } else {
      lappend ::removed $inst
      split_tree [buffer_output $inst]
    }
  }
}
split_tree $test_root

foreach sink $::kept_heads {
  $sink disconnect
  $sink connect $test_root
}
set chain_nets {}
foreach inst $::removed {
  lappend chain_nets [buffer_output $inst]
  odb::dbInst_destroy $inst
}
foreach net $chain_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
puts [format "post_cts: test_clk registers fed from %s through %d branch buffers, %d buffers removed" \
  [$test_root getName] [llength $::kept_heads] [llength $::removed]]

# -----------------------------------------------------------------------------
# Clock buffers in their fences
# -----------------------------------------------------------------------------
# The tree's buffers join no group, so legalizing keeps them out of every
# fence, and the buffers of a fenced cluster pile up in the first row past
# its edge. In R13 twelve of config_access's stood in the row just below its
# fence (y = 101.25 um), and that row's rail and its vias at the gap's one
# strap pair gave the top's worst drop (2.45% against 2.0%); the rows along
# the word register fences came next. A clock buffer whose loads all stand
# in one fence joins that fence's group and goes to the middle of its loads,
# so that legalizing puts it among them.
proc load_group {inst} {
  set group ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_group [[$sink getInst] getGroup]
      if {$sink_group eq "NULL" || ($group ne "" && $sink_group ne $group)} {
        return ""
      }
      set group $sink_group
    }
  }
  return $group
}

proc load_middle {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
      }
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Leaves only: moving the upper levels as well (R17) took the hold cells
# from 4.6% to 7.1% of the cell area at the route, because it changed the
# tree's skew.
set fenced 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set leaf 1
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal] && [string match "clkbuf_*" [[$sink getInst] getName]]} {
      set leaf 0
    }
  }
  set group [load_group $inst]
  if {!$leaf || $group eq ""} {
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [load_middle $inst] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  $group addInst $inst
  $inst setLocation $x $y
  incr fenced
}

# -----------------------------------------------------------------------------
# Clock buffers off the row ends
# -----------------------------------------------------------------------------
# The rows stop 2 um short of every macro and the M5 straps that fall in a
# keep-out are cut, so a row can end up to 4.2 um of M1 and M2 rail beyond
# its last strap pair. Two clock buffers at such an end, in the channel
# beside tile 3, gave the top's worst drop, 2.37% on VSS against the top's
# 2.0% (R24 trial). A clock buffer, which switches twice every cycle, that
# stands more than 3 um from the nearest M5 pair along its row is moved to
# 1 um from that pair, on its own side, before legalizing. Where a fence
# covers that spot, the buffer joins the fence, since beside the SRAMs the
# word register fences take the rows nearest the strap. Those already in a
# fence stay where the fence holds them.
set dbu [$block getDbUnitsPerMicron]
set strap_x {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_x [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach strap $strap_x {
    lassign $strap x y0 y1
    if {$center_y < $y0 || $center_y > $y1} {
      continue
    }
    if {$nearest eq "" || abs($x - $center_x) < abs($nearest - $center_x)} {
      set nearest $x
    }
  }
  if {$nearest eq "" || abs($nearest - $center_x) <= 3 * $dbu} {
    continue
  }
  set side [expr {$center_x > $nearest ? 1 : -1}]
  set new_x [expr {$nearest + $side * $dbu - [$box getDX] / 2}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach fence [$region getBoundaries] {
      if {$new_x >= [$fence xMin] && $new_x < [$fence xMax] && $center_y >= [$fence yMin] && $center_y < [$fence yMax]} {
        $group addInst $inst
        break
      }
    }
  }
  $inst setLocation $new_x [$box yMin]
  incr moved
}
puts [format "post_cts: %d clock buffers moved to within 1 um of an M5 strap pair" $moved]

detailed_placement
estimate_parasitics -placement
puts [format "post_cts: %d leaf clock buffers placed inside the fences of their loads" $fenced]

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------
# Each SRAM clock pin joins the tree net that brings its edge closest to
# 60 ps ahead of the mean arrival at the registers driving the SRAM's inputs.
# The SRAM's hold (50 ps, 55 with the derate of its typical view) is then met
# by that lead rather than by buffers on its 264 inputs, and the read path
# into config_access gains the same time.
set sram_lead 60.0
set tap_reach 80.0
set tries     6

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

dict for {sram_name root_name} $::sram_clock_nets {
  set sram     [$block findInst $sram_name]
  set sram_pin [$sram findITerm clk]
  set sta_pin  [sta::db_to_sta_pin $sram_pin]

  # Registers that launch into the SRAM
  set inputs   [get_pins -of_objects [sta::db_to_sta_inst $sram] -filter "direction == input"]
  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_name $start] eq "CLK"} {
      set arrival [rise_arrival $start]
      if {$arrival ne ""} {
        lappend launches $arrival
      }
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  set target [expr {$register_arrival - $sram_lead}]

  # Nets of the tree below the SRAM's old clock net, through buffers only,
  # so that every tap carries the clock upright. Where none lies within
  # reach, the reach is doubled.
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set candidates {}
  for {set reach_limit $tap_reach} {![llength $candidates] && $reach_limit <= 8 * $tap_reach} \
      {set reach_limit [expr {2 * $reach_limit}]} {
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && $driver ne ""} {
        lassign [$driver getAvgXY] found x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set arrival [rise_arrival [sta::db_to_sta_pin $driver]]
        if {$arrival ne "" && $reach <= $reach_limit && $arrival <= $target} {
          lappend candidates [list [expr {$target - $arrival}] $net]
        }
      }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }

  # The nearest few in arrival are tried on the pin, and the best kept
  set best_net [$block findNet $root_name]
  set best_gap ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
    set net [lindex $candidate 1]
    $sram_pin connect $net
    estimate_parasitics -placement
    set gap [expr {abs([rise_arrival $sta_pin] - $target)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best_net $net
    }
    $sram_pin disconnect
  }
  $sram_pin connect $best_net
  estimate_parasitics -placement

  puts [format "post_cts: %s on %s, registers %.1f ps, SRAM %.1f ps, lead %.1f ps" \
    [string map {\\ ""} $sram_name] [$best_net getName] $register_arrival [rise_arrival $sta_pin] \
    [expr {$register_arrival - [rise_arrival $sta_pin]}]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Setup at the slow corner first, then hold at both. The platform bars the
# HB delay cells with its other fractional sizes, but for hold they give
# about 1.7 times the delay of a BUFx2 for the same area, so they are
# freed for the hold pass alone.
repair_timing_helper -setup

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# Clock buffers in the most crowded row span of 10 um after legalization
set spans [dict create]
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict incr spans [list $y [expr {$x / (10 * [$block getDbUnitsPerMicron])}]]
  }
}
puts [format "post_cts: at most %d clock buffers in one row within 10 um" [tcl::mathfunc::max {*}[dict values $spans]]]
