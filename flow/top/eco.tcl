# =============================================================================
# eco.tcl : ECO on the routed top, between routing and the final stage
# =============================================================================
# Each mode's constraints time it at both corners, one scene a mode and
# corner with that corner's Liberty alone, so that a divided clock keeps its
# own corner's latency.
#
# Environment: ECO_DB_IN, ECO_DB_REMOVED (the database once the removal is
# routed), ECO_DB_OUT, ECO_DEF_OUT, ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_MODES
# (mode names), ECO_SDC_DIR (mode.sdc inside), ECO_WIRE_RC, ECO_RCX,
# ECO_REMOVE (cells to remove, one a line), ECO_DONT_USE, ECO_HOLD_MARGIN
# (ps), ECO_HOLD_HOOK (optional script that repairs hold in place of the
# plain repair_timing), ECO_LENGTH_HOOK (script that bounds the routed
# length of the nets in eco_length_bounds), ECO_REPAIR (0 leaves the repair out),
# ECO_LIMIT_REPAIR (0 leaves its slew and load part out), ECO_SETUP_MARGIN
# (ps, the aim of the sizing of setup ends that still miss),
# ECO_SLEW_SETUP_GUARD (ps), ECO_SLEW_REPEATERS (0 leaves the repeaters
# out), ECO_SLEW_REPEATER (cell), ECO_SLEW_REPEATER_GUARD (ps),
# ECO_ROUTE_ITERATIONS,
# ECO_MIN_LAYER, ECO_MAX_LAYER, ECO_SWAP_SETUP and ECO_SWAP_HOLD (ps, the
# slack that the threshold-voltage swaps aim at), ECO_SWAP_SETUP_GUARD and
# ECO_SWAP_HOLD_GUARD (ps, the slack a swap must find on the other side).

set t_start [clock seconds]
proc step_time {} {
  return "[expr {[clock seconds] - $::t_start}] s"
}

# -----------------------------------------------------------------------------
# Design and scenes
# -----------------------------------------------------------------------------
foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)

set ::clock_tree_built 1
set modes $::env(ECO_MODES)
foreach mode $modes {
  set_mode $mode
  read_sdc $::env(ECO_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set scenes {}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS)
  lappend scenes ${mode}_slow ${mode}_fast
}
source $::env(ECO_WIRE_RC)

set dont_use {}
foreach pattern $::env(ECO_DONT_USE) {
  lappend dont_use {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {name} {
  return [regexp {^(hold|shift_pad)} $name]
}

proc hold_cells {} {
  set count 0
  set area 0.0
  set all 0.0
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set a [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set all [expr {$all + $a}]
    if {[is_hold_cell [$inst getName]]} {
      incr count
      set area [expr {$area + $a}]
    }
  }
  return [format "%d hold cells, %.1f um2, %.2f%% of the cell area" $count $area [expr {100.0 * $area / $all}]]
}

proc scene_line {} {
  set parts {}
  foreach scene $::scenes {
    lappend parts [format "%s %.1f/%.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return "setup/hold ps: [join $parts {, }]"
}

# The detailed router keeps its violations as markers of category DRC
proc router_violations {} {
  set count 0
  foreach category [$::block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      set count [expr {$count + [$category getMarkerCount]}]
    }
  }
  return $count
}

extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX)
puts "eco: input [hold_cells]; router violations [router_violations]"
puts "eco: input [scene_line]"

# Every cell as it stands, to find the new and resized ones later
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# 1. Hold cells that the routed layout does not need
# -----------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers

global_route -start_incremental

set names {}
set f [open $::env(ECO_REMOVE)]
foreach name [split [read $f] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_hold_cell $name]} {
    error "eco: $name is not a hold cell of this database"
  }
  lappend names $name
}
close $f
# The nets on both sides of each cell: one of them carries the joined net
# afterwards, with only part of its old metal, so its wires go, and the
# router draws it anew.
set edited {}
foreach name $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend edited [$net getName]
    }
  }
}
# remove_buffers with no names strips every buffer, the clock tree too
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
puts "eco: removed [llength $names] hold cells; [hold_cells] ([step_time])"

# -----------------------------------------------------------------------------
# 2. Port buffers on the scan outputs
# -----------------------------------------------------------------------------
set port_buffer BUFx2_ASAP7_75t_L
set ports 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![string match {scan_out*} $name] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name eco_port_buf -net_name eco_port_net]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  foreach iterm [[$block findInst $buffer_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend edited [$net getName]
    }
  }
  incr ports
}
puts "eco: port buffers on $ports scan_out ports ([step_time])"

