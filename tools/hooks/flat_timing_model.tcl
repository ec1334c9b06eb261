# =============================================================================
# flat_timing_model.tcl : delay model of the flat timing session
# =============================================================================
# laypnr times the inputs of a gate that carry one signal as switching
# together, which the sign-off's timer does not. On the R18 netlists that
# added 5 to 10 ps to a stage, and at gates without tied inputs only in
# tile copies 2, 3, 4 and 7 of the eight identical copies, which read setup
# 31 ps worse than the others. The flat session keeps to single-input
# switching, as the sign-off does.
set_joint_inputs 0
