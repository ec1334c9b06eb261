# =============================================================================
# top_post_route.tcl : timing repair on extracted wires
# =============================================================================

# Port budgets count from the mean arrival of the routed tree, which moves
# from the estimate of the clock tree stage, so the constraints are read
# again on extracted wires.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# Hold at both corners with 5 ps in hand, setup at the slow corner. The HB
# delay cells are freed for this repair as for the one after the tree. Slew
# and load are left to the ECO stage: their repair here buffered 3,182 nets
# of a route with 43 violations, re-routed 5,492 nets and broke the route
# again (R10 trial).
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_routed_timing -hold_margin 5 -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_dont_use $delay_cells

# An unclosed route is kept as it stands, so that the layout can still be
# finished and measured. The flow stops at its own unrouted-net check after
# this script, and the route rule continues from this database.
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_2_route-open.odb
}