# -----------------------------------------------------------------------------
# 2b. Tile clock nets
# -----------------------------------------------------------------------------
# The tree is balanced for leaf nets that run straight to the tiles' clock
# pins. The router can take such a net round the tiles' west pin columns
# at two or three times that length, and the tile's registers are then
# clocked up to 24 ps after the top's at SS, by the longer wire and by the
# slower edge at the pin, which adds to the tile's own latency. Each net
# that reaches a tile's clock pin is routed again within 1.25 times its
# half perimeter, plus 5 um, which ECO_LENGTH_HOOK sets on the net.
set tile_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "keygen_tile"} {
    lappend tile_clock_nets [[[$inst findITerm clk] getNet] getName]
  }
}
set ::eco_length_bounds [dict create]
foreach name [lsort -unique $tile_clock_nets] {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    set pin_box [$iterm getBBox]
    lappend xs [$pin_box xMin] [$pin_box xMax]
    lappend ys [$pin_box yMin] [$pin_box yMax]
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  dict set ::eco_length_bounds $name [expr {1.25 * $half_perimeter + 5.0}]
  lappend edited $name
  puts [format "eco: tile clock net %s, half perimeter %.1f um, bound %.1f um" $name $half_perimeter \
    [dict get $::eco_length_bounds $name]]
}
source $::env(ECO_LENGTH_HOOK)

# -----------------------------------------------------------------------------
# Route the edit, so that the repairs below time real wires
# -----------------------------------------------------------------------------
# A removed cell's nets lose their wires (GRT-1347), and an unrouted net
# times as if it had no wire at all, which hides hold misses on the nets
# joined by a removal. So the removal and the port buffers are legalized
# and routed first, and extracted again.
proc take_off_wires {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Worst setup slack of the paths through a net, at any of its pins
proc net_setup_slack {name} {
  set worst inf
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return $worst
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that are new or have another master than in $reference: these alone
# move in legalization. Returns their nets.
proc legalize_changes {reference} {
  set changed {}
  set status [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict get $status [$inst getName]] eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [list [llength $changed] $nets]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc route_changes {label} {
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
    -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER)
  puts "eco: $label: router violations [router_violations], routed [design_is_routed] ([step_time])"
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX)
  puts "eco: $label: [scene_line]"
}

lassign [legalize_changes $before] count nets
set wires [take_off_wires [concat $edited $nets]]
puts "eco: legalized $count new cells; wires of $wires more nets taken off ([step_time])"
route_changes "removal routed"
write_db $::env(ECO_DB_REMOVED)

# -----------------------------------------------------------------------------
# 3. Hold, slew and load repair
# -----------------------------------------------------------------------------
# Every scene at once, so that no repair for one mode or corner breaks
# another. The slew and load repair touches only the nets that break a
# limit: on the routed top the repair's own wire-length and block-edge
# rules would buffer thousands of nets that meet every limit. With
# ECO_REPAIR at 0 the step is left out (see flow/top/top.mk).
set repaired [cell_masters]
if {$::env(ECO_REPAIR)} {
  global_route -start_incremental

  proc limit_nets {} {
    set nets {}
    foreach kind {-max_slew -max_capacitance} {
      with_output_to_variable text {
        report_check_types $kind -violators
      }
      foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        }
        if {$net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
    }
    return [lsort -unique $nets]
  }


  # With ECO_LIMIT_REPAIR at 0 the slew and load repair is left out and
  # only hold and the last setup misses are mended.
  if {$::env(ECO_LIMIT_REPAIR)} {
    # A repaired net is routed anew, and in the crowded channels its new wires
    # can run far slower than the estimate: on R09 a buffered field net to a
    # tile pin gained 134 ps. So nets whose paths have less setup slack than
    # ECO_SLEW_SETUP_GUARD keep their slew misses, and are listed.
    set bad {}
    set spared {}
    foreach name [limit_nets] {
      set slack [net_setup_slack $name]
      if {$slack < $::env(ECO_SLEW_SETUP_GUARD)} {
        lappend spared [format "%s (%.1f ps)" $name $slack]
      } else {
        lappend bad $name
      }
    }
    set bad [lsort $bad]
    puts "eco: [llength $spared] nets over a limit left alone, with under $::env(ECO_SLEW_SETUP_GUARD) ps of setup slack: [join $spared {, }]"
    set keep {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lsearch -sorted $bad [$net getName]] < 0 && ![$net isDoNotTouch]} {
        lappend keep $net
      }
    }
    foreach net $keep {
      $net setDoNotTouch 1
    }
    repair_design
    foreach net $keep {
      $net setDoNotTouch 0
    }
    puts "eco: repair_design on [llength $bad] nets over a slew or load limit, [llength [limit_nets]] nets over one left; [scene_line] ([step_time])"
  } else {
    puts "eco: slew and load repair left out ([step_time])"
  }

  # The HB delay cells are freed for hold repair as in the route stage.
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  if {[info exists ::env(ECO_HOLD_HOOK)] && $::env(ECO_HOLD_HOOK) ne ""} {
    source $::env(ECO_HOLD_HOOK)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
puts "eco: repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN): [scene_line] ([step_time])"

# Ends that the repair leaves: a delay cell ahead of each, where setup has
# room for it
set pad_cell HB2xp67_ASAP7_75t_L
set padded 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  set done 0
  foreach end [lsort -unique $ends] {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 40.0} {
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell $pad_cell -buffer_name hold_eco -net_name hold_eco_net
    incr done
  }
  incr padded $done
  if {$done == 0} {
    break
  }
}
set_dont_use $delay_cells
puts "eco: delay cells at $padded stubborn ends: [scene_line] ([step_time])"

