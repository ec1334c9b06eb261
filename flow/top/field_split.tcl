# =============================================================================
# field_split.tcl : one field driver per tile
# =============================================================================
# Each R2 bank feeds two tiles, one above the other. With one driver for
# both, the shortest tree runs its vertical trunk along the tiles' pin edge,
# in the channel that the SRAM pins already fill. A driver for each tile,
# placed beside the cell that feeds it in the bank's zone, gives each tile
# pin a two-pin net of its own, whose vertical run the global router can
# lay over the SRAM. Later timing repair would merge the drivers again, so
# they are kept by dont_touch.

set block [ord::get_db_block]

proc split_signal_pins {master io_type} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $io_type && [$mterm getSigType] eq "SIGNAL"} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "keygen_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^fld_(data|valid)} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
}

set split 0
set count 0
dict for {name net} $nets {
  set driver ""
  set tile_pins {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getName] eq "keygen_tile"} {
      lappend tile_pins $iterm
    } else {
      incr other_loads
    }
  }
  if {$driver eq "" || [llength $tile_pins] < 2} {
    continue
  }
  set driver_inst [$driver getInst]
  set master      [$driver_inst getMaster]
  set inputs      [split_signal_pins $master INPUT]
  set outputs     [split_signal_pins $master OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    continue
  }
  set input_net [[$driver_inst findITerm [lindex $inputs 0]] getNet]
  set feed ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [$iterm getInst]
    }
  }
  if {$feed eq ""} {
    continue
  }
  lassign [$feed getLocation] x y

  # The driver keeps its first tile pin unless other loads remain on it
  set first 0
  if {$other_loads == 0} {
    set first 1
  }
  foreach iterm $tile_pins {
    if {$first} {
      $driver_inst setLocation $x $y
      $driver_inst setDoNotTouch 1
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block $master "split_field$count"]
    set clone_net [odb::dbNet_create $block "split_field_net$count"]
    incr count
    [$clone findITerm [lindex $inputs 0]] connect $input_net
    [$clone findITerm [lindex $outputs 0]] connect $clone_net
    $iterm disconnect
    $iterm connect $clone_net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    $clone setDoNotTouch 1
  }
  incr split
}
global_connect

puts [format "field_split: %d field nets split, %d drivers added" $split $count]
