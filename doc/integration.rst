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
   ``test_clk``    south  400 MHz     from the chip's test controller, asynchronous to ``clk``
   ==============  =====  ==========  ==================================================================

The rising edges of ``clk`` and ``axi_clk`` must lie within 20 ps of each
other at the block pins, in either direction. The block's timing includes
this skew as extra uncertainty between the two clocks, so a larger skew at
the pins is outside what the block was closed for. The port delays that the
chip must meet are those of the specification, section 14. The field, key
and AXI delays count from the mean clock arrival in the block, which is given
in the block's timing views, and the scan delays from ``test_clk`` at its pin.

3 Resets and mode changes
=========================

``rst_n``, ``axi_rst_n`` and ``test_rst_n`` can be asserted at any time and
in any order. The block synchronizes assertion and release on the domain's
own clock, so the chip needs no reset synchronizer of its own for them. Each
reset must be held low for at least four cycles of its clock, and its clock
must run during that time. Each reset can be applied alone while the other
domains run, with the outcome given in the interface specification, section 9.

``test_rst_n`` must be released on a falling edge of ``test_clk``, within
the pin timing of the interface specification, section 9.2, so that the first
rising edge after it starts phase A. In ``test_mode`` the reset synchronizers
are bypassed, and the tester controls every reset directly. While the block
shifts, the chip must hold ``clk`` and ``axi_clk`` still.

``test_mode`` and ``mbist_mode`` may change only while all three resets are
asserted. ``scan_en`` is static within a mode.

4 Power
=======

VDD and VSS bumps alternate on a 50 um grid over the whole outline, and each
bump feeds the block's M9 straps under its pad. The block's static drop limit
is 3% per rail at 1.25 times each workload's power, split inside the block
between the tile and the top as the specification, section 13, gives. Drop in
the chip's own package and bumps is outside that limit. The first power
estimate is about 200 mW for the block. It rests on the architecture's
instance counts, and no power has been measured yet.

5 Hand-off views
================

Table 2 lists the views that will be handed over once the block is signed
off. ``make views`` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of the
block and of its tile under ``build/views/`` from the final databases, and
``make check-views-package`` holds them to the netlist's ports and to their
corners. The Liberty models are written for the SS, TT and FF corners, one
file a mode, and arcs through the SRAMs are estimates, since the SRAM has a
typical view only. The IR results and the scan description are not part of
that package yet, and no view is signed off while the block's sign-off fails.

.. table:: Table 2. Hand-off views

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
