# =============================================================================
# views.tcl : hand-off views of a final database, one mode and corner a session
# =============================================================================
# Run by make views (tools/views.mk) from the project root, for keygen_tile
# and keygen_top. One session writes one Liberty model, so that each corner
# keeps its own clock-to-output: with several corners loaded, the fast view
# would get the slow corner's.
#
#   VIEW_DB        final database (6_final.odb)
#   VIEW_TOP       design name, which is the model's cell name
#   VIEW_MODE      func, shift or mbist: the mode's constraints/LEVEL/MODE.sdc
#   VIEW_SDC       that file
#   VIEW_CORNER    slow, typical or fast
#   VIEW_KIT       the kit's name of the corner: SS, TT or FF
#   VIEW_LIBS      Liberty of that corner, the blocks' own models included
#   VIEW_RCX       extraction rules
#   VIEW_LIB       Liberty model to write
#   VIEW_WORK      folder of the session's own files (the model's SDC)
#   VIEW_HANDOFF   optional: the mode's SDC as the chip reads it, written here
#   VIEW_ABSTRACT  optional: abstract LEF to write (with VIEW_POWER, the M8
#                  and M9 supply straps and the bump grid, for the top's
#                  abstract_lef.py); the session then writes no Liberty

set top    $::env(VIEW_TOP)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work   $::env(VIEW_WORK)
file mkdir $work

proc optional {name} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : ""}
}

# -----------------------------------------------------------------------------
# Constraint text
# -----------------------------------------------------------------------------
# The mode's file with every project SDC that it sources written in place,
# so that both the model's copy and the hand-off copy stand alone. The
# sign-off helper (/opt/signoff/sdc.tcl) stays a source line here.
proc sdc_lines {path} {
  set source [open $path r]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      lappend lines "# ---- $inner, as sourced by $path ----"
      lappend lines {*}[sdc_lines $inner]
      lappend lines "# ---- end of $inner ----"
    } else {
      lappend lines $line
    }
  }
  return $lines
}

proc write_lines {path lines} {
  set target [open $path w]
  puts $target [join $lines "\n"]
  close $target
}

# -----------------------------------------------------------------------------
# Design, and the abstract of a session that writes only that
# -----------------------------------------------------------------------------
set abstract [optional VIEW_ABSTRACT]
if {$abstract eq ""} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)

if {$abstract ne ""} {
  write_abstract_lef -bloat_occupied_layers $abstract
  set power [optional VIEW_POWER]
  if {$power ne ""} {
    # Supply straps on M8 and M9 and the bump grid that the power grid
    # script keeps on the block (flow/top/pdn.tcl, flow/top/bumps.tcl).
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set target [open $power w]
    puts $target [format "units %d" $dbu]
    puts $target [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach name {bump_x bump_y bump_pitch pad_size} {
      set property [odb::dbDoubleProperty_find $block $name]
      if {$property eq "NULL"} {
        error "views: the database has no $name property; the bump grid is unknown"
      }
      puts $target [format "%s %s" $name [$property getValue]]
    }
    set count 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "views: the database has no net $net_name"
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} {
            continue
          }
          puts $target [format "strap %s %s %d %d %d %d" $net_name $layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr count
        }
      }
    }
    close $target
    puts [format "views: %s power straps on M8 and M9: %d" $top $count]
  }
  puts [format "views: %s abstract of %s" $top [file tail $::env(VIEW_DB)]]
  exit 0
}

# -----------------------------------------------------------------------------
# Constraints of the model
# -----------------------------------------------------------------------------
set mode_lines [sdc_lines $::env(VIEW_SDC)]

# The model's constraints: without the port drivers, which write_timing_model
# would count into every arc (25 ps on the clock port), and without the
# derates, which the reader of the model applies with its own cells
# (constraints/tile/README.rst, section 2; signoff help closing).
set model_lines {}
set dropped 0
foreach line $mode_lines {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    lappend model_lines "# view: left out of the model: $line"
    incr dropped
  } else {
    lappend model_lines $line
  }
}
set model_sdc [file join $work ${top}_${mode}_${corner}.sdc]
write_lines $model_sdc $model_lines

# -----------------------------------------------------------------------------
# Timing of the final layout
# -----------------------------------------------------------------------------
# The final database has its tree, so clocks are propagated and the port
# budgets of the sign-off helper count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(VIEW_RCX)