# Setup ends that still miss are mended by sizing alone, so that no new
# cell has to find room in the routed channels.
set setup_misses 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0} {
    incr setup_misses
  }
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size
}
puts "eco: setup sizing in $setup_misses scenes that miss: [scene_line] ([step_time])"

} else {
  puts "eco: hold, slew and load repair left out ([step_time])"
}

# -----------------------------------------------------------------------------
# Delay cells over their load limit
# -----------------------------------------------------------------------------
# An HB delay cell takes at most 23 fF at SS in every flavor. Where the last
# pad of a chain drives more, a twin of it takes the eastern half of the
# loads from the same input. A stronger buffer in its place was tried, and
# it cost the scan channel registers 64 ps of hold at FF.
set twins 0
set twin_nets {}
with_output_to_variable text {
  report_check_types -max_capacitance -violators
}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^HB\d+xp67_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set twin [odb::dbInst_create $block [$inst getMaster] "${name}_twin"]
  set twin_net [odb::dbNet_create $block "${name}_twin_net"]
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend twin_nets [$input getName] [$output getName]
  incr twins
}
puts "eco: $twins delay cells over their load limit given a twin ([step_time])"

# -----------------------------------------------------------------------------
# Repeaters on nets over the slew limit
# -----------------------------------------------------------------------------
# On the R18 route the nets over the limit are wires of 130 to 290 um with
# one or two loads, on paths with 78 ps of setup slack or more. Each load
# over the limit gets a repeater halfway from its driver, so that each half
# is some 150 um at most. Loads on paths with less setup slack than
# ECO_SLEW_REPEATER_GUARD (ps) are left and listed. With ECO_SLEW_REPEATERS
# at 0 the step is left out.
set repeater_nets {}
if {$::env(ECO_SLEW_REPEATERS)} {
  proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }

  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set loads {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend loads $name
    }
  }

  set repeaters 0
  set left {}
  foreach name [lsort -unique $loads] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $::env(ECO_SLEW_REPEATER_GUARD)} {
      lappend left "$name ($slack ps)"
      continue
    }
    # The database keeps the netlist's escapes in its names, the timer not
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\\[ \] \\\]} $net_name]]
    }
    set driver ""
    set load ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set full "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {$full eq $name} {
          set load $iterm
        }
      }
    }
    if {$driver eq "" || $load eq ""} {
      lappend left "$name (driver or load not found)"
      continue
    }
    lassign [pin_center $driver] x0 y0
    lassign [pin_center $load] x1 y1
    set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(ECO_SLEW_REPEATER) \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -buffer_name slew_eco -net_name slew_eco_net]
    lappend repeater_nets [$net getName]
    incr repeaters
  }
  puts "eco: $repeaters repeaters on loads over the slew limit; [llength $left] left: [join $left {, }] ([step_time])"
}

# -----------------------------------------------------------------------------
# 4. Legalize the repairs, fill, route
# -----------------------------------------------------------------------------
lassign [legalize_changes $repaired] count nets
if {[llength $fillers] > 0} {
  filler_placement $fillers
}
global_connect
set wires [take_off_wires [concat $nets $twin_nets $repeater_nets]]
puts "eco: legalized $count new and resized cells, fillers back; wires of $wires nets taken off ([step_time])"
if {$count > 0 || $wires > 0} {
  route_changes "repairs routed"
}

