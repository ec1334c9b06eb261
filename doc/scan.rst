================
Scan Description
================

1 Scan structure
================

Every register of ``keygen_top`` and ``keygen_tile`` is a scan flop except the
synchronizer stages, the phase divider and the scan-out channel flops. The scan
flop is the ASAP7 ``SDFHx1`` to ``SDFHx4``. It has a QN output only, so every
scan flop on a chain inverts. ``scan_en`` drives the scan enable of every scan
flop and the test enable of every clock gate, unregistered, through a buffer
tree.

The top has 40 chains in two phase groups of 20. Chain c of group A (A_c) and
chain c of group B (B_c) share scan-in channel c and scan-out channel c, and
each channel alternates between them at 400 MHz. When ``TILES`` is 8 each tile
holds five chains of its own, and every top chain is a segment of top
registers followed by one tile chain. Each chain ends in a lockup latch on its
own shift clock (section 5). The chains are stitched in placement order after
global placement. They must meet the specification's balance limit

   (longest - shortest) / shortest <= 5%

over the chains in use, where each top chain is counted with its tile chain.
The five chains of the tile meet the same rule.

Chain lengths, the register order and the polarity of each chain depend on the
layout. They are given by the generated descriptions of section 8, not by this
document.

Table 1 lists the ports used in shift.

.. table:: Table 1. Test ports

   ==================  ===  =====  =============================================================
   port                dir  width  function in shift
   ==================  ===  =====  =============================================================
   ``test_clk``        in   1      400 MHz (2.5 ns), clocks the phase divider and channel flops
   ``test_rst_n``      in   1      resets the phase divider, released on a falling edge
   ``test_mode``       in   1      1, selects the shift phases at the clock muxes
   ``scan_en``         in   1      1, selects the scan inputs of the scan flops
   ``scan_in``         in   20     channel c feeds the first register of A_c and of B_c
   ``scan_out``        out  20     channel c shows A_c and B_c in turn
   ``mbist_mode``      in   1      0
   ==================  ===  =====  =============================================================

2 Shift phases
==============

The phase divider in ``test_controller`` is one flop on ``test_clk``. It
toggles at every rising edge of ``test_clk`` and gives the two shift clocks of
5.0 ns (200 MHz), ``shift_a`` through a clock buffer and ``shift_b`` through a
clock inverter. A rising edge of ``test_clk`` at which ``shift_a`` rises is an
A edge, and one at which ``shift_b`` rises is a B edge. A edges and B edges
alternate.

In shift, the group A clock mux and the AXI clock mux give ``shift_a`` to group
A, which contains tiles 0 to 3, their SRAM wrappers, the top registers of the
west zone, the word registers of the west SRAMs, ``config_access`` and the AXI slave. The group
B clock mux gives ``shift_b`` to group B, which contains tiles 4 to 7, their
SRAM wrappers, the east R2 banks, the word registers of the east SRAMs, ``key_egress`` and the
south margin. The stitch finds the group
of each register by tracing its clock back to its clock mux.

``test_mode`` and ``mbist_mode`` change only while all three resets are
asserted. To leave shift, ``rst_n`` is asserted at least four ``test_clk``
cycles before ``test_rst_n``, so that the zone copies take it on the shift
clocks. ``key_level_valid`` is then 0 from the first ``clk`` edge after the
change of mode, and the AXI outputs are at their reset values from the first
``axi_clk`` edge. ``test_rst_n`` must be released on a falling edge of
``test_clk``, and in shift it is timed at its pin against that edge with an
input delay of at most 0.5 ns (interface specification, section 9.2). In test
mode its synchronizer is bypassed, so the divider leaves reset at the next
rising edge. That edge is edge 1, and it is an A edge (``shift_a`` rises). Rising
edges are counted from it in the rest of this document and in the generated
description. Table 2 gives the edges after the release.

.. table:: Table 2. Edges after the release of test_rst_n

   ================  =====  ==============================  ==============================
   rising edge       phase  registers that shift            channel flop samples
   ================  =====  ==============================  ==============================
   1, 3, 5, ...      A      group A (chains A_0 to A_19)    end latch of A_c
   2, 4, 6, ...      B      group B (chains B_0 to B_19)    end latch of B_c
   ================  =====  ==============================  ==============================

