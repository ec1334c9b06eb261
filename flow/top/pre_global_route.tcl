# =============================================================================
# pre_global_route.tcl : slew and setup repair only on route estimates
# =============================================================================

# Slew and load are repaired on the global route with 20% in hand for the
# routed wires, and wire length is not. Without a slew step here, the
# closed R10 route kept 689 slew misses for the repair after routing, which
# re-routed 5,492 nets and broke the route again (24,777 violations). The
# flow's own step cut 11,515 nets for length alone and inserted 49,755
# buffers, which put 40% of the die over capacity (second R10 route), so
# the length limit is set beyond the die's half perimeter.
proc repair_design_helper {} {
  puts "pre_global_route: slew and load repair only on the global route"
  repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20 -verbose
}

# Hold is not padded on the global route's estimates. On R09 the buffers it
# put at the root of the core reset cost the far branches 59 ps of setup,
# while the extracted routed layout showed those paths 75 ps clear of hold.
# Hold is repaired after the tree and again on the extracted route.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  puts "pre_global_route: setup repair only on the global route"
  flow_repair_timing_helper -setup {*}$args
}
