# =============================================================================
# place_repair.tcl : setup repair of the placed top
# =============================================================================
# Runs after detailed placement. The flow's own step for this also pads hold
# against ideal clocks and lifts the barred cells, so setup alone is repaired
# here; hold waits for the tree.

set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Strings of slew buffers
# -----------------------------------------------------------------------------
# A chain stitched across the die is first buffered as a string of small
# slew buffers, which setup repair does not take apart (one such stitch from
# the east zone to the west zone missed by 305 ps). The repair buffers on
# each failing path with five or more of them are taken out, and the nets
# buffered again.
set strings {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
  set found {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[regexp {^(load_slew|max_length|rebuffer)\d+$} $name]} {
      lappend found $name
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] >= 5} {
    lappend strings {*}$found
  }
}
set strings [lsort -unique $strings]
if {[llength $strings]} {
  remove_buffers {*}$strings
  estimate_parasitics -placement
  repair_design
}
puts "place_repair: [llength $strings] buffers of slew strings taken out"

# -----------------------------------------------------------------------------
# Nets of test_mode
# -----------------------------------------------------------------------------
# The layout holds test_mode at 0 by case analysis, so the nets of its cone
# are constants that the estimates leave without wires and the repairs leave
# as synthesis made them. The sign-off checks slew on every pin, and in R23
# one inverter of test_mode drove 21 SRAM enable gates across the die with
# 3 ns of slew. The cone is repaired for slew, load and wire length with the
# case analysis taken off, and then held at 0 again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
