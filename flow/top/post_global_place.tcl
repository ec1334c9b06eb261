# =============================================================================
# post_global_place.tcl : scan chains, then the field drivers and trunks
# =============================================================================

source $::env(TOP_SCAN_STITCH)
source $::env(TOP_FIELD_SPLIT)
source $::env(TOP_FIELD_TRUNK)
