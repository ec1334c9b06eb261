=========================================
R12 Reset synchronizers on the clock trees
=========================================

This run tried one change on top of R11 and was not kept. The core and AXI
reset synchronizers sit on the raw ``clk`` and ``axi_clk`` pins, ahead of the
clock muxes, so they launch at the root of the trees while the zone copies of
the reset capture at the leaves. On the R11 global route that hold gap was
92 ps at the BIST controller's copy (``bist_rst_n``), and the global-route
stage padded it and 1,176 other ends with 2,227 hold buffers.

1 Change
========

The two synchronizers were clocked from the group-A and AXI clock muxes'
outputs, so that the tree builder balances them with the copies. The
specification and the shift constraints were changed to match. The top was
rebuilt from synthesis at 8 threads.

2 Result
========

Table 1 gives the route stage's figures against R11.

.. table:: Table 1. R12 against R11, flow figures after the route stage

   ==================================  =============  =============
   figure                              R11            R12
   ==================================  =============  =============
   hold buffers of the global route    2,227          783
   global route over capacity          7%, 145%       8%, 147%
   total overflow                      4,663          3,167
   router violations, first call       38             494
   setup, SS func                      met            -30.7 ps
   hold, SS                            +12.0 ps       -2.1 ps
   ==================================  =============  =============

The hold padding fell as expected, but the detailed route did not come down
below 494 violations and timing missed. The cause was not read in the time
left: the placement differs everywhere from R11's once synthesis changes, so
the router's result cannot be laid on the change alone. The change was
reverted and R11 is the layout of record. The database is kept outside the
repository for the next reading.
