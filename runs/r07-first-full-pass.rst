=========================================
R07 First full pass of both levels
=========================================

Both levels were taken from synthesis to GDS on the RTL with the column
registers, and the whole sign-off was run on each. The tile gives SIGNOFF
PASS. The top's detailed route does not close, so its GDS holds an unclosed
route and its sign-off fails. The picture ``images/keygen_top_routed.png``
is the top of this run, drawn by ``flow/top/image.tcl`` at 800 pixels from
its final DEF, and ``images/keygen_tile_routed.png`` the tile of this run.
The router's own lines for each figure below are kept with the tool notes,
in ``tools/logs/r07-route.txt``.

1 Tile
======

The tile was rebuilt with its field pins on the M6 tracks between the top's
strap pairs and signed off whole in func and shift, with the drop in the
functional workload. The drop in the shift workload was run on its own,
because a run takes one workload.

.. code-block:: text

   SIGNOFF PASS keygen_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, goals, faults
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed        (func workload)
   PASS  power        3 of 3 items passed        (shift workload, 5 ns)
   PASS  ir           2 of 2 items passed        (shift workload)

Table 1 gives the tile's figures from the two runs.

.. table:: Table 1. Tile figures, R07

   ===========================  ==========================
   figure                       value
   ===========================  ==========================
   setup slack, func, SS        +21.7 ps
   hold slack, func, FF         +9.3 ps
   setup and hold, shift        +2,100.9 ps, +9.3 ps
   power, func workload, TT     4.58 mW
   power, shift workload, TT    0.61 mW
   static drop, func / shift    0.21% / 0.026% (limit 0.4%)
   router violations            0
   SLVT share                   8.6% of instances
   hold buffers                 4.53% of cell area
   utilization                  71.0%
   lines and branches           100% and 100%
   ===========================  ==========================

2 Top global route
==================

The first route of this run stopped in global routing with 21% of the die
over capacity and the worst spot at 576% at the west end of the east
column's middle row channel. The nets there were the west tiles' keys on
their way to the east zone and, beside them, the row select of the column
register and the BIST compare of the east SRAMs' read data. The column
register had been fenced as a 6 by 31.5 um block in the middle of its
channel, so its logic spilled into the row channel next to it. The changes
of Table 2 followed, each on the one before.

.. table:: Table 2. Global route of the top

   =====  ======================================================  ==============  ===========  ==========
   pass   change                                                  die over 100%   worst spot   congestion
   =====  ======================================================  ==============  ===========  ==========
   a      column register as a block in the middle of its         21%             576%         68,113
          channel, 10 um channels, 8 um south margin
   b      column register in a 2.16 um strip as tall as the       21%             474%         61,267
          rows, along the SRAM pins
   c      SRAM-to-tile channels 11.9 um, row channels 10.9 um,    17%             455%         54,635
          south margin 11 um (gap 12.2 um, over the limit)
   final  gap 11 um before rounding, widest space 11.95 um        15.1%           371%         37,786
   =====  ======================================================  ==============  ===========  ==========

The congestion figure is the router's total of overflowed tracks over all
layers. The widening is what the 12 um channel limit allows, and it is not
enough. A probe on a copy of the build with every channel and margin 4 um
wider than the limit allows (about 16 um, die about 351 x 265 um) gave 8.8%
of the die over capacity (congestion 18,282, worst spot 146%), and detailed
routing rested at 5,260 violations. The channel limit is therefore what
holds the route, and even 16 um channels do not close it alone. The hot spots that remain are the west ends of the east column's
row channels, the pin edges of both SRAM columns and the middle of the
north margin.

3 Top detailed route and GDS
============================

The global route was let through with its overflow, and detailed routing
was held to ten passes. The router stopped after its passes stopped
gaining, with 84,205 violations and nets left unrouted (110,081 in pass c).
The flow's extraction refuses a layout with that many shorts, so the final
stage wrote the DEF, netlist and database without a parasitics file, and
the GDS was merged from them. Timing of the flow on the extracted unclosed
route is given in Table 3. It rests on wires with shorts and opens, so it
is an estimate.

.. table:: Table 3. Top timing of the flow on the unclosed route

   ======  =================  =================  ================
   mode    setup, SS (ps)     hold, SS (ps)      hold, FF (ps)
   ======  =================  =================  ================
   func    -81.0              -34.9              -10.6
   mbist   -105.7             -34.9              -10.6
   shift   +591.0             +0.9               -7.9
   ======  =================  =================  ================

The worst functional setup path is the ``fld_valid`` port to the enable of
a port clock gate. The gate sits near the root of the tree, about 250 ps
ahead of the registers that count the port budget, so the enable has that
much less time than a register input.

4 Top checks of the project
===========================

Table 4 gives the project's own checks on the final top and tile netlists
and layouts.

