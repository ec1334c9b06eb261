==================================
Match-Key Generator Integration
==================================

1 Placement in the chip
=======================

The block is one match stage's key builder, placed once per match stage. The
field extractor drives its west edge, the lookup tables take the keys from
its east edge, the configuration bus reaches its north edge and the chip's
test controller its south edge. The block routes signals on M1 to M7 and
keeps M8 and M9 for power. The chip should route over it only on M8 and M9
power straps that line up with the block's own mesh.

2 Clocks
========

Table 1 lists the clock pins and what the chip must give them.

.. table:: Table 1. Clock pins

   ==============  =====  ==========  ==================================================================
   pin             edge   frequency   requirement
   ==============  =====  ==========  ==================================================================
   ``clk``         west   1.4 GHz     core clock
   ``axi_clk``     north  700 MHz     ``clk`` divided by 2 in the chip, aligned to ``clk``
   ``test_clk``    south  400 MHz     from the chip's test controller, asynchronous to ``clk``; may be
                                      stopped in func and mbist
   ==============  =====  ==========  ==================================================================

The rising edges of ``clk`` and ``axi_clk`` must lie within 20 ps of each
other at the block pins, in either direction. The block's timing includes
this skew as extra uncertainty between the two clocks, so a larger skew at
the pins is outside what the block was closed for. The port delays that the
chip must meet are given in section 4.1.

3 Resets and mode changes
=========================

``rst_n``, ``axi_rst_n`` and ``test_rst_n`` can be asserted at any time and
in any order. The block synchronizes assertion and release on the domain's
own clock, so the chip needs no reset synchronizer of its own for them. Each
reset must be held low for at least eight cycles of its clock, and its clock
must run during that time. Counting the first ``clk`` edge that samples the
release of ``rst_n`` as edge 0, the first header accepted is the one sampled
at edge 3.

Each reset can be applied alone while the other domains run. Table 2 gives
the outcome, which the interface specification, section 9.2, defines in
full.

.. table:: Table 2. Reset of one domain alone

   ==============  ============  ================================================================
   reset           clock         effect while the other domains run
   ==============  ============  ================================================================
   ``rst_n``       ``clk``       Clears the valids, the tile configuration, BUSY, COMMAND and the
                                 BIST status, and drops a pending command with ABORTED set. The
                                 AXI readies fall while it lasts. SRAM contents are kept.
   ``axi_rst_n``   ``axi_clk``   Clears the AXI slave's channels and ABORTED. A pending command
                                 completes, and headers and keys are not affected.
   ``test_rst_n``  ``test_clk``  Resets the shift-phase divider only, with no effect at the other
                                 ports in func and mbist.
   ==============  ============  ================================================================

``test_rst_n`` must be released on a falling edge of ``test_clk``, within
the budget of Table 3, so that the first rising edge after it starts phase A.
In ``test_mode`` the reset synchronizers are bypassed, and the tester
controls every reset directly. While the block shifts, the chip must hold
``clk`` and ``axi_clk`` still.

``test_mode`` and ``mbist_mode`` may change only while all three resets are
asserted. ``scan_en`` is static within a mode. To leave shift, ``rst_n`` is
asserted at least four ``test_clk`` cycles before ``test_rst_n``, so that
the zone copies take it on the shift clocks. ``key_level_valid`` is then 0
from the first ``clk`` edge after the change of mode, and the AXI outputs
are at their reset values from the first ``axi_clk`` edge.

4 Ports
=======

4.1 Port budgets
----------------

Table 3 gives the maximum delay that the chip may take outside the block at
each interface, as the block's constraints set it. Every minimum delay is 0.
The field, key and AXI budgets count from the clock arrival at one register
clock pin of the top for each clock, which the SDC of the views names: the
pin whose arrival on the final layout lies nearest the mean of the top's own
registers at every corner. The scan and test reset budgets count from
``test_clk`` at its pin. The tiles' registers are clocked on nearly the same
mean, so that the mean of all the block's registers of ``clk`` lies 2.2 ps
after that of the top's own at SS and 2.5 ps at FF on run R25.