3 Shift timing
==============

The tester applies the bit for chain A_c to ``scan_in[c]`` in the
``test_clk`` period that ends with an A edge, and the bit for B_c in the
period that ends with a B edge. The first register of the chain takes it at
that edge. ``scan_out[c]`` changes after each rising edge of ``test_clk``.
After an A edge it shows the bit that A_c shifted out at the previous A edge,
and after a B edge the bit that B_c shifted out at the previous B edge.

Both channels are budgeted against ``test_clk`` at its pin, with the
specification's external delay of 1.0 ns and a minimum delay of 0. A
``scan_in`` bit is therefore driven no later than 1.0 ns after the rising edge
that opens its period and is held until the edge that closes it.
``scan_out`` is valid 1.0 ns before the rising edge that follows the one that
changed it, and holds until after that edge.

The first value on ``scan_out[c]`` after the release of ``test_rst_n``, taken
at edge 1, is the last register of A_c before any shift. A bit applied for A
edge j reaches the last register of A_c at A edge j + L - 1, where L is the
length of the chain, and appears on ``scan_out[c]`` after A edge j + L, which
is 2L ``test_clk`` periods after it was taken. B chains behave alike on the B
edges.

In shift a scan flop stores the value on its SI and drives the complement on
QN, which is the SI of the next register. The register at position p of a
chain (counted from 1 at ``scan_in``, through the tile chain) therefore holds
the applied bit inverted p - 1 times, and ``scan_out`` shows it inverted L
times. Lockup latches and the channel logic do not invert. The parity of each
chain is listed in the generated description.

4 Chain map
===========

Each tile chain k runs from the tile port ``scan_in[k]`` to ``scan_out[k]``.
At the top, channel c of group A ends in chain c mod 5 of tile c div 5, and
channel c of group B in chain c mod 5 of tile 4 + c div 5. Table 3 gives the
map at eight tiles.

.. table:: Table 3. Chain map at eight tiles

   ========  ==============================  ==============================
   channel   A_c ends in                     B_c ends in
   ========  ==============================  ==============================
   0 to 4    tile 0, chains 0 to 4           tile 4, chains 0 to 4
   5 to 9    tile 1, chains 0 to 4           tile 5, chains 0 to 4
   10 to 14  tile 2, chains 0 to 4           tile 6, chains 0 to 4
   15 to 19  tile 3, chains 0 to 4           tile 7, chains 0 to 4
   ========  ==============================  ==============================

The top segments are sized so that every chain, with its tile chain, has the
same length to within one register where the top registers allow it.

With 5 to 7 tiles the map is redone. In each group the tile chains take the
first channels in tile order, and the channels after them take chains of top
registers only. The stitch uses as many top-only chains as keep all chains
within the 5% limit, or the number that comes closest. A channel that has no
chain in a group shows 0 in that group's periods.

5 Lockup latches
================

A lockup latch is a ``DLLx1``, which is transparent while its clock is low. It
is clocked by the clock of the register before it, so it holds that register's
value through the high half of its shift clock and passes it on after the
falling edge. Table 4 lists where they sit.

.. table:: Table 4. Lockup latches

   =======================  =========================  ==================================  ====================================
   junction                 instance                   clock                               placed
   =======================  =========================  ==================================  ====================================
   tile chain to channel    ``scan_lockup_<k>``        tile ``clk``                        beside the last register, east side
   top segment to tile      ``scan_lockup_a<c>``,      clock mux output of the last        beside the tile's ``scan_in`` pin
                            ``scan_lockup_b<c>``       top register
   top-only chain end       ``scan_lockup_a<c>``,      as above                            beside the last top register
                            ``scan_lockup_b<c>``
   =======================  =========================  ==================================  ====================================

The latch at the end of each chain changes its output after the falling edge
of the chain's shift clock. The channel flop on ``test_clk`` samples the latch
of A_c at the A edges and that of B_c at the B edges, in the middle of a
stable window of one shift period, which leaves half a shift period for setup
and for hold. The latch ahead of a tile likewise gives the first tile register
half a shift period of hold against the skew between the top's tree and the
tile's. It is placed at the tile's pin, because the wire into it has a whole
clock period and the wire out of it only the low half.