.. table:: Table 4. Own checks on the final netlists and layouts

   ==================================  =======================================================  ======
   check                               result                                                   status
   ==================================  =======================================================  ======
   scan shift, top and tile netlists   40 of 40 chains pass, 1,518 test clock edges, seed 1     pass
   scan shift, tile netlist            5 of 5 chains pass                                       pass
   memory BIST, top netlist            all eight SRAMs pass, done at edge 1,284                 pass
   memory BIST with a planted fault    stuck-at and coupling fault in tile 5's SRAM, tile 5     pass
                                       fails and no other
   known outputs after reset           204 samples, no unknown control output                   pass
   chain balance                       40 chains of 692 to 694, spread 0.29%                    pass
   channel widths                      widest 11.95 um                                          pass
   SLVT share, top                     5.6% of instances                                        pass
   hold buffers, top                   14.62% of cell area (11,263 cells, 919 um2)              miss
   utilization, top rows               30.9%                                                    pass
   flat timing, routed top             no parasitics file of the top                            fails
   flat timing, estimated top wires    func and mbist setup -9.4 ps SS, hold -15.8 ps FF,       miss
                                       shift met (final top netlist with wires estimated from
                                       placement, routed tile with its parasitics)
   ==================================  =======================================================  ======

Each check was also run on a damaged input and failed there: two broken
chains in the tile, a planted SRAM fault, the AXI reset held off in the
reset check, a tile parasitics file with a net removed, and copies of the
layouts with SLVT cells, hold buffers, a wider die, a moved SRAM and an
unbalanced chain.

The hold buffers were counted by the endpoint they pad on the tree-stage
database: 2,802 feed key output ports, 2,423 the field port registers, 1,224
the scan inputs of the R2 banks and 846 the key egress registers, out of
about 9,700. The port budgets count from the register nearest the mean
clock arrival, and the port registers' own arrivals differ from it by more
than the budgets' zero minimum delay allows. Placing those registers' clock
at the mean arrival, rather than padding their data, is the fix to try.
A probe on a copy of the build, with hold left unrepaired after the tree and
after global routing, gave 14.9% of the die over capacity (congestion
38,510) against 15.1% with the buffers, so the hold buffers are not what
crowds the top's route.

5 Top sign-off
==============

The whole sign-off of ``keygen_top`` was run on this layout in all three
modes, with the drop in the functional workload. It fails. Its lines:

.. code-block:: text

   SIGNOFF FAIL keygen_top (not signed off): 17 passed; failed: mutants,
     equiv, rtl, routing, ir, drc, lvs, parasitics, slack, clocks,
     electrical, sdc
   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  crossings    7 of 7 items passed
   PASS  power        total 130.3 mW on the run test=workload, mode func
   FAIL  slack        setup/func/SS: -0.079623 ns, u_config_access.capture[1]
                        to u_east_column.g_word[3].g_byte[0].byte_data[5]
                      setup/mbist/SS: -0.08008 ns, bist_data[1] to
                        g_tile[3].u_memory.u_sram.u_macro/wd_in[33]
                      hold/func/FF: -0.010863 ns; hold/shift/FF: -0.012862 ns
   FAIL  lvs          285 shorts; 1 of 54960 nets open
   FAIL  drc          M4.S.2 3986, M5.S.2 3440, V6.S.1-2-3 1916 and six more
                        rules, in 170 of 850 windows
   FAIL  equiv        40 of 8528 macro inputs differ: g_tile[7].u_tile/scan_in[0]
                        and 39 more
   ERROR ir           power.sources: ['M9', 11.389, 12.665] lies on no wire
   FAIL  mutants      25 of 30 caught (at least 85%)

Three of the failures are not the layout's:

- ``ir`` read bump feed points written for the previous outline, because
  the bump file is generated and was not remade after the die grew. It was
  remade, and the drop was run again in both workloads (section 6).
- ``mutants`` ran on the bench before the last splitter phase was added.
  With it, the draw is caught 26 of 30 and 18 of 20 in control logic
  (bars 85% and 70%), in the continuous-integration run of this commit.
- ``equiv`` and ``rtl`` compare the tiles' ``scan_in`` pins, which the scan
  stitch rewires to the ends of the top segments. The sign-off can list
  inserted top ports only, so these 40 pins stand in ``signoff/pending`` as
  a tool row, and the scan shift simulation of the final netlists stands in
  for them.

The setup misses are wires across the unclosed layout. The capture enable
of the east column register now runs the whole height of the column, since
its bits stand in a strip as tall as the rows.

6 Top drop
==========

With the remade bump file, the functional drop of the top is 2.78% on VDD
and 2.38% on VSS against the top's 2.0%, both worst at clock buffers near
(172.9, 194.8) um, the north end of the middle gap, where the
``config_access`` and AXI fences stand. The grid alone at 1.25 times the
estimate gives 2.98% on VSS against 2.5% on the wider die, which has 17 VSS
bumps. In the shift workload (85.1 mW, almost all of it the SRAMs' fixed
5 mW each) the top's drop is 0.82% and passes.

7 What failed or was not checked
================================

- The top's detailed route does not close (84,205 violations and unrouted
  nets), so its timing, drop, DRC and LVS figures rest on an unclosed
  layout.
- No parasitics file of the top exists, so the flat timing of the routed
  top fails to run. The estimated figures above use wires estimated from
  the placement of the final top netlist.
- The top's hold buffers take 14.62% of its cell area against 7%.
- The global route of pass c had a middle gap of 12.2 um, over the limit,
  and its figures are kept only as a step.
