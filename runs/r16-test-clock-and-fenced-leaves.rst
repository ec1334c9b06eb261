==================================================
R16 to R18 Test clock registers and fenced leaves
==================================================

These three runs rebuilt the top from its clock tree stage, on R13's
placement and tile, to close two misses of R13 at their cause: the port
skew of the ``test_clk`` phase divider and the functional drop on VDD. R18
closed both and routed clean through the ECO stage. It is the layout of
record from here on.

1 Causes
========

The tree builder balances every branch of a clock against the branches
behind a divider or gate. In R13 it therefore put a string of 25 BUFx12f
ahead of the 20 scan-out channel flops and the test reset synchronizer, to
bring them level with the shift trees behind the phase divider. The divider
itself hung from the first buffer, so it stood 434 ps from the mean arrival
of the 22 ``test_clk`` port registers at SS, against 125 ps.

The worst drop of R13 (2.45% on VDD at ``clkbuf_leaf_76__12158_``) lay in
the row just below the fence of ``config_access`` (y = 101.25 um), which
held twelve clock buffers of that fence's registers within 8 um, and no
other row of the gap passed 1.9%. The tree's buffers join no fence, so
legalizing keeps them out of every fence, and the buffers of a fenced
cluster pile up in the first row past its edge. The fence spans y = 101.6
to 144.4 um, and the second worst row of the gap (1.90%) was the one at its
top edge. The rows along the word register fences came next (1.94% and
1.91%), at their edges too.

2 Changes and runs
==================

Table 1 gives the three runs. Each started from R13's placement.

.. table:: Table 1. Runs from the clock tree stage

   ===  ==========================================  ===============================================
   run  clock tree stage                            outcome
   ===  ==========================================  ===============================================
   R16  ``test_clk`` registers fed from the         route stage 20 router violations, at the gap's
        divider's clock net (27 buffers removed)    west end by the middle row channel; ECO not
                                                    closed (below)
   R17  R16, and every clock buffer whose loads     4,303 hold cells after the route became 6,390
        all stand in one fence joined to it,        (7.1% of the cell area), hold -26.5 ps at SS;
        at the middle of its loads                  ECO output 26 router violations; stopped
   R18  R16, and leaf buffers alone joined to       route stage 4 router violations, ECO output 0;
        their fence                                 closed, sign-off below
   ===  ==========================================  ===============================================

In R17 the upper levels of the trees moved as well, which changed the trees'
skew and doubled the hold padding. R18 moves only the 617 leaf buffers, so
the branches above them stay as the tree builder balanced them.

The ECO's violation rounds were changed as well. On R16 the nets named in
the router's markers, routed again alone, went from 23 to 42 violations.
Taking off as well the nets of the cells within 1 um of a marker first
took every net of a tile whose origin lay near a marker (1,214 nets): the
router then closed to 0, but setup fell to -32.6 ps on config_access's copy
paths. With cells alone (170 nets) it went from 23 to 55. The rounds now take
the named nets and those of the standard cells within a margin that grows
by 1 um a round, and leave the wires of neighbours with less than 60 ps of
setup. On R18 the removal of hold cells left one violation, and the first
round (2 nets) closed it.

The ECO stage of R18 printed:

.. code-block:: text

   eco: input 4359 hold cells, 326.2 um2, 4.73% of the cell area; router violations 4
   eco: removed 829 hold cells; 3530 hold cells, 272.5 um2, 3.98% of the cell area (11 s)
   eco: removal routed: router violations 1, routed 1
   eco: violation round 1, wires of 2 nets taken off: router violations 0, routed 1 (394 s)
   eco: 2 cells to SLVT, 581 to RVT: setup/hold ps: func_slow 21.1/7.4, func_fast 152.8/5.1,
        shift_slow 583.8/7.4, shift_fast 618.6/5.1, mbist_slow 21.1/7.4, mbist_fast 152.8/5.1 (398 s)
   eco: output 3530 hold cells, 272.5 um2, 3.98% of the cell area; router violations 0

The continuous integration's flow check now reads the ECO stage's output
(router count, routed state and timing) in place of the route stage's, since
the ECO is the last stage that routes.

3 Sign-off
==========

The whole sign-off of the top ran on R18 (``signoff run
signoff/keygen_top.toml``) beside the R13 tile, whose own run was copied in
for the drop and levels checks, which were run again with it (``--only
power,ir,levels``) and in the shift workload. Table 2 gives the figures
against R13.

.. table:: Table 2. Top sign-off, R13 against R18

   ==================================  =====================  =====================
   figure                              R13                    R18
   ==================================  =====================  =====================
   setup, SS, func / mbist             +7.5 ps / +3.0 ps      +25.1 ps / +23.2 ps
   setup, SS, shift                    +455.8 ps              +601.3 ps
   hold, FF, every mode                +3.5 ps                +4.7 ps
   hold, SS, every mode                +13.4 ps               +7.0 ps
   ``test_clk`` divider port skew, SS  434 ps                 56 ps (limit 125)
   slew, pins over at SS               118 (713 ps)           31 (563 ps)
   routing, DRC, LVS                   clean                  clean
   drop, func, VDD / VSS               2.45% / 1.81%          1.87% / 1.42%
   drop, shift, VDD / VSS              1.74% / 1.27%          1.34% / 1.14%
   SLVT share                          7.2%                   10.1% (4,875 of 48,056)
   hold cells                          3.68%                  3.98% (3,530 cells)
   cell area                           6,711 um2              6,849 um2
   ==================================  =====================  =====================

The first whole run failed ``clocks`` and ``ir`` only on their rows in the
list of open items, which nothing failed any more, and the rows were taken
out. Its ``levels`` and ``record`` checks failed because the tile's own run
was not beside it; the drop run above had it. Lines of the report:

.. code-block:: text

   pass port_skew/shift/SS/test_clk: 0.056117 ns (at most 0.125), u_test_controller.phase$_DFF_P_/CLK
        at 0.0506, mean 0.1067; 0 of 22 port registers over
   pass drop/VDD: 1.8674 % (at most 2), 13.1 mV at _40066_ (172.53, 101.25)
   fail slew/func/SS: 31 pins over; worst rebuffer4622/A 0.5634 ns (at most 0.32)
   fail input_delay/shift: test_rst_n: no [[timing.port]] gives input_ns

The remaining slew misses are on nets whose last stretch crosses an east
tile, where no repeater can stand (the west tiles' keys to ``key_egress``
and field bits into tile 4), and on field bits of banks 2 and 3.

The project's own checks on R18: the scan shift simulation passes through
all 40 chains (1,606 edges), BIST passes on all eight SRAMs, the four-state
check passes, chains are 735 to 738 flops (0.41%), the floorplan check
passes, and flat timing reads -9.44 ps at SS in func and mbist on the same
path inside tile 7 as on R13, hold +7.38 ps at SS and +5.10 ps at FF.

4 Not done
==========

The slew misses were not worked on in these runs. The grid-only drop
check at 1.25 times the estimate reads the floorplan's grid, which these
runs did not change, so its figures stand as in R13.