6 Scan-out channels
===================

Each scan-out channel is built from the cells of Table 5, placed near the
south edge beside its ``scan_out`` pin.

.. table:: Table 5. Cells of scan-out channel c

   ================================  ============  ==========================================================
   instance                          cell          function
   ================================  ============  ==========================================================
   ``scan_channel_<c>_gate_a``       ``AND2x2``    end latch of A_c AND ``test_mode``
   ``scan_channel_<c>_gate_b``       ``AND2x2``    end latch of B_c AND ``test_mode``
   ``scan_channel_<c>_select``       ``AOI22x1``   selects gate a before an A edge and gate b before a B edge
   ``scan_channel_<c>``              ``DFFHQNx1``  channel flop on ``test_clk``, QN drives ``scan_out[c]``
   ``scan_phase_inv``                ``INVx1``     complement of the divider state, one for all channels
   ``scan_channel_<c>_idle_<a|b>``   ``TIELOx1``   0 for a group without a chain on channel c
   ================================  ============  ==========================================================

The select takes the divider state, so it follows ``shift_a`` without being
clocked by it. The inversion of the AOI22 and that of QN cancel. With
``test_mode`` at 0 both gates give 0 and ``scan_out`` is 0 from the first
``test_clk`` edge, and case analysis removes every path from the core clocks
into the channel flops in func and mbist.

7 Registers outside the chains
==============================

Table 6 lists the registers that stay plain flops.

.. table:: Table 6. Plain registers

   ====================================  ===========================================================
   registers                             reason
   ====================================  ===========================================================
   stages of ``sync_cell``               a stage must feed the next stage alone, and a chain would
                                         add a load (also the ``sync_cell`` in each ``reset_sync``)
   phase divider of ``test_controller``  it makes the shift clocks and runs on ``test_clk``
   scan-out channel flops                they run on ``test_clk`` and end the chains
   zone copies of the core reset         in test mode they pass the tester's reset on, so every zone
                                         stays in reset through a change of mode made in the order
                                         of section 2
   ====================================  ===========================================================

Synchronizers are recognised by ``sync`` in their instance path and the zone
copies by ``rst_n`` at the end of their register name, and no chain holds or
ends on one.

8 Generated descriptions
========================

8.1 Final netlists
------------------

The chains of the final netlists are listed in ``doc/scan_chains.txt``, which
is the scan description for test. ``scripts/scan_description.py`` writes it
from the final top and tile netlists. It traces each chain from its
``scan_in`` pin through the top registers, the junction latch and the tile
chain to the channel flop, with the tracing of the chain check, and it fails
when a chain cannot be traced, when the count is not 40 or when a netlist
statement cannot be parsed. The file is committed with its generator and
must not be edited. Table 7 lists the make targets that handle it.

.. table:: Table 7. Targets of the final description

   ==========================  ==================================================================
   target                      action
   ==========================  ==================================================================
   ``scan-description``        writes a fresh description into ``build/scan_description/``
   ``check-scan-description``  fails when the committed description differs from a fresh one;
                               one of the own checks of ``make signoff``
   ``scan-description-bad``    passes only when the description fails on a top netlist with
                               ``scan_in[7]`` cut, on one with an unreadable pin connection and
                               on the real netlists when 41 chains are expected
   ==========================  ==================================================================

The header names both netlists with their sha256. A description belongs only
to the netlists whose sums it gives, and those sums must match the delivered
netlists before it is used. A summary table follows, with one row
per chain in the order A0 to A19 and B0 to B19, and then the cell order of
each chain. Table 8 explains the columns of the summary.

.. table:: Table 8. Columns of the summary

   ==================  ===================================================================
   column              meaning
   ==================  ===================================================================
   chain               group letter and channel, as in section 4
   group               phase group, A or B
   scan_in, scan_out   the channel's pins, which the chain shares with the other group
   test_clk edges      rising edges, counted from 1 after the release of ``test_rst_n``,
                       at which the chain takes its ``scan_in`` bit and after which its
                       ``scan_out`` bit is on the pin (odd for A, even for B)
   length              scan flops from ``scan_in`` to ``scan_out``, tile chain included
   top                 scan flops of the top segment
   tile chain          tile instance and its chain number
   inverts             yes when ``scan_out`` shows each bit inverted, that is when the
                       length is odd
   lockup latches      the junction latch of the top and the end latch of the tile chain
   ==================  ===================================================================

