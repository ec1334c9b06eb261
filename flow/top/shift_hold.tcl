# =============================================================================
# shift_hold.tcl : hold padding of the shift mode after the tree
# =============================================================================
# The flow's constraints time the functional mode, where the shift mode's
# own hold paths are either unchecked (scan_in) or absent (the scan-out
# channel select, gated by test_mode). In shift each scan_in pin is timed
# against test_clk with no minimum delay, while the first flop of each of
# its two chains takes the bit on a shift phase that comes through the
# divider and the whole tree; the channel select leaves the divider ahead of
# the channel flops' tree. Both miss hold by about the tree's latency.
# Scan paths between branches behind different clock gates can miss by some
# tens of ps as well, because the gates' delays change with their test
# enable held.
#
# The timer's own hold repair pads these at the endpoints, where the rows
# are full, and then makes room by sizing down paths that have slack in this
# mode, which ruins the functional timing. So each failing path is padded
# here with a string of buffers on its first net outside the clock network,
# next to that net's driver: the scan_in pin, shared by both of its chains,
# or the select that all channels share.

define_corners slow fast
foreach lib $::env(SHIFT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SHIFT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_DB)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

source $::env(SHIFT_WIRE_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_tns -min -digits 1

# -----------------------------------------------------------------------------
# Nets to pad
# -----------------------------------------------------------------------------
set margin   8.0
set pad_cell HB4xp67_ASAP7_75t_L
set step     2

proc worst_hold {net} {
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $net -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A net that feeds the clock network is never padded: the divider's output
# reaches the shift clocks' wrappers as well as the channel select.
proc feeds_clock {net} {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach load [$db_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# Each round pads the nets of the paths that still fail, and legalizes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set pad_nets {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
          set net [get_nets -of_objects $pin]
          if {![sta::is_clock $pin] && ![feeds_clock $net]} {
            dict set pad_nets [get_full_name $net] $pin
            break
          }
        }
      }
    }
  }
  if {![dict size $pad_nets]} {
    break
  }

  dict for {net_name driver} $pad_nets {
    set net   [get_nets $net_name]
    set start [worst_hold $net]
    set count 0

    # The string stands in a block of rows a few microns inside the core
    # from the driver, ten buffers to a row, so that legalizing moves it
    # little. It joins no register fence, which is sized to its registers
    # and would overflow.
    set point [sta::sta_to_db_pin $driver]
    if {$point eq "NULL" || $point eq ""} {
      set box [[$block findBTerm [get_full_name $driver]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$point getAvgXY] found x y
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + 4 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
    while {[worst_hold $net] < $margin && $count < 80} {
      for {set i 0} {$i < $step} {incr i} {
        set location [list [expr {$x + ($count % 10) * 0.5}] [expr {$y + ($count / 10) * 0.27}]]
        set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $pad_cell -net $net \
          -location $location -buffer_name shift_pad -net_name shift_pad]]
        if {[$pad getGroup] ne "NULL"} {
          [$pad getGroup] removeInst $pad
        }
        incr count
      }
      estimate_parasitics -placement
    }
    incr added $count
    puts [format "shift_hold: round %d %-40s %3d buffers, hold %.1f -> %.1f ps" \
      $round $net_name $count $start [worst_hold $net]]
  }

  detailed_placement
  estimate_parasitics -placement
}
puts "shift_hold: $added buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(SHIFT_DB_OUT)
