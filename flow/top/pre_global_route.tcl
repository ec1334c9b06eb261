# =============================================================================
# pre_global_route.tcl : no hold repair on route estimates
# =============================================================================

# Slew, load and wire length are repaired on the global route, as the flow
# does. With the 256-bit buses of the column registers, that step inserted
# 139,884 buffers on detoured estimates and left setup 4.6 ns short (R09),
# and it was skipped in R09 and the first R10 routes. Skipped, it left 2,595
# long wires and 689 slew misses on the closed R10 route, whose repair after
# routing re-routed 5,492 nets and broke the route again, so it runs here
# once more on the uncrowded global route.

# Hold is not padded on the global route's estimates. On R09 the buffers it
# put at the root of the core reset cost the far branches 59 ps of setup,
# while the extracted routed layout showed those paths 75 ps clear of hold.
# Hold is repaired after the tree and again on the extracted route.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  puts "pre_global_route: setup repair only on the global route"
  flow_repair_timing_helper -setup {*}$args
}
