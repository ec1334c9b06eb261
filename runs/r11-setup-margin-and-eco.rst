==============================================
R11 Setup margin, a clean route and the ECO
==============================================

This run rebuilt the R10 floorplan with setup repaired against a margin and
took the result through the new ECO stage, the final stage and the sign-off
command. The top's detailed route closed for the first time: the route stage
ended with no router violation and every net connected, and the final stage
wrote the routed database's SPEF. The top is still not signed off; the
misses are listed in section 4.

1 Changes
=========

- ``SETUP_SLACK_MARGIN = 75`` (ps) for the repair after the tree and on the
  global route, because the R10 route came out 124.2 ps late on paths that
  met with no margin on the tree stage's estimates.
- The ECO stage (``make eco-top``, ``flow/top/eco.tcl``) between the route
  and final stages. It tabulates the hold slack of every hold cell in every
  mode at both corners, one corner a session, takes out the cells that the
  extracted routed layout does not need while keeping 15 ps, buffers the 20
  ``scan_out`` ports, and routes the touched nets again. Its hold, slew and
  load repair is left out, as section 3 gives.
- The repair after routing leaves slew and load alone (hook
  ``top_post_route.tcl``), after its slew step broke the closed R10 route.

2 Route stage
=============

Table 1 gives the route stage against R10.

.. table:: Table 1. R11 against R10, flow figures after the route stage

   ===========================  =============  =============
   figure                       R10            R11
   ===========================  =============  =============
   global route over capacity   7%, 142%       7%, 145%
   total overflow               5,104          4,663
   router violations            34             0
   setup, SS func and mbist     -124.2 ps      0.0 ps
   setup TNS, SS func           -3,172.8 ps    0
   hold, FF / SS                +5.2 / +7.7    +5.1 / +12.0
   hold cells                   4.92%          4.10%, 3,536
   ===========================  =============  =============

The global-route stage still inserted 2,227 hold buffers although it is asked
for setup only, because its repair mends hold as well. Its worst end was the
BIST controller's copy of the core reset (-92.3 ps on the estimates), which
the synchronizer on the raw ``clk`` pin launches ahead of the tree. Run R12
tried the synchronizers on the trees and was not kept.

3 ECO stage
===========

With its repair step, the ECO removed 423 hold cells, buffered the
``scan_out`` ports and repaired 39 nets over a slew limit. Routing the
repaired nets left 42 router violations at two crowded places, the gap by
bank 3 (x 164 to 167 um, y 69 to 72 um) and the west edge of tile 5 (x 220
to 222 um, y 180 to 187 um), where the route stage had none. Three rounds
that took the wires of the marked nets off and routed them again gave 34,
23 and then 30. A sign-off of that layout read 19 shorts at LVS, -1.2 ps
setup and 86 slew pins. The repair step was therefore left out: the removal
of the hold cells and the port buffers routed with no violation, and hold
stayed at +5.0 ps at FF.

.. table:: Table 2. ECO stage on the R11 route

   ===========================  ===============  ===============
   figure                       with repair      without repair
   ===========================  ===============  ===============
   hold cells removed           423              423
   port buffers                 20               20
   nets repaired for slew       39               0
   router violations            30               0
   hold cells left              3.69%            3.68%
   setup / hold, SS func        0.0 / +12.0 ps   0.0 / +12.0 ps
   hold, FF                     +5.0 ps          +5.0 ps
   ===========================  ===============  ===============

The stage runs in about 25 s of wall time at 8 threads without its repair,
plus six table sessions of 2 threads each.

4 Sign-off
==========

The whole sign-off of the R11 top ran once with the pending list of R09,
and a rebuild of the same commit on a fresh machine gave the same timing
and electrical lines (``--only timing``). Routing, DRC and LVS are clean on
the closed route. These lines remained:

.. code-block:: text

   fail setup/func/SS: -0.005623 ns (at least 0), u_config_access.copy_column$_DFFE_PP_/QN
        to u_config_access.data[78]$_DFFE_PP_/D; 4 of 24103 endpoints miss, by 0.01112 ns in all
   fail hold/shift/FF: -0.00416 ns (at least 0), scan_in[14] to
        u_key_egress.g_tile[3].g_slice[3].slice_data[2]$_DFF_P_/SI; 2 of 23545 endpoints miss
   fail slew/func/SS: 117 pins over; worst u_field_ingress.g_bank[2].g_slice[4].slice_data[22]$_DFF_P_/D
        0.7131 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst shift_pad25590/Y 26.99 fF (at most 23.04)

The drop in func is 2.45% on VDD against the top's 2.0% (VSS 1.81%), at a
clock buffer of ``config_access`` in the gap at (173.2, 101.3) um, and the
``test_clk`` phase divider is clocked 434 ps from the mean ``test_clk``
arrival against 125 ps. Table 3 compares the sign-off with R09.

.. table:: Table 3. Top sign-off, R09 against R11

   =========================  ======================  ======================
   figure                     R09                     R11
   =========================  ======================  ======================
   setup, SS func and mbist   -58.7 ps                -5.6 ps, 4 endpoints
   hold, FF shift             -0.8 ps                 -4.2 ps, 2 endpoints
   routing violations         15,861                  0
   LVS                        729 shorts              clean
   DRC                        2,752 markers           clean
   slew pins over, SS         55                      117
   IR, func, VDD              2.11%                   2.45%
   =========================  ======================  ======================

The slew misses are the field bits of banks 2 and 3, whose nets run up to
357 um from a buffer that placement put in the middle row channel at
x = 100 to 127 um, west of the gap where the branches to the two banks part.
The ECO's slew repair of such nets broke the closed route (section 3), so
they stay listed. R13 takes up the setup, hold and load misses.
