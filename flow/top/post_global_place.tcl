# =============================================================================
# post_global_place.tcl : scan chains, then the field drivers
# =============================================================================

source $::env(TOP_SCAN_STITCH)
source $::env(TOP_FIELD_SPLIT)
