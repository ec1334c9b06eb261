======================
Static IR Drop Results
======================

The sign-off's ``ir`` check solves the static drop of VDD and VSS with ideal
supplies, from the instance power that its ``power`` check finds for one
workload at the TT corner, where the supply is 0.70 V. The functional
workload is the sustained run with random fields and every tile keying
(``test=workload``, mode func). The shift workload is the chain simulation
(``test=shift``, mode shift), run with ``--only power,ir -D
power_run=test=shift -D power_mode=shift``, and for the tile with
``+period_ns=5`` as well. The tile's rails are fed at its nine M6 pin shapes
of each net, the top's at the M9 points under its bumps (144 for VDD and 136
for VSS). The limits at workload power are 0.4% per rail in the tile and
2.0% in the top (specification, section 13).

1 Results
=========

Table 1 gives the figures of each run as the sign-off reports them. The
top's runs are of layout R25: the functional one is its whole sign-off in
``make signoff``, the shift one ``--only power,ir`` with the tile's own
sign-off run beside it, so that each tile counts with its power. The tile's
are of R13, whose tile R25 keeps. Percentages are of 0.70 V.

.. table:: Table 1. Static drop by level and workload, TT

   =====  ========  =================  =========  ===================  =================  =====  =================
   level  workload  sign-off run       power      VDD drop             VSS drop           limit  ``ir`` check
   =====  ========  =================  =========  ===================  =================  =====  =================
   tile   func      ``tile.full``      4.582 mW   0.19471%, 1.36 mV    0.20657%, 1.45 mV  0.4%   PASS
   tile   shift     ``tile.ir_shift``  0.6075 mW  0.025429%, 0.178 mV  0.026%, 0.182 mV   0.4%   PASS
   top    func      ``top.full``       128.9 mW   1.8387%, 12.9 mV     1.7477%, 12.2 mV   2.0%   PASS
   top    shift     ``top.ir_shift``   111.6 mW   1.367%, 9.57 mV      1.276%, 8.93 mV    2.0%   PASS
   =====  ========  =================  =========  ===================  =================  =====  =================

The top's worst nodes are the same in both workloads: a clock buffer of
group A in the middle gap on VDD, at (166.5, 144.5) um just above the
``config_access`` fence, and a gate at the east end of a row in the
SRAM-to-tile channel of tile 3 on VSS, at (53.8, 54.0) um, 4.2 um of rail
past the last M5 pair. On R23 the worst VSS node was a leaf clock buffer in
the word-register strip of SRAM 2 at (48.6, 57.8) um (1.40%). The top's
power counts each tile with the 4.582 mW of the tile's functional run, in
shift as well, and the SRAM's power comes from its Liberty model alone, so
the top's power and drop are estimates, as the sign-off notes.

2 Report lines and maps
=======================

The maps are drawn by ``make drop-maps`` from each run's voltage files, with
``DROP_MAP_SIGNOFF`` set to the folder of the sign-off runs. Each shows the
worst drop in each bin (0.74 um in the tile, 2.34 um in the top) on a scale
from 0 to the map's own worst drop, grey where no node lies, and a ring at
the worst node. The top's voltage files list each tile and SRAM as a single
node, so they stand grey with one dot. The scale differs from map to map.

2.1 Tile, functional workload
-----------------------------

Sign-off run ``tile.full``, lines of its log:

::

   PASS  power        3 of 3 items passed, 644 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 659 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6

and items of its report:

::

   total     pass  4.582 mW on the run test=workload, mode func, corner TT
   drop/VDD  pass  0.19471 % (at most 0.4), 1.36 mV at input289 (0.783, 30.51)
   drop/VSS  pass  0.20657 % (at most 0.4), 1.45 mV at clkbuf_leaf_0__02714_ (1.404, 30.24)

The worst VDD node is shared by four nodes and the worst VSS node by five, in
the same row at the tile's west edge. Fill, tap and edge cells share them,
and the map names the first logic cell among them, which is the one that the
sign-off names.

.. figure:: images/ir_tile_func_VDD.png

   Tile, functional workload, VDD, from sign-off run ``tile.full``

.. figure:: images/ir_tile_func_VSS.png

   Tile, functional workload, VSS, from sign-off run ``tile.full``

2.2 Tile, shift workload
------------------------

Sign-off run ``tile.ir_shift``, lines of its log:

::

   PASS  power        3 of 3 items passed, 932 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 959 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6

and items of its report:

::

   total       pass  0.6075 mW on the run test=shift +period_ns=5, mode shift, corner TT
   period/clk  pass  the workload test=shift +period_ns=5 runs clk at 4.9999 ns, and the mode shift signs it off at 5 ns
   drop/VDD    pass  0.025429 % (at most 0.4), 0.178 mV at hold4037 (1.053, 30.51)
   drop/VSS    pass  0.026 % (at most 0.4), 0.182 mV at clkbuf_leaf_0__02714_ (1.404, 30.24)

The worst nodes lie in the same row at the west edge as in func, shared by
six nodes on VDD and seven on VSS, and the map names the same instances as
the sign-off.

.. figure:: images/ir_tile_shift_VDD.png

   Tile, shift workload, VDD, from sign-off run ``tile.ir_shift``

.. figure:: images/ir_tile_shift_VSS.png

   Tile, shift workload, VSS, from sign-off run ``tile.ir_shift``

2.3 Top, functional workload
----------------------------

Sign-off run ``top.full`` (R25), lines of its log:

::

   PASS  power        5 of 5 items passed, 514 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each keygen_tile counts with the 4.582 mW of its own run
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 735 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 136 points of power.sources

and items of its report:

::

   total     pass  128.9 mW on the run test=workload, mode func, corner TT
   drop/VDD  pass  1.8387 % (at most 2), 12.9 mV at clkbuf_4_1_0__12190_ (166.482, 144.45)
   drop/VSS  pass  1.7477 % (at most 2), 12.2 mV at _35194_ (53.784, 54)

.. figure:: images/ir_top_func_VDD.png

   Top, functional workload, VDD, from sign-off run ``top.full`` (R25)

.. figure:: images/ir_top_func_VSS.png

   Top, functional workload, VSS, from sign-off run ``top.full`` (R25)

2.4 Top, shift workload
-----------------------

Sign-off run ``top.ir_shift`` (R25), with the same log lines as in func and
these items of its report:

::

   total       pass  111.6 mW on the run test=shift, mode shift, corner TT
   period/clk  pass  the workload test=shift runs clk at 0.714 ns, and the mode shift signs it off at 0.714 ns
   drop/VDD    pass  1.367 % (at most 2), 9.57 mV at clkbuf_4_1_0__12190_ (166.482, 144.45)
   drop/VSS    pass  1.276 % (at most 2), 8.93 mV at _35194_ (53.784, 54)

The shift bench runs ``clk`` at 0.714 ns, although the chip holds ``clk``
still in shift, and each tile counts with its functional power, so these
figures hold more than the shift mode draws.

.. figure:: images/ir_top_shift_VDD.png

   Top, shift workload, VDD, from sign-off run ``top.ir_shift`` (R25)

.. figure:: images/ir_top_shift_VSS.png

   Top, shift workload, VSS, from sign-off run ``top.ir_shift`` (R25)

3 Not done
==========

The sign-off runs its drop check at TT only, at workload power. No run at
1.25 times the power was made, and the limits of Table 1 are the
specification's split at workload power. The maps show the drop at the cell
supply pins that the voltage files list, not on the grid between them.