.. table:: Table 3. Port budgets

   ==============  ================================  =====  ==========================  =======  ===========
   interface       ports                             side   reference                   maximum  modes
   ==============  ================================  =====  ==========================  =======  ===========
   field bus       ``fld_data``, ``fld_profile``,    west   ``clk``                     300 ps   func, mbist
                   ``fld_valid``
   keys            ``key_data``,                     east   ``clk``                     330 ps   func, mbist
                   ``key_level_valid``
   AXI4-Lite       ``s_axi_*``                       north  ``axi_clk``                 600 ps   func, mbist
   scan channels   ``scan_in``, ``scan_out``         south  ``test_clk``                1.0 ns   shift
   test reset      ``test_rst_n``                    south  ``test_clk``, falling edge  0.5 ns   shift
   ==============  ================================  =====  ==========================  =======  ===========

The constraints take each input as driven by a ``BUFx2_ASAP7_75t_R`` and
each output as loaded with 10 fF. Outside its own modes a port of Table 3
is bounded within one ``test_clk`` period (2,500 ps) and has no hold check. ``mbist_done`` and
``mbist_fail`` are static levels, bounded within one ``clk`` period (714 ps)
from their registers. ``rst_n`` and ``axi_rst_n`` are asynchronous and
reach their synchronizers within one period of their own clock.

4.2 Pin map
-----------

Table 4 gives the signal pins of the abstract by side and layer. Every pin is
0.3 um long and sits on a track of its layer, 0.024 um wide on M4 and M5 and
0.032 um on M6. The block's LEF gives the coordinates of each pin.

.. table:: Table 4. Signal pins by side and layer

   =====  =====  ======  =======  =====  ===  =====  ========================================================
   side   pins   inputs  outputs  M4     M5   M6     placement
   =====  =====  ======  =======  =====  ===  =====  ========================================================
   west   521    521     0        261    0    260    even over the edge at 0.467 um, M4 and M6 in turn,
                                                     ``clk`` and ``rst_n`` in the middle
   east   2,112  0       2,112    1,056  0    1,056  even over the edge at 0.115 um, M4 and M6 in turn, each
                                                     row of tiles in its own quarter
   north  116    75      41       0      116  0      1 um apart and centred, inputs, then ``axi_clk`` and
                                                     ``axi_rst_n``, then outputs
   south  54     25      29       0      54   0      1 um apart and centred
   total  2,803  622     2,181    1,317  170  1,316
   =====  =====  ======  =======  =====  ===  =====  ========================================================

``VDD`` and ``VSS`` are pins on M8 and M9. Each has one port under each of
its bumps and one that holds the rest of its mesh.

5 Power
=======

5.1 Bump map
------------

VDD and VSS bumps alternate on a 50 um grid of 7 columns and 5 rows centred
on the outline, which gives 18 VDD and 17 VSS bumps with 16 um pads. Table 5
gives the net of each bump by the x and y of its centre. The M8 and M9 mesh
has eight VDD and VSS pairs of 2 um straps in each 50 um, so two straps of
each net lie under every pad on both layers, and each pad feeds the M9
straps of its own net.

.. table:: Table 5. Bump map, centres in um

   ========  ======  ======  =======  =======  =======  =======  =======
   y \\ x    19.479  69.479  119.479  169.479  219.479  269.479  319.479
   ========  ======  ======  =======  =======  =======  =======  =======
   222.715   VDD     VSS     VDD      VSS      VDD      VSS      VDD
   172.715   VSS     VDD     VSS      VDD      VSS      VDD      VSS
   122.715   VDD     VSS     VDD      VSS      VDD      VSS      VDD
   72.715    VSS     VDD     VSS      VDD      VSS      VDD      VSS
   22.715    VDD     VSS     VDD      VSS      VDD      VSS      VDD
   ========  ======  ======  =======  =======  =======  =======  =======

5.2 Power and static drop
-------------------------

Table 6 gives the power of each workload as the sign-off's power check
reports it, at the TT corner (0.70 V). The functional workload is the
sustained run with random fields and every tile keying, and the shift
workload is the chain simulation. The top's figures hold the eight tiles and
the eight SRAMs.

