# =============================================================================
# pre_global_route.tcl : setup repair only on route estimates
# =============================================================================

# The flow repairs slew, load and wire length on the global route before it
# repairs timing. On the top's estimates that step cuts thousands of nets
# that detour round the tiles: with the column registers' buses it inserted
# 139,884 buffers and left setup 4.6 ns short (R09), and with the word
# registers it inserted 49,755 buffers for length and 17,610 with a 20%
# slew margin and no length limit, which put 40% and 16% of the die over
# capacity (R10 trials). It is skipped, so that only timing is repaired on
# the estimates. Slew and load were repaired at placement and after the
# tree, and what routing adds is mended on the routed layout's extraction.
proc repair_design_helper {} {
  puts "pre_global_route: slew and length repair skipped on the global route"
}

# Hold is not padded on the global route's estimates. On R09 the buffers it
# put at the root of the core reset cost the far branches 59 ps of setup,
# while the extracted routed layout showed those paths 75 ps clear of hold.
# Hold is repaired after the tree and again on the extracted route. The
# router's own repair_timing still mends hold under -setup (938 hold
# buffers in an R10 trial), so this only keeps the flow from asking.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  puts "pre_global_route: setup repair only on the global route"
  flow_repair_timing_helper -setup {*}$args
}
