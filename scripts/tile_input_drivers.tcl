# =============================================================================
# tile_input_drivers.tcl : each tile input traced back to its register
# =============================================================================
# One line a tile input pin: the pin and its place, then every buffer or
# inverter on the way back with its place, and the first other cell.

read_db $::env(TRACE_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output [open $::env(TRACE_OUT) w]

proc place_of {box dbu} {
  format "%.1f,%.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

set traced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "keygen_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain [list "[$inst getName]/[[$iterm getMTerm] getName]@[place_of [$iterm getBBox] $dbu]"]
    for {set hop 0} {$hop < 20} {incr hop} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        lappend chain "PORT"
        break
      }
      set master [[$driver getMaster] getName]
      lappend chain "[$driver getName]:$master@[place_of [$driver getBBox] $dbu]"
      if {![regexp {^(BUF|HB|INV)} $master] || [[$driver getMaster] isBlock]} {
        break
      }
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set net [$other getNet]
        }
      }
    }
    puts $output [join $chain " "]
    incr traced
  }
}
close $output
puts "tile_input_drivers: $traced tile inputs traced"
