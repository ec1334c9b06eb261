# =============================================================================
# flat_timing.tcl : timing of the top across the tile netlists
# =============================================================================
# The tiles are timed from their own routed netlist and parasitics, not from
# their Liberty views, so that a path through a tile boundary is timed whole.
# A missing input is an error, and the report then lacks the sections that
# the checker asks for.

set ::flat_start [clock milliseconds]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: $name names $path, which is missing or empty"
  }
  return $path
}

set corners {slow fast}
set corner_libs [dict create slow TIMING_SLOW_LIBS fast TIMING_FAST_LIBS]

# -----------------------------------------------------------------------------
# Estimated top
# -----------------------------------------------------------------------------
# Until the top is routed, a saved stage gives its netlist and its estimated
# wires, one SPEF a corner, and the session ends there.
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""} {
  set out [setting FLAT_ESTIMATE]
  set database [input_file TIMING_DB]
  set top [setting FLAT_TOP]
  file mkdir $out
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [setting [dict get $corner_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  write_verilog $out/$top.v
  source [input_file TIMING_WIRE_RC]
  estimate_parasitics -placement -spef_file $out/$top.spef
  foreach corner $corners {
    if {![file isfile $out/${top}_$corner.spef]} {
      error "flat_timing: the estimate wrote no $out/${top}_$corner.spef"
    }
  }
  puts "flat_timing: netlist and estimated wires of $database in $out"
  exit 0
}

set mode         [setting FLAT_MODE]
set sdc          [input_file TIMING_SDC]
set top          [setting FLAT_TOP]
set tile         [setting FLAT_TILE]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set path_count   [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]

# SPEF of each level and corner
foreach corner $corners {
  set upper [string toupper $corner]
  dict set top_spef  $corner [input_file FLAT_TOP_SPEF_$upper]
  dict set tile_spef $corner [input_file FLAT_TILE_SPEF_$upper]
}

# Report header
puts "== inputs"
puts "mode $mode"
puts "constraints $sdc"
puts "top netlist $top_netlist"
puts "tile netlist $tile_netlist"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting [dict get $corner_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# No LEF is read: the design links from Liberty alone, which timing needs.
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -hier $top]} {
  error "flat_timing: $top does not link"
}

# An instance whose cell has neither a netlist nor a Liberty model links as
# an empty box, and every path through it is lost without an error. Only
# physical cells without pins (taps) may do so.
set empty_boxes {}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]] > 0} {
    lappend empty_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $empty_boxes]} {
  error "flat_timing: [llength $empty_boxes] instances have no timing model, as [lrange $empty_boxes 0 4]"
}

# Tile instances
set tile_instances [lsort [lmap instance [get_cells -hierarchical * -filter "ref_name == $tile"] {
  get_full_name $instance
}]]
if {![llength $tile_instances]} {
  error "flat_timing: $top holds no instance of $tile"
}
puts "tile instances [llength $tile_instances]: [join $tile_instances {, }]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The tile's SPEF names its nets from the tile's own ports, so it is read
# once per instance with the instance's full name as its path. The name is
# given as it is written, brackets unescaped.
foreach corner $corners {
  read_spef -corner $corner [dict get $top_spef $corner]
  puts "$corner top parasitics [dict get $top_spef $corner]"
  foreach instance $tile_instances {
    read_spef -corner $corner -path $instance [dict get $tile_spef $corner]
    puts "$corner tile parasitics [dict get $tile_spef $corner] on $instance"
  }
}
foreach {level files} [list top $top_spef tile $tile_spef] {
  if {[dict get $files slow] eq [dict get $files fast]} {
    puts "$level parasitics: one extraction serves both corners"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets of the mode's constraints are set at the mean arrival of
# the clock's registers, here those of the tiles too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Delay model settings of the timer, so that the session times cells as the
# sign-off does
if {[info exists ::env(FLAT_TIMING_MODEL)] && $::env(FLAT_TIMING_MODEL) ne ""} {
  set model [input_file FLAT_TIMING_MODEL]
  source $model
  puts "delay model settings $model"
}

# -----------------------------------------------------------------------------
# Annotation check
# -----------------------------------------------------------------------------
# Loaded nets by driver
proc loaded_drivers {} {
  set drivers [get_pins -hierarchical * -filter "direction == output"]
  foreach port [get_ports * -filter "direction == input"] {
    lappend drivers [sta::get_port_pin_error port $port]
  }
  set found {}
  foreach driver $drivers {
    if {![$driver is_leaf] && ![$driver is_top_level_port]} continue
    set loads {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        lappend loads $pin
      }
    }
    $pins finish
    if {[llength $loads]} {
      lappend found $driver $loads
    }
  }
  return $found
}

# The timer's own annotation count does not tell the corners apart, so each
# corner is checked here. A net without parasitics at the corner has no wire
# capacitance there; a load that the net's parasitics do not reach has no
# wire delay from the driver.
proc annotation {corner drivers} {
  set_scene $corner
  set scene [sta::find_scene $corner]
  set missing {}
  set partial {}
  foreach {driver loads} $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [sta::Net_wire_capacitance $net $scene max] <= 0.0} {
      lappend missing [get_full_name $driver]
      continue
    }
    foreach load $loads {
      if {[sta::find_elmore $driver $load rise max] <= 0.0} {
        lappend partial [get_full_name $driver]
        break
      }
    }
  }
  list $missing $partial
}