.. table:: Table 6. Power by workload, TT

   =====  ========  =========  =================  ================================================
   level  workload  power      sign-off run       note
   =====  ========  =========  =================  ================================================
   tile   func      4.582 mW   ``tile.full``
   tile   shift     0.6075 mW  ``tile.ir_shift``  tile ``clk`` at 5 ns
   top    func      128.9 mW   ``top.full``, R25  estimate, each tile at 4.582 mW
   top    shift     111.6 mW   ``top.ir_shift``   estimate, each tile at 4.582 mW, ``clk`` running
   =====  ========  =========  =================  ================================================

The top's shift figure counts each tile at its functional power, and its
bench runs ``clk`` at 0.714 ns, which the chip holds still in shift, so it
holds more than the shift mode draws. Glitch power is left out, because the
activity comes from a simulation without cell delays.

The block's static drop limit is 3% per rail at 1.25 times each workload's
power, split inside the block between the tile and the top as the
specification, section 13, gives. Drop in the chip's own package and bumps
is outside that limit. The drop of each run and its map are given in the
record Static IR Drop Results. In run R25 the top's drop is 1.84% on VDD and
1.75% on VSS in func, and 1.37% and 1.28% in shift, within the
top's 2.0%. The project's own drop analysis of the same layout at 1.25
times each instance's sign-off power, with the currents taken at the
power's TT supply of 0.70 V, reads 2.44% on VDD and 2.39% on VSS in func and
1.83% and 1.74% in shift, within the top's 2.5% at that power. The
sign-off's grid model makes the M1 and M2 rails about 1.5 times more
conductive along their length than the two metals are (run R21), so the own
figure is the one to plan the chip's margin with, and the top's functional
VDD drop at 1.25 times leaves 0.06% of its share, at the end of a row beside
tile 3.

6 Hand-off views
================

Table 7 lists the views that will be handed over once the block is signed
off. ``make views`` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of the
block and of its tile under ``build/views/`` from the final databases, and
``make check-views-package`` holds them to the netlist's ports and to their
corners. The Liberty models are written for the SS, TT and FF corners, one
file a mode. The static drop results and their maps are kept in the record
Static IR Drop Results, and the scan description is written from the final
netlists as the Scan Description, section 8.1, gives. No view is
signed off while the block's sign-off fails.

.. table:: Table 7. Hand-off views

   ===========================  ====================================================
   view                         contents
   ===========================  ====================================================
   GDS                          layout of the block with the tiles merged
   LEF                          abstract with pins, blockages and power straps
   Liberty                      timing models for the SS, TT and FF corners
   netlist                      final netlist with scan
   SPEF                         extracted parasitics
   SDC                          constraints for func, shift and mbist
   IR results                   static drop in func and shift
   scan description             chains, phases and channel order
   ===========================  ====================================================

The scan description gives, for each channel c, chain A_c (a top segment and
chain c mod 5 of tile c div 5) and chain B_c (a top segment and chain c mod 5
of tile 4 + c div 5), their lengths, and the alternation of each channel
between the two groups at 400 MHz.

6.1 What the views leave out
----------------------------

The LEF blocks M1 to M7 over the whole outline. The top's own signal wires,
those over the tiles on M7 and below included, lie inside that blockage and
are not drawn, so the chip must not route on M1 to M7 over the block.

The top's Liberty models were written with the tile's own model of the same
corner (the tile's func model for func and mbist, its shift model for
shift). The tile's internal timing is therefore inside the top's models, and
the chip sees the block as one cell.

The timing-model writer leaves out every path exception given with
``-through`` or ``-to``. In the block's constraints these are the bounds and
hold exclusions on ``mbist_done``, ``mbist_fail`` and ``scan_out`` in func
and mbist, those on the key, AXI and BIST outputs in shift, and the bound
from ``rst_n`` and ``axi_rst_n`` to their synchronizers. At these ports a
model can be tighter than the block's own constraints.

6.2 Estimates
-------------

The SRAM has a typical view only, and the constraints give it twice the
derate of the other cells (0.90 early and 1.10 late). Every figure of a path
through an SRAM is therefore an estimate: the block's setup and hold on the
SRAM address, write data and read data paths at SS and FF, and every arc of
the Liberty models that passes an SRAM, whose typical view the models read
at every corner. Every port is registered before or after the SRAMs
(specification, section 3), so the port budgets of Table 3 do not rest on
that view. The SRAM's power comes from its Liberty model alone, so the top's
power in Table 6 and the top's drop are estimates as well.
