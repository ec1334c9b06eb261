# =============================================================================
# grid_ir.tcl : grid-only static drop at 1.25 times the estimated power
# =============================================================================
# Run by make grid-ir-top and grid-ir-shift-top on the floorplan database (IR_ODB), with the feed
# points that bumps.tcl wrote (IR_LOC). The netlist's cells are taken out
# and the rows filled, so that the drop is the grid's alone, with the current
# spread as the floorplan places it.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_db $::env(IR_ODB)
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Estimated power, 1.25 times the workload's
# -----------------------------------------------------------------------------
# The functional figures lie some three times above the sign-off's power of
# the tile (4.58 mW) and at the requirements' 5 mW an SRAM. The tile's shift
# figure keeps that allowance over its own shift power (0.61 mW), and the
# SRAMs and the top's logic keep their functional figures.
set scale     1.25
set supply    0.63
set workload  $::env(IR_WORKLOAD)
switch $workload {
  func    { set tile_mw 15.0 }
  shift   { set tile_mw 2.0 }
  default { error "grid_ir: unknown workload $workload" }
}
set sram_mw   5.0
set logic_mw  40.0
set limit_pct 2.5

# The top's own logic: 85% shared by the zones in proportion to the registers
# that the floorplan puts there, the rest spread over every row (clock tree,
# repair buffers, logic that no zone holds).
set zone_share 0.85

# -----------------------------------------------------------------------------
# Rows filled in place of the netlist
# -----------------------------------------------------------------------------
set zone_count {}
set zone_boxes {}
foreach region [$block getRegions] {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  set box [lindex [$region getBoundaries] 0]
  lappend zone_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set zone_count [$region getName] $members
}

foreach inst [$block getInsts] {
  if {![$inst isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
filler_placement {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# -----------------------------------------------------------------------------
# Currents
# -----------------------------------------------------------------------------
set fillers {}
set zone_area {}
set total_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box  [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set zone ""
  foreach zone_box $zone_boxes {
    lassign $zone_box name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set zone $name
      break
    }
  }
  lappend fillers [list $inst $area $zone]
  if {![dict exists $zone_area $zone]} {
    dict set zone_area $zone 0.0
  }
  dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
  set total_area [expr {$total_area + $area}]
}

set registers [tcl::mathop::+ {*}[dict values $zone_count]]
set logic_w [expr {$logic_mw * $scale * 1e-3}]
foreach item $fillers {
  lassign $item inst area zone
  set power [expr {$logic_w * (1 - $zone_share) * $area / $total_area}]
  if {$zone ne ""} {
    set power [expr {$power + $logic_w * $zone_share * [dict get $zone_count $zone] / $registers \
      * $area / [dict get $zone_area $zone]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set macro_w 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    keygen_tile     { set power [expr {$tile_mw * $scale * 1e-3}] }
    fakeram7_64x256 { set power [expr {$sram_mw * $scale * 1e-3}] }
    default         { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_w [expr {$macro_w + $power}]
}
puts [format "grid_ir: $workload workload, %.1f mW in all, %.1f mW in the macros, %.1f mW in %d filler cells" \
  [expr {($macro_w + $logic_w) * 1e3}] [expr {$macro_w * 1e3}] [expr {$logic_w * 1e3}] [llength $fillers]]
dict for {zone members} $zone_count {
  puts [format "grid_ir: zone %-13s %5d registers, %.1f mW" $zone $members \
    [expr {$logic_w * $zone_share * $members / $registers * 1e3}]]
}

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach net_name {VDD VSS} {
  set voltages [file join $::env(IR_LOC) $workload.$net_name.voltage.csv]
  analyze_power_grid -net $net_name -vsrc [file join $::env(IR_LOC) $net_name.loc] -voltage_file $voltages
  set worst 0.0
  set channel [open $voltages r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "grid_ir: %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" \
    $net_name [expr {$worst * 1e3}] $pct $supply $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  puts "grid_ir: FAIL"
  exit 1
}
puts "grid_ir: PASS"