# Drivers by level
proc by_level {names} {
  set top {}
  set tiles {}
  foreach name $names {
    set inside 0
    foreach instance $::tile_instances {
      if {[string first $instance/ $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend tiles $name
    } else {
      lappend top $name
    }
  }
  list $top $tiles
}

set drivers [loaded_drivers]
set net_count [expr {[llength $drivers] / 2}]

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# The same at both corners. Other warnings can come ahead of the count, and
# the names follow it one to an indented line.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained_names {}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.?\n(.*)$} $text -> unconstrained listed]} {
  foreach line [split $listed \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} break
    lappend unconstrained_names $name
  }
  if {[llength $unconstrained_names] != $unconstrained} {
    error "flat_timing: $unconstrained unconstrained endpoints counted, [llength $unconstrained_names] named"
  }
} elseif {![regexp {unconstrained} $text]} {
  set unconstrained 0
} else {
  error "flat_timing: cannot read the unconstrained endpoints from: [string range $text 0 200]"
}

# -----------------------------------------------------------------------------
# Reports by corner
# -----------------------------------------------------------------------------
# A slack just under zero keeps its sign when rounded
# A slack of negative zero, which a borrowing latch can give, prints as 0.00
proc figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  if {$value == 0.0} {
    set value 0.0
  }
  format %.2f $value
}

foreach corner $corners {
  # Nets without parasitics
  lassign [annotation $corner $drivers] missing partial
  lassign [by_level $missing] top_missing tile_missing
  puts "== corner $corner: parasitics"
  puts "nets with loads $net_count"
  puts "nets without parasitics [llength $missing]"
  puts "nets without parasitics in the tiles [llength $tile_missing]"
  foreach name [concat [lrange $top_missing 0 9] [lrange $tile_missing 0 9]] { puts "  $name" }
  puts "nets with parasitics on part of their loads [llength $partial]"
  foreach name [lrange $partial 0 9] { puts "  $name" }

  # Setup and hold
  set summary [dict create mode $mode corner $corner]
  foreach {check delay} {setup max hold min} {
    set worst [figure [worst_slack -$delay -corner $corner]]
    set total [figure [total_negative_slack -$delay -corner $corner]]
    puts "== corner $corner: $check"
    puts "worst slack $worst"
    puts "total negative slack $total"
    report_checks -path_delay $delay -corner $corner -group_path_count $path_count -format end -digits 1
    report_checks -path_delay $delay -corner $corner -fields {slew capacitance fanout} -digits 1
    dict set summary ${check}_wns $worst
    dict set summary ${check}_tns $total
  }

  puts "== corner $corner: unconstrained endpoints"
  puts "unconstrained endpoints $unconstrained"
  foreach name [lrange $unconstrained_names 0 49] { puts "  $name" }
  if {$unconstrained > 50} { puts "  and [expr {$unconstrained - 50}] more" }

  dict set summary unconstrained $unconstrained
  dict set summary unannotated [llength $missing]
  dict set summary tile_unannotated [llength $tile_missing]
  dict set summary partial [llength $partial]
  dict set summary tiles [llength $tile_instances]
  lappend summaries $summary
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
puts "== summary"
foreach summary $summaries {
  puts "flat_timing summary [join [lmap {key value} $summary {string cat $key = $value}]]"
}

# Run time and peak memory
set peak unknown
if {![catch {open /proc/self/status} status]} {
  if {[regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> kilobytes]} {
    set peak "[expr {$kilobytes / 1024}] MB"
  }
  close $status
}
puts [format "flat_timing: %.0f s, peak memory %s" \
  [expr {([clock milliseconds] - $::flat_start) / 1000.0}] $peak]
