# =============================================================================
# net_terminals.tcl : every signal net with the pins it joins
# =============================================================================
# One line a net: name, a tab, then its terminals. M: a macro pin, R: a
# named register or clock gate, C: master and name of an anonymous cell,
# P: a port.

read_db $::env(TERMINALS_DB)
set block [ord::get_db_block]
set output [open $::env(TERMINALS_OUT) w]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
      lappend terms "M:$name/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(_\d+_|rebuffer|split|clkbuf|hold|net|input|output|place|shift_pad|wire|load_slew|max_length)} $name]} {
      lappend terms "C:[$master getName]:$name"
    } else {
      lappend terms "R:$name"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend terms "P:[$bterm getName]"
  }
  puts $output "[$net getName]\t[join $terms { }]"
}
close $output
puts "net_terminals: [llength [$block getNets]] nets"
