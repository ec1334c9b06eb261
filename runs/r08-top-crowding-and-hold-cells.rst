=============================================
R08 Crowding of the top route and hold cells
=============================================

This run looked for the nets that fill the top's channels, tried a fix for
the largest avoidable part of them, and changed the cells that pad hold.
The top was then rebuilt from its floorplan and signed off again. The
route still does not close.

1 What crosses the east column
==============================

The R07 global route was read with ``scripts/net_terminals.tcl`` and
``scripts/route_crossings.py``, which count the nets whose horizontal route
guides cross a vertical line, grouped through buffers by the pins that they
join. Table 1 gives the lines at the east tiles' west edge (x = 220 um) and
10 um inside the row channels east of it (x = 230 um).

.. table:: Table 1. Nets across two lines of the R07 global route

   ==========  =========  =============  ====================================================
   line        band       nets crossing  largest groups
   ==========  =========  =============  ====================================================
   220 um      row 2      1,217          field bits 603, SRAM read data 454
   220 um      channel 3  678            west tiles' keys 249, SRAM read data 209, fields 144
   230 um      channel 1  560            west tiles' keys 259, SRAM read data 102
   230 um      channel 2  674            SRAM read data 288, west tiles' keys 254
   230 um      channel 3  624            SRAM read data 282, west tiles' keys 247
   ==========  =========  =============  ====================================================

Each SRAM read bit goes to its tile's ``profile_word`` pin straight across
the 11.9 um channel, and also to a row-select gate of its column register
and to two gates of its SRAM's BIST compare. Only registers are fenced, so
the placer put those gates in the row channels east of the tiles' west
edge, and up to 288 read bits ran through each east row channel beside the
west tiles' keys. One read bit of tile 6 reached its compare gates at
x = 246 um and its row select 42 um to the north.

2 Probe: fencing the logic at the SRAM edges
============================================

On a copy of the build, each SRAM's compare logic was given a fence of its
own beside the column register, and the combinational cells that feed only
a fenced group's registers joined that group. A global route of the placed
database with the same script and settings then gave Table 2.

.. table:: Table 2. Global route of the placed top, before the tree

   =======================  =============  ==========  ============  ===================
   placement                die over 100%  worst spot  congestion    read bits at 230 um
   =======================  =============  ==========  ============  ===================
   R07                      14.0%          456%        55,589        255 to 288 a channel
   compare logic fenced     15.3%          347%        67,624        0
   =======================  =============  ==========  ============  ===================

The read bits left the row channels, but the repair buffers of the field
bus to the east tiles took their place (62 to 138 more field nets a
channel), and the fences added vertical demand in the SRAM-to-tile channel.
The change was not kept. Between each SRAM and its tile, 775 SRAM pins and
801 tile pins face each other across 11.9 um, so that channel is bound by
its pins whatever the placement of the logic beside them.

3 Hold cells
============

The platform bars every fractional cell size, and with them the HB delay
cells. At FF and a load of 1.4 fF, HB4xp67 gives 30.6 ps for 0.10 um2 and
BUFx2 13.0 ps for 0.07 um2, so a delay cell gives about 1.7 times the delay
of a buffer for the same area. The HB cells are now freed for the hold
repair after the tree, for the global-route stage's repair and for the
repair on extracted wires (``post_cts.tcl``, ``pre_global_route.tcl``,
``post_route.tcl``). Setup repair after the tree runs first with them
barred. The shift padding uses HB4xp67 in place of BUFx2.

.. table:: Table 3. Hold cells of the top

   ======================================  ===========  ===========
   stage                                   R07          R08
   ======================================  ===========  ===========
   after the tree, share of cell area      9.70%        6.23%
   shift pads                              1,934        240
   final layout, share of cell area        14.62%       11.32%
   final layout, cells                     11,263       9,013
   ======================================  ===========  ===========

The global-route stage's own repair still added about 4,400 BUFx2 and
BUFx4. A build that also freed the HB cells for that stage, in a hook ahead
of global routing, gave the same cells, counts and slacks, so the repair
there does not take them. The hook was dropped, and R08 was built again
from its floorplan without it. Its DEF and netlist are identical to those
of the build with the hook, and the sign-off of section 4 ran on them.

