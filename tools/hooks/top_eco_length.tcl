# =============================================================================
# top_eco_length.tcl : routed length bounds of the top's ECO
# =============================================================================
# Sourced by flow/top/eco.tcl with eco_length_bounds, a dict of net names
# and lengths in um, before the nets are routed again. laypnr's
# set_net_routing has its routers keep each net within its length.
dict for {name bound} $::eco_length_bounds {
  set_net_routing -max_length $bound [get_nets $name]
}
