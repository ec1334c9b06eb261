# =============================================================================
# top_eco_hold.tcl : hold repair of the top's ECO
# =============================================================================
# Sourced by flow/top/eco.tcl on the routed and extracted top, with every
# mode and corner as a scene. laypnr's repair_timing also pads ends that
# meet the margin narrowly, which on the routed top put back 4,423 hold
# buffers for one end 2.2 ps short of a 5 ps margin. -hold_missed_only
# pads only the ends under the margin.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
