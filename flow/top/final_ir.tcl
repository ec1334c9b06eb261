# =============================================================================
# final_ir.tcl : final layout drop at 1.25 times its power
# =============================================================================
# Run by make final-ir-top and final-ir-shift-top on the final database
# (IR_ODB), with the feed points that bumps.tcl wrote (IR_LOC) and the power
# of each instance that the sign-off's power check found for the workload
# (IR_POWER). The sign-off's table gives a hardened tile no power and an SRAM
# its Liberty power alone, so each tile takes the sum of the tile's own table
# (IR_TILE_POWER) and each SRAM the specification's 5 mW on top, as the
# sign-off's total does (IR_MACRO_MW, master=mW pairs).

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_db $::env(IR_ODB)

set block     [ord::get_db_block]
set scale     1.25
set workload  $::env(IR_WORKLOAD)
set limit_pct 2.5

# The sign-off's power check reports at TT, so the currents and the drop's
# share are taken at that corner's supply. At the SS supply of 0.63 V the
# same power would draw 11% more current (R21).
set supply    0.70

# -----------------------------------------------------------------------------
# Instance power from the sign-off
# -----------------------------------------------------------------------------
# The table names instances as the netlist does, without the database's
# escapes. Its columns are found by name, and every line must parse.
proc read_power {path} {
  set table [open $path r]
  set header [split [gets $table] "\t"]
  set name_column  [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    error "final_ir: $path has no instance or total_w column in its header: $header"
  }
  set power [dict create]
  set line_number 1
  while {[gets $table line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    set value [lindex $fields $power_column]
    if {![string is double -strict $value]} {
      error "final_ir: line $line_number of $path has no power: $line"
    }
    dict set power [lindex $fields $name_column] $value
  }
  close $table
  return $power
}

set power_w [read_power $::env(IR_POWER)]
set tile_w  [tcl::mathop::+ 0.0 {*}[dict values [read_power $::env(IR_TILE_POWER)]]]
set added_w [dict create keygen_tile $tile_w]
foreach pair $::env(IR_MACRO_MW) {
  lassign [split $pair =] master milliwatts
  dict set added_w $master [expr {$milliwatts * 1e-3}]
}

# -----------------------------------------------------------------------------
# Currents at 1.25 times
# -----------------------------------------------------------------------------
# Cells that the table leaves out (fill, decap, taps) draw nothing, so that
# no default activity enters the sum.
set total_w 0.0
set matched 0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power_w $name]} {
    set watts [dict get $power_w $name]
    incr matched
  } else {
    set watts 0.0
    incr unlisted
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $added_w $master]} {
    set watts [expr {$watts + [dict get $added_w $master]}]
  }
  set watts [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_w [expr {$total_w + $watts}]
}
set missing [expr {[dict size $power_w] - $matched}]
puts [format "final_ir: %s workload, %.1f mW, %.1f mW at %.2f times, tile %.3f mW, %d instances with power, %d without, %d table rows without an instance" \
  $workload [expr {$total_w / $scale * 1e3}] [expr {$total_w * 1e3}] $scale [expr {$tile_w * 1e3}] $matched $unlisted $missing]
if {$missing > 0} {
  error "final_ir: $missing instances of the power table are not in the layout"
}

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed points of bumps.tcl, VDD's at this supply. The source file's voltage
# sets the currents that the analysis draws from the power.
proc feed_points {net_name supply} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source [open [file join $::env(IR_LOC) $net_name.loc] r]
  set points [file join $::env(IR_OUT) $net_name.loc]
  set target [open $points w]
  set count 0
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      error "final_ir: unreadable feed point in $net_name.loc: $line"
    }
    lassign $fields x y size
    puts $target [format "%s, %s, %s, %.3f" [string trim $x] [string trim $y] [string trim $size] $voltage]
    incr count
  }
  close $source
  close $target
  if {$count == 0} {
    error "final_ir: $net_name.loc has no feed point"
  }
  return $points
}

set failed 0
foreach net_name {VDD VSS} {
  set voltages [file join $::env(IR_OUT) $workload.$net_name.voltage.csv]
  analyze_power_grid -net $net_name -vsrc [feed_points $net_name $supply] -voltage_file $voltages
  set worst 0.0
  set where ""
  set channel [open $voltages r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "final_ir: %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%), at %s" \
    $net_name [expr {$worst * 1e3}] $pct $supply $limit_pct $where]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  puts "final_ir: FAIL"
  exit 1
}
puts "final_ir: PASS"
