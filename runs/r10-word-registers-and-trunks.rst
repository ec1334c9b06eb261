=====================================================
R10 Word registers, field trunks and a closed route
=====================================================

This run changed the top's floorplan topology, as the specification's
revised floorplan and its track budget (section 12.2) ask. A word register
beside each SRAM replaced the two column registers and their 256-bit buses,
each east field bit got one trunk driver, and the core reset got a
registered copy in each zone. After four global routes that were read by net
kind, the detailed route came down from 13,456 violations (R09) to 34, with
every net connected. Setup then missed by 124.2 ps at SS, which R11 takes
up. The run stopped at the route stage; no ECO, final stage or sign-off ran
on it.

1 Changes
=========

- RTL: ``word_register`` (one per SRAM, 256 bits with a registered 32-bit
  readout that is zero unless selected) in place of ``column_register``, a
  capture strobe per word register, and a copy of the synchronized core
  reset in each zone (``config_access``, field ingress, BIST, valid delay,
  each tile with its SRAM, each tile's egress registers). The copy and BUSY
  timing is unchanged. The core registers now leave reset at edge 3, which
  the interface specification (section 9.1), the reference model and the
  testbench follow. Synthesis: 24,420 cells, 7,797 registers, 28 ps in hand
  at 714 ps by its own estimate.
- ``flow/top/field_trunk.tcl``: one dont_touch buffer per R1 bit for the two
  east banks, inserted on the synthesized nets before placement. Run after
  global placement, it found 2 of 512 nets, because the timing-driven placer
  had already buffered each R2 input.
- ``flow/top/zones.tcl``: a fence for each word register beside its SRAM,
  and soft placement blockages on the five junctions of the east channel
  with the row channels and margins. A hard blockage failed detailed
  placement, because the rows' tap and edge cells stand there.
- ``flow/top/pre_global_route.tcl``: setup repair only on the global route.

2 Global routes by net kind
===========================

Each global route was read with ``scripts/congestion_kinds.py`` and
``scripts/net_terminals.tcl``, as in R09. Table 1 gives the four that
decided a change.

.. table:: Table 1. Global routes of R10

   =====================================  ============  =========  ==========================================
   floorplan                              die over      total      cause found at the crowded gcells
                                          capacity      overflow
   =====================================  ============  =========  ==========================================
   word registers fenced, registers only  18.8%         61,858     1,400 capture-mux and compare cells in the
                                                                   east row channels (x 221 to 262 um), 23%
                                                                   of the crossings there
   capture muxes fenced as well           11%           23,268     inverters ahead of ``wd_in``, readout mux
                                                                   and compare trees still there (624 cells)
   every cell of a word register fenced   7%            5,104      the gap by ``config_access`` (142% at most)
   (1,452 a fence, 75%)
   same, slew repair on the global route  16% to 40%    n/a        the flow's step cut 11,515 nets for length
                                                                   (49,755 buffers), and 17,610 buffers with a
                                                                   20% slew margin and no length limit
   =====================================  ============  =========  ==========================================

The first row's crossings in the east row channels, x 221 to 235 um, were
28.5% west keys (``reg.u_key_egress+tile.key_data``), 23.2% nets of the SRAM
read data (``logic+sram.rd_out+tile.profile_word``) and about 25% word
register nets. With every cell of the word registers fenced, the east
channel holds about 1,450 cells a fence and the row channels east of the
junctions keep only keys and buffers. The global router then reported the
layout as one that most such dies close.

3 Detailed route
================

On the third floorplan the router came down to 43 to 51 violations in its
first call. The repair after routing then found 689 slew misses and 2,595
long wires on the extracted layout, buffered 3,182 nets, re-routed 5,492 and
broke the route again (24,777 violations when it was stopped). Slew repair
was therefore taken out of that step and left to the ECO stage. The last
R10 route ended as follows.

.. table:: Table 2. R10 against R09, flow figures after the route stage

   ===========================  ===========  =============
   figure                       R09          R10
   ===========================  ===========  =============
   global route over capacity   14.2%        7%
   router violations            13,456       34
   unrouted nets                0            0
   setup, SS func               -68.4 ps     -124.2 ps
   setup TNS, SS func           -614.5 ps    -3,172.8 ps
   hold, FF                     +3.1 ps      +5.2 ps
   hold cells                   5.79%        4.92%, 4,784
   standard-cell area           6,127 um2    6,858 um2
   ===========================  ===========  =============

The late paths run into the R2 bits of bank 3 through the field trunks
(-124.2 ps), into the word registers' readout registers from the broadcast
readout index (-75.5 ps), into ``config_access`` and into the word
registers' byte clock-gate enables. Each met with no margin on the tree
stage's estimates, because routed wires detour round the tiles.

4 Not run
=========

The ECO stage, the final stage, the sign-off command and the project's own
checks did not run on R10. The route database is kept outside the
repository, since R11 rebuilds from the floorplan with the next change.