The cell order has one line per cell, from ``scan_in`` to ``scan_out``. Its
columns are the position, the kind, the kit cell and the instance. Scan flops
have kind ``flop`` and are numbered from 1 at ``scan_in``, which is the
position p of section 3. Lockup latches have kind ``latch`` and the channel
flop, which ends every chain, has kind ``channel``. Neither is numbered. A
cell inside a tile is named by the tile instance and its own instance,
joined by a slash (``g_tile[0].u_tile/key_data[7]$_DFF_P_``). Section 3
gives when a bit at a position reaches ``scan_out``.

The committed description lists 40 chains of 735 to 738 registers. Its orders were compared with the chain check's trace of the final
DEFs of both levels and agree for every chain. A scan shift simulation of
the final netlists, run with the chain orders taken from the description,
passed all 40 chains with every register at its listed position (1,606
``test_clk`` edges, seed 1).

8.2 Layout databases
--------------------

The layout flow also writes a description of each level from its database
after stitching, and again from any later database, since it traces the
chains through the buffers that repair adds. These files feed the top's
stitch, the chain check and the scan shift simulation. Table 9 lists them,
where NAME is the design.

.. table:: Table 9. Description files of the layout flow

   ========================  ==================================================================
   file                      contents
   ========================  ==================================================================
   ``scan_NAME.csv``         one row per chain: group, channel, scan ports, length, top and tile
                             registers, tile chain, parity, first and last register, lockup
                             latches, clock muxes
   ``scan_NAME_order.csv``   every element of every chain in shift order, with cell, place and
                             clock
   ``scan_NAME.txt``         the chain table, the spread of lengths, the plain registers and the
                             ``scan_en`` buffer tree
   ========================  ==================================================================

The top's description takes the tile chain lengths and parities from the
tile's own ``scan_keygen_tile.csv``. In the order files position 0 is the
element next to ``scan_in``. At the top a tile chain is one element, whose
registers are listed in the tile's own order file, and the channel flop is the
last element. The first and last registers of a chain in ``scan_NAME.csv`` are
those of its own level.

9 Scan insertion
================

Scan is added in the layout flow by three scripts in ``flow/common``.
``scan_swap.tcl`` runs after the floorplan. It replaces each plain flop by the
scan flop of the same drive and threshold voltage, connects SE to ``scan_en``
and ties SI low. A register with only a Q output gets an inverter behind QN.
``scan_stitch.tcl`` runs after global placement. It orders the registers by
place, connects SI, and adds the lockup latches and, at the top, the channels.
``scan_report.tcl`` writes the description of section 8.2 from the placed
database of each level. The tile's description is written before the top is
placed, and the top's stitch sizes its segments from it, so the top's
placement is redone whenever it changes. ``scripts/check_chains.py`` checks a
stitched DEF against the rules of this document and fails on any miss.
Table 10 lists the settings they read from the environment.

.. table:: Table 10. Scan settings

   ========================  ===============  =============================================================
   variable                  default          meaning
   ========================  ===============  =============================================================
   ``SCAN_LEVEL``            from the name    ``tile`` or ``top``; a design named ``*_tile`` is a tile
   ``SCAN_EXCLUDE``          ``*sync*``       instance patterns of registers kept plain
   ``SCAN_PLAIN_CLOCKS``     ``test_clk``     registers clocked straight from these ports stay plain
   ``SCAN_TILE_REPORT``      none             the tile's ``scan_keygen_tile.csv``, needed at the top
   ``SCAN_REPORT_DIR``       ``REPORTS_DIR``  where the description is written
   ``SCAN_DB``               none             saved database that ``scan_report.tcl`` reads when run alone
   ``SCAN_GROUP_A_MUXES``    none             clock mux cells of group A, if the constraints lack
                                              ``shift_a`` and ``shift_b``
   ``SCAN_GROUP_B_MUXES``    none             clock mux cells of group B, likewise
   ``SCAN_PHASE_NET``        none             divider net of the channel select, likewise
   ========================  ===============  =============================================================
