==================================================
R09 Field banks, field drivers and the route stage
==================================================

This run traced the top's crowded channels to the field bus, moved each R2
bank between its two tiles, gave each tile its own field driver, and took
the slew repair out of the global-route stage. The top was rebuilt from
its floorplan and signed off whole. The router now stops at 13,456
violations, against 39,192 in R08, and the hold cells are within their 7%.
The route still does not close.

1 Where the field bus ran
=========================

The R08 global route was read by net kind at its crowded gcells with
``scripts/congestion_kinds.py``, which names each net by the pins it joins
through buffers (``scripts/net_terminals.tcl``), and every tile input was
traced back through buffers to its register with
``scripts/tile_input_drivers.tcl``. Table 1 gives the share of two kinds
among the nets through overflowing gcells at the east SRAM column's pin
edge and in its channel to the tiles.

.. table:: Table 1. Net kinds at the crowded gcells of R08

   ===========================  =========================  ======================
   place                        read data to tile and      field bus to tiles
                                compare, row select
   ===========================  =========================  ======================
   SRAM pin edge, x 200-212     13.6%                      24.0%
   channel, x 212-222           35.3%                      36.0%
   ===========================  =========================  ======================

Each R2 bit drives the same field pin of two tiles, one above the other.
The shortest tree of such a net has its vertical trunk at the pins' x, so
the field nets ran up and down the SRAM-to-tile channels, where the SRAM's
read and write data already fill the vertical tracks. The east bank of the
north tiles also stood at the south end of the gap, since the gap's fence
started below ``config_access``: bit 10 of that bank was at y = 19 um, for
pins at 131 and 190 um. In the trace, the Manhattan distance from a
field pin to its R2 register averaged 82 to 140 um, depending on the tile.

A detailed route of the same R08 global route with 40 passes in place of 10
was tried on the side. The router rested on its own after 15 passes at
53,828 violations, with the message that the count no longer fell, so more
passes do not close this layout.

2 Changes
=========

- Each R2 bank has a fence of its own, from the middle of its lower tile to
  the middle of its upper one and 6 um beyond. The west banks stand along
  the west SRAM column, the R1 registers in a strip west of them, the east
  banks on the east side of the gap. ``config_access`` moves to the gap
  between the east banks, the AXI slave to the gap's north end.
- Each SRAM's BIST compare registers are fenced in a 1.8 um strip level
  with its read data pins. No fence is narrower than 1.8 um, after a
  1.3 um strip of R1 registers failed legalization.
- After global placement, ``flow/top/field_split.tcl`` gives every field
  net one driver per tile, placed beside the cell that feeds it and kept
  by dont_touch. 1,623 nets were split and 1,624 drivers added.
- ``flow/top/pre_global_route.tcl`` skips the flow's slew and length
  repair on the global route. With the split drivers it inserted 139,884
  buffers on 119,103 nets (21% more area) and left setup 4.6 ns short on
  the estimates; in R07 and R08 it was taken back for want of rows. Timing
  is still repaired there.

3 Probes
========

Each probe was judged by a global route of its clock-tree database, with
the global router's total congestion as the figure, and the best ones by a
detailed route. The probes ran in copies of the project, each with its own
build folder. Table 2 gives them.

.. table:: Table 2. Probes, same netlist

   ==============================================  ==========  ===========  ===============
   placement                                       congestion  die over     router
                                                               100%         violations
   ==============================================  ==========  ===========  ===============
   R08                                             35,585      15.1%        39,192
   bank fences, ``config_access`` moved            27,254      16.3%        23,878 (a)
   same, placement density 0.6 for 0.4             26,467      16.7%        not routed
   same, field drivers placed level with their     38,343      27.1%        not routed
   pins in the zones
   same, field drivers beside their feeding cell   26,313      14.6%        not routed
   (b)
   previous row, tracks of M5 and M7 in the SRAM   31,082      15.2%        not routed
   channels cut to 70%
   field drivers beside their feeding cell (R09)   22,420      14.2%        13,456
   R09 with the compare gates in their fence       17,873      15.8%        23,003 (a)
   R09 with soft blockages at the channel          not read    15.3%        20,175 (a)
   junctions
   ==============================================  ==========  ===========  ===============

(a) detailed route at 5 to 7 threads, so not the same layout as a build at
8 threads would give.

(b) the R09 changes placed at 7 threads; R09 itself was placed at 8.

Drivers placed level with their pins filled the gap with about 2,000 cells
and moved the congestion there. Cutting the channels' vertical tracks, to
70% here, and to 40% on M3, M5 and M7 with the bank fences alone (146,846),
showed that their vertical demand is their own: the SRAM read and write
data. The compare gates in their fence lowered the global router's
congestion but raised the router's count, and the soft blockages at the
channel junctions raised both, so neither was kept.

4 Results
=========

The whole sign-off of ``keygen_top`` was run on the R09 layout in all three
modes with the functional workload, and the power and drop checks again
with the shift workload. It fails, with every miss listed in
``signoff/pending``. Its lines:

.. code-block:: text

   SIGNOFF OPEN keygen_top (not signed off): 19 passed; open: equiv, rtl,
     routing, ir, drc, lvs, slack, clocks, electrical, sdc
   PASS  power        total 128.5 mW on the run test=workload, mode func
   OPEN  slack        setup/func/SS: -0.058693 ns, u_core_reset.u_sync.data_out
                        to u_key_egress.g_tile[1].level_valid[5]; 38 of 20433
                        endpoints miss
                      hold/shift/FF: -0.000791 ns, scan_in[8] to
                        u_key_egress.g_tile[7].g_slice[2].slice_data[37]/SI
                      setup/mbist/SS: -0.058693 ns, the same path
   OPEN  routing      15,861 violations in routing/violations.txt
   OPEN  lvs          729 shorts
   OPEN  drc          M4.S.2 994, M5.S.2 686, V5.S.1-2-3 290 and six more
                        rules, 2,752 markers
   OPEN  ir           drop/VDD 2.1107 % (at most 2); drop/VSS 1.9221 % passes
   PASS  ir           drop/VDD 1.5537 %, drop/VSS 1.3824 %  (shift workload,
                        110.9 mW)
   OPEN  electrical   slew/func/SS: 55 pins over, worst _30035_/B3 0.9749 ns;
                        shift_pad30613/Y 26.17 fF (at most 23.04); 20 ports
                        with no port buffer
   OPEN  clocks       port_skew/shift/SS/test_clk: 0.45836 ns (at most 0.125)

Table 3 compares the top's figures with those of R08.

.. table:: Table 3. Top figures, R08 and R09

   ====================================  ===================  ===================
   figure                                R08                  R09
   ====================================  ===================  ===================
   global route, die over 100%           15.1%                14.2%
   router violations when it rests       39,192, none open    13,456, none open
   flow timing after routing, setup SS   -93.2 ps             -68.4 ps
   flow timing after routing, hold       -40.5 ps SS          +3.1 ps FF
   sign-off setup, func / mbist (SS)     -16.5 / -14.0 ps     -58.7 / -58.7 ps
   sign-off hold, worst                  -7.0 ps (SS shift)   -0.8 ps (FF shift)
   flat timing, extracted top wires      -16.5 ps setup,      -59.85 ps setup,
                                         -7.0 ps hold         -0.35 ps hold
   sign-off routing violations           44,824               15,861
   LVS shorts                            612                  729
   DRC markers                           6,991                2,752
   drop func, VDD / VSS                  2.91% / 2.51%        2.11% / 1.92%
   drop shift, VDD / VSS                 2.05% / not read     1.55% / 1.38%
   hold cells, share of cell area        11.32%               5.79%
   SLVT share of instances               11.1%                10.0%
   ====================================  ===================  ===================

The worst setup path at sign-off runs from the core reset synchronizer
through five BUFx2 and an HB1 delay cell, which the global-route stage's
hold repair put ahead of the reset's fan-out, to the level valids of tile 1
in the east zone. Read on the routed layout with extracted wires in func and
mbist, every hold path through those six cells keeps at least 74.8 ps of
slack at FF (``u_config_access.command_armed``) and 147.6 ps at SS, so the
padding rests on the global route's estimates, and taking it out by an ECO
on the routed database would give back about 60 ps on the failing path.
Shift mode was not read this way. A probe on a copy of the final database
removed those six cells with OpenROAD's ``remove_buffers`` inside an
incremental global route and ran the detailed router again: it went on
after the edit, left 11,775 violations in place of 13,456, and the
sign-off's slack check on that layout gave -47.5 ps setup (AXI write
request to ``config_access.select_identity``, 23 endpoints, -261 ps in all)
with hold unchanged. A second probe read every hold cell's worst hold slack
at its output in func, shift and mbist at both corners (``get_property
slack_min`` on the routed database with extracted wires) and removed, in
each chain of hold cells, as many cells as leave 15 ps of that slack: 2,233
of the 4,745 (1,352 HB1xp67, 490 BUFx2). The router then left 11,101
violations, and the slack check gave setup -13.8 ps in func and -28.0 ps in
mbist, hold -2.7 ps at FF in func and mbist (three field port registers)
and -0.9 ps at FF in shift. Neither probe is part of the flow. Of the 55 slew misses, 20 are pins of twelve gates on one
net that an INVx1 drives across the die and 20 are the scan-out channel
selects. The drop now peaks at a clock buffer in the gap at the north end
of ``config_access``, 14.8 mV on VDD, and the shift drop is within the
top's 2.0%.

The project's own checks on the final R09 netlists and layout: 40 of 40
chains shift in both phase groups (1,518 test clock edges), the BIST passes
on all eight SRAMs (done at edge 1,284), no control output is unknown in
1,647 samples (204 through reset release and idle), the floorplan and chain
checks pass (chains of 692 to 694), the equivalence tool proves the final
top netlist equal to the RTL, and the hold cells take 5.79% of the cell
area (4,745 cells, 354.5 um2). Flat timing with the top's wires extracted
as drawn gives -59.85 ps setup in func and mbist at SS and -0.35 ps hold
in shift at FF.

5 What failed or was not checked
================================

- The top's detailed route still does not close, so its timing, drop, DRC
  and LVS figures rest on an unclosed layout. The router's violations sit
  where the row channels meet the east SRAM column's channel to its tiles
  (10,101 of 13,456 at x 200 to 230 um).
- The probes of section 3 that were routed in detail ran at other thread
  counts than the build.
- No repair is part of the flow on the routed database: the post-route
  repair changed nothing in R08, and the ECO of section 4 was a probe only.
