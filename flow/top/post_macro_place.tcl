# =============================================================================
# post_macro_place.tcl : register fences, then the field trunks
# =============================================================================

source $::env(TOP_ZONES)
source $::env(TOP_FIELD_TRUNK)
