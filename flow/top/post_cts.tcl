# =============================================================================
# post_cts.tcl : SRAM clock taps, constraints on the tree, timing repair
# =============================================================================

# Port budgets count from the tree's mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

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