# -----------------------------------------------------------------------------
# Liberty model, named for its corner
# -----------------------------------------------------------------------------
set library ${top}_${mode}_${corner}
set raw [file join $work $library.raw.lib]
write_timing_model -library_name $library -cell_name $top $raw

# The writer gives nom_voltage and nom_temperature of the cells' Liberty;
# the operating conditions are added under the kit's name of the corner, so
# that a reader that takes the corner from them finds the same one.
set source [open $raw r]
set text [read $source]
close $source
if {![regexp {nom_process\s*:\s*([0-9.]+)} $text -> process]
    || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]
    || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: $raw has no nominal process, voltage or temperature"
}
set condition [format "%s_%sV_%sC" $::env(VIEW_KIT) [string map {. p} [format %.2f $voltage]] \
  [format %g $temperature]]
set block_text [format {  operating_conditions ("%s") {
    process : %s;
    voltage : %s;
    temperature : %s;
  }
  default_operating_conditions : "%s";} $condition $process $voltage $temperature $condition]
set header [format {/* %s: %s, %s mode, %s corner (kit %s, %s V, %s C), from %s
   with the constraints of %s less set_driving_cell and set_timing_derate (%d lines). */} \
  $library $top $mode $corner $::env(VIEW_KIT) $voltage $temperature [file tail $::env(VIEW_DB)] \
  $::env(VIEW_SDC) $dropped]
if {[string match "*fakeram7_64x256*" $::env(VIEW_LIBS)]} {
  append header "\n/* The SRAM fakeram7_64x256 has a typical Liberty view only, which this\n   model reads at every corner: arcs through the SRAMs are estimates. */"
  puts "views: $library reads the SRAM's typical view at the $corner corner: SRAM arcs are estimates"
}
set at [string first "\n" $text [string first "nom_voltage" $text]]
set text [string range $text 0 $at]$block_text[string range $text $at end]
set target [open $::env(VIEW_LIB) w]
puts -nonewline $target "$header\n$text"
close $target
file delete $raw

# -----------------------------------------------------------------------------
# The mode's SDC as the chip reads it
# -----------------------------------------------------------------------------
# The mode's own file, with its reasons, and the sign-off helper resolved
# on this layout: at_mean_arrival names the register clock pin nearest the
# mean arrival of each clock, from which the port budgets count.
set handoff [optional VIEW_HANDOFF]
if {$handoff ne ""} {
  set references {}
  set notes {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {at_mean_arrival $name} words]} {
      continue
    }
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      continue
    }
    set pin [get_full_name [lindex $words $at+1]]
    lappend references $name $pin
    lappend notes [format "#   %-10s %-50s mean latency %.1f ps at %s" $name $pin \
      [mean_clock_arrival $name] $corner]
  }
  set lines [list \
    "# =============================================================================" \
    "# ${top}_${mode}.sdc : $top, $mode mode, as the chip reads it" \
    "# =============================================================================" \
    "# Written by flow/common/views.tcl from $::env(VIEW_SDC) on [file tail $::env(VIEW_DB)]," \
    "# with each project SDC that it sources in place. Times in ps, loads in fF." \
    "# set_driving_cell, set_load and set_timing_derate are the block's own" \
    "# assumptions at its ports, under which it was closed; the timing models" \
    "# beside this file were written without the drivers and derates. The layout" \
    "# has its clock trees: time its clocks propagated, as sign-off does." \
    ""]
  foreach line $mode_lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend lines \
        "# ---- sign-off helper (/opt/signoff/sdc.tcl), resolved on the final layout ----" \
        "# The port budgets count from the mean clock arrival at the block's registers" \
        "# (integration notes, section 4.1). On the final layout that is the arrival at" \
        "# the register clock pin below, the one nearest the mean at the $corner corner;" \
        "# the latency is counted from the clock port without its driver:"
      lappend lines {*}$notes
      lappend lines \
        "proc at_mean_arrival {clock} \{" \
        "  set reference [list $references]" \
        "  if {\[dict exists \$reference \$clock\]} \{" \
        "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$reference \$clock\]\]\]" \
        "  \}" \
        "  return \[list -clock \$clock\]" \
        "\}" \
        "# ---- end of the sign-off helper ----"
    } else {
      lappend lines $line
    }
  }
  write_lines $handoff $lines
  puts [format "views: %s %s SDC, reference pins of %d clocks" $top $mode [expr {[llength $references] / 2}]]
}

puts [format "views: %s %s %s model of %s, %s, extracted, propagated clock" \
  $top $mode $corner [file tail $::env(VIEW_DB)] $condition]