# -----------------------------------------------------------------------------
# 5. Violations left by the router
# -----------------------------------------------------------------------------
# The nets named in the router's markers lose their wires and are routed
# again, with the nets of the standard cells that stand within a margin of
# a marker, so that the router can move those neighbours too. The margin
# grows by 1 um a round, for up to four rounds. On R11 the last 42 stood in
# two crowded spots, at the gap by bank 3 and at tile 5's west edge. On R16
# the named nets alone went from 23 to 42, and with the neighbours from 23
# to 55. Cells alone count, because a macro's origin in a margin would take
# every net of the macro.
set net_type [[lindex [$block getNets] 0] getObjectType]
proc marker_nets {category margin} {
  set names {}
  foreach marker [$category getMarkers] {
    foreach source [$marker getSources] {
      if {[$source getObjectType] == $::net_type} {
        lappend names [$source getName]
      }
    }
    set box [$marker getBBox]
    lappend ::marker_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach sub [$category getMarkerCategories] {
    lappend names {*}[marker_nets $sub $margin]
  }
  return $names
}

proc nets_near_markers {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $::marker_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend names [[$iterm getNet] getName]
          }
        }
        break
      }
    }
  }
  return $names
}

# Neighbours with less setup slack than this, in ps, keep their wires, since
# the router draws a net anew with detours where the spot is crowded.
set ripup_guard 60.0
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 4 && [router_violations] > 0} {incr round} {
  set ::marker_boxes {}
  set names {}
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      lappend names {*}[marker_nets $category [expr {$round * $dbu}]]
    }
  }
  foreach name [lsort -unique [nets_near_markers]] {
    if {[net_setup_slack $name] >= $ripup_guard} {
      lappend names $name
    }
  }
  global_route -start_incremental
  set wires [take_off_wires $names]
  route_changes "violation round $round, wires of $wires nets taken off"
}

# -----------------------------------------------------------------------------
# 5b. Setup lost in routing the repairs
# -----------------------------------------------------------------------------
# A net whose wires the repairs took off can come back on a longer path: in
# an R24 trial a BIST net from the south margin to tile 0 gained 37 ps and
# put mbist 37.4 ps short of setup. Where a scene misses setup by more than
# 1 ps after the route, setup is sized once more on the extracted wires, as
# in step 3, and the changes are routed.
set setup_misses 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < -1.0} {
    incr setup_misses
  }
}
if {$setup_misses > 0} {
  set reference [cell_masters]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size
  lassign [legalize_changes $reference] count nets
  if {[llength $fillers] > 0} {
    filler_placement $fillers
  }
  global_connect
  set wires [take_off_wires $nets]
  route_changes "setup sized again in $setup_misses scenes, $count new and resized cells, wires of $wires nets taken off"
}

# -----------------------------------------------------------------------------
# 6. Threshold-voltage swaps
# -----------------------------------------------------------------------------
# Cells of another threshold voltage have the same footprint and pins, so
# these swaps need no new wires. Cells on setup paths under ECO_SWAP_SETUP
# at SS become SLVT where hold at FF has ECO_SWAP_SETUP_GUARD to spare, and
# cells on hold paths under ECO_SWAP_HOLD at FF become RVT where setup has
# ECO_SWAP_HOLD_GUARD. Both targets lie above zero because sign-off read the
# R11 top up to 9 ps worse than this session's timing (setup in func at SS,
# hold in shift at FF).
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [regexp {^clk} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc swap_paths {delay corner target flavor guard_kind guard} {
  set swapped 0
  foreach scene $::scenes {
    if {![string match "*_$corner" $scene]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -scene $scene -slack_max $target \
                    -group_path_count 500 -endpoint_path_count 1] {
      foreach inst [path_cells $path] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$flavor" other_name]} {
          continue
        }
        set other [[ord::get_db] findMaster $other_name]
        set pin [output_pin $inst]
        if {$other eq "NULL" || $pin eq ""} {
          continue
        }
        set slack [get_property $pin $guard_kind]
        if {![string is double -strict $slack] || $slack < $guard} {
          continue
        }
        $inst swapMaster $other
        incr swapped
      }
    }
  }
  return $swapped
}

set to_slvt 0
set to_rvt 0
for {set round 1} {$round <= 4} {incr round} {
  set faster [swap_paths max slow $::env(ECO_SWAP_SETUP) SL slack_min $::env(ECO_SWAP_SETUP_GUARD)]
  set slower [swap_paths min fast $::env(ECO_SWAP_HOLD) R slack_max $::env(ECO_SWAP_HOLD_GUARD)]
  incr to_slvt $faster
  incr to_rvt $slower
  if {$faster + $slower == 0} {
    break
  }
}
puts "eco: $to_slvt cells to SLVT, $to_rvt to RVT: [scene_line] ([step_time])"

write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)

puts "eco: output [hold_cells]; router violations [router_violations]"
puts "eco: output [scene_line] ([step_time])"
report_check_types -max_slew -max_capacitance -max_fanout -violators
