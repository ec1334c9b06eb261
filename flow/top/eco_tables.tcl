# =============================================================================
# eco_tables.tcl : hold slack of each inserted hold cell, one mode and corner
# =============================================================================
# One session reads one corner's Liberty only. With several corners loaded,
# a divided clock (axi_clk, the shift phases) takes the latency of one corner
# up to its divider at the other too, which hides or invents hold misses, so
# the ECO judges each corner in a session of its own, as sign-off does.
#
# Extracted wires of the routed database, then one line a hold cell:
#   name master area driver slack_min delay slack_max
# where slack_min is the worst hold slack of the paths through the cell's
# output, delay the larger of its rise and fall delays on early paths and
# slack_max the worst setup slack through the output.
# The last lines give the worst setup and hold and the limit violators.
#
# Environment: ECO_DB, ECO_LIBS, ECO_SDC, ECO_WIRE_RC, ECO_RCX, ECO_TABLE,
# ECO_LABEL (mode/corner, for the summary line).

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_WIRE_RC)
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX)

proc is_hold_cell {name} {
  return [regexp {^(hold|shift_pad)[0-9]+$} $name]
}

set block [ord::get_db_block]
set out [open $::env(ECO_TABLE).tmp w]
set count 0
set area 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![is_hold_cell $name]} {
    continue
  }
  set master [$inst getMaster]
  set in ""
  set outpin ""
  foreach it [$inst getITerms] {
    if {[$it isInputSignal]} { set in $it }
    if {[$it isOutputSignal]} { set outpin $it }
  }
  if {$in eq "" || $outpin eq ""} {
    continue
  }
  set driver "-"
  set in_net [$in getNet]
  if {$in_net ne "NULL"} {
    foreach it [$in_net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [[$it getInst] getName]
      }
    }
    if {$driver eq "-" && [llength [$in_net getBTerms]] > 0} {
      set driver "port:[[lindex [$in_net getBTerms] 0] getName]"
    }
  }
  set in_pin  [get_pins $name/[[$in getMTerm] getName]]
  set out_pin [get_pins $name/[[$outpin getMTerm] getName]]
  set slack [get_property $out_pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    set slack "inf"
  }
  set setup [get_property $out_pin slack_max]
  if {$setup eq "" || ![string is double -strict $setup] || abs($setup) > 1e20} {
    set setup "inf"
  } else {
    set setup [format %.3f $setup]
  }
  set delay 0.0
  foreach edge [get_timing_edges -from $in_pin -to $out_pin] {
    foreach prop {delay_min_rise delay_min_fall} {
      if {![catch {get_property $edge $prop} d] && [string is double -strict $d] && $d > $delay} {
        set delay $d
      }
    }
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  puts $out [format "%s %s %.5f %s %s %.3f %s" $name [$master getName] $cell_area $driver \
    [expr {$slack eq "inf" ? "inf" : [format %.3f $slack]}] $delay $setup]
  incr count
  set area [expr {$area + $cell_area}]
}
close $out
file rename -force $::env(ECO_TABLE).tmp $::env(ECO_TABLE)

# With ECO_GRAPH, also the hold cells that each one reaches through
# combinational cells without passing another hold cell, stopping at
# registers, latches, clock gates, blocks and ports: one line a cell, its
# name and then theirs. Paths that join two chains across other logic count
# both chains' removals.
proc stops_at {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}
if {[info exists ::env(ECO_GRAPH)] && $::env(ECO_GRAPH) ne ""} {
  set graph [open $::env(ECO_GRAPH).tmp w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![is_hold_cell $name]} {
      continue
    }
    set reached {}
    set seen [dict create $name 1]
    set front [list $inst]
    while {[llength $front] > 0} {
      set next {}
      foreach cell $front {
        foreach it [$cell getITerms] {
          if {![$it isOutputSignal]} continue
          set net [$it getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set other_name [$other getName]
            if {[dict exists $seen $other_name]} continue
            dict set seen $other_name 1
            if {[is_hold_cell $other_name]} {
              lappend reached $other_name
            } elseif {![stops_at $other] && ![[$other getMaster] isFiller]} {
              lappend next $other
            }
          }
        }
      }
      set front $next
    }
    puts $graph "$name [lsort $reached]"
  }
  close $graph
  file rename -force $::env(ECO_GRAPH).tmp $::env(ECO_GRAPH)
  puts "eco_tables: graph of the hold cells written"
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "eco_tables: %s hold cells %d (%.1f um2), worst setup %.1f ps, worst hold %.1f ps" \
  $::env(ECO_LABEL) $count $area $setup $hold]
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
