# =============================================================================
# field_trunk.tcl : one trunk driver per east field bit
# =============================================================================
# Each R1 bit feeds the same bit of all four R2 banks. The east banks stand
# in the gap, beyond the west tiles, so without a branch point the tree of
# each bit crosses the west column twice, once to each east bank. A trunk
# driver, kept by dont_touch, makes the crossing one wire, from which the
# branches to banks 2 and 3 run along the gap and over the east SRAM column.

set block [ord::get_db_block]

# Run on the netlist before placement, where each R1 bit still drives its
# four R2 bits through one net. The placer then puts each trunk driver
# between its R1 register and the two east banks, which is the gap.
set trunk_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# R2 data registers of the east banks, by the net on their D pin
set east_loads [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_field_ingress\.g_bank\[[23]\]\.g_slice\[\d+\]\.slice_data} $name]} {
    continue
  }
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict lappend east_loads [$net getName] $iterm
  }
}

set count 0
dict for {net_name loads} $east_loads {
  if {[llength $loads] != 2} {
    continue
  }
  set net [$block findNet $net_name]
  set trunk [odb::dbInst_create $block $trunk_master "field_trunk$count"]
  set trunk_net [odb::dbNet_create $block "field_trunk_net$count"]
  incr count
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $trunk_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  $trunk setDoNotTouch 1
}

puts [format "field_trunk: %d east field bits given a trunk driver" $count]
