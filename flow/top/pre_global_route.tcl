# =============================================================================
# pre_global_route.tcl : no slew, length or hold repair on route estimates
# =============================================================================

# The flow repairs slew, load and wire length on the global route before it
# repairs timing. On the top that step either finds no rows for its buffers
# and is taken back (R07, R08), or, with the R2 drivers split, inserted
# 139,884 buffers on 119,103 nets for 21% more area and left setup 4.6 ns
# short (R09). It is skipped here, so that only timing is repaired on the
# estimates. Slew and load were repaired at placement and after the tree.
proc repair_design_helper {} {
  puts "pre_global_route: slew and length repair skipped on the global route"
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