Most of the padding sits on the field port registers and the R2 scan
inputs. After the R07 tree, the field port registers' clock arrived 146 ps
before that of the register that the port budgets count from at SS, and
28 ps after it at FF, and the repairs padded for that. On the routed R08
layout, with extracted wires, the two clocks are within 7 ps at SS and
16 ps at FF (583.8 against 576.5 ps, 341.6 against 358.1 ps), and
``port_data[10]`` keeps 156.6 ps of hold slack at SS and 61.4 ps at FF
behind its three HB3xp67 cells. The flow's own setup report of the route
stage still shows those registers at -33.2 ps. The padding is therefore
decided on skew that the routed clock no longer has, and taking out what
the routed layout does not need is the next step. Read on the routed layout
in func mode at both corners, 1,839 of the 8,755 hold cells named ``hold*``
sit on paths with 60 ps or more of hold slack, 2,431 on paths with 30 to
60 ps, 3,494 with 10 to 30 ps and 991 under 10 ps. Shift mode was not read
this way, and the shift pads were left out.

4 Results
=========

The whole sign-off of ``keygen_top`` was run on the R08 layout in all three
modes with the functional workload, and the power and drop checks again
with the shift workload. It fails, with every miss listed in
``signoff/pending``. Its lines:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  power        total 128.5 mW on the run test=workload, mode func
                        note: each keygen_tile counts with the 4.581 mW of
                        its own run
   OPEN  slack        setup/func/SS: -0.016517 ns, u_axi_slave.request to
                        u_config_access.command_profile[5]
                      hold/shift/SS: -0.00702 ns, scan_in[5] to
                        u_field_ingress.g_bank[2].g_slice[5].slice_data[29]/SI
                      setup/mbist/SS: -0.013973 ns, u_axi_reset.u_sync.data_out
                        to u_config_access.copy_column
   OPEN  lvs          612 shorts
   OPEN  drc          6,991 markers of M2 to M7 and V4 to V6 in 170 of 850
                        windows
   OPEN  ir           drop/VDD 2.9059 %, drop/VSS 2.5064 % (at most 2)
   OPEN  ir           drop/VDD 2.0533 % (at most 2)        (shift workload)
   OPEN  electrical   45 pins over the slew limit; shift_pad39115/Y 27.12 fF
                        (at most 23.04); 21 ports with no port buffer

Table 4 compares the top's figures with those of R07.

.. table:: Table 4. Top figures, R07 and R08

   ====================================  ===================  ===================
   figure                                R07                  R08
   ====================================  ===================  ===================
   router violations when it rests       84,205, 2 nets open  39,192, none open
   sign-off setup, func / mbist (SS)     -79.6 / -80.1 ps     -16.5 / -14.0 ps
   sign-off hold, worst                  -12.9 ps (FF shift)  -7.0 ps (SS shift)
   sign-off hold at FF, every mode       -10.9 ps             +4.4 ps
   flat timing, extracted top wires      -79.4 ps setup,      -16.5 ps setup,
                                         -12.7 ps hold        -7.0 ps hold
   LVS shorts                            285                  612
   DRC markers in 170 windows            about 13,900         6,991
   hold cells, share of cell area        14.62%               11.32%
   SLVT share of instances               5.6%                 11.1%
   drop func, VDD / VSS                  2.78% / 2.38%        2.91% / 2.51%
   drop shift, VDD                       0.82%                2.05%
   ====================================  ===================  ===================

The router now connects every net and leaves half the violations, but
with more shorts in the GDS, so the layout is no nearer to closing. The
crowding moved to the middle gap's west edge where the row channels meet
it (x 164 to 167 um), where the west tiles' keys and the field bus to the
east R2 banks pass. The shift drop now counts each tile with the 4.58 mW of
its own functional run; the tile's shift workload draws 0.61 mW (R07), so
that figure is pessimistic. Why the R07 shift run gave 0.82% was not looked
into again.

The project's own checks passed on the final R08 netlists and layout:
40 of 40 chains shift in both phase groups (1,518 test clock edges), the
BIST passes on all eight SRAMs (done at edge 1,284), no control output is
unknown in 1,647 samples, the floorplan and chain checks pass (channels at
most 11.95 um, chains of 692 to 694), and the equivalence tool proves the
final top netlist equal to the RTL. The hold-cell share fails as above.

5 What failed or was not checked
================================

- The top's detailed route still does not close, so its timing, drop, DRC
  and LVS figures rest on an unclosed layout.
- The probe of section 2 was judged at global route on the placed database
  only, without the tree.
- The hold cells stay above 7% of the top's cell area.
- The shift drop counts the tiles at their functional power, and the change
  from R07's shift figure was not analysed.
- The new shift pad that breaks its load limit was not repaired.
