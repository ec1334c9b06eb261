# =============================================================================
# extract.tcl : parasitics of the final top DEF
# =============================================================================
# Stands in for the flow's extraction, which keeps no parasitics while the
# route is unclosed. Shorted and open wires are extracted as drawn, so the
# result is an estimate.

foreach lib $::env(EXTRACT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source $::env(EXTRACT_RC)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [get_nets *]] nets written to [file tail $::env(EXTRACT_SPEF)]"
