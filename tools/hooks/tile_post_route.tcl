# =============================================================================
# tile_post_route.tcl : timing repair on extracted wires
# =============================================================================

# Port budgets count from the mean arrival of the routed tree, which moves
# from the estimate of the clock tree stage, so the constraints are read
# again on extracted wires.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold is repaired at both corners with 8 ps in hand, since flat timing of
# the top reads the tile's hold a few ps worse than the tile alone.
repair_routed_timing -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
