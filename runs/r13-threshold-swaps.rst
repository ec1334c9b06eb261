==========================================
R13 Threshold-voltage swaps in the ECO
==========================================

This run took the closed R11 route through a new step of the ECO stage,
which mends the last setup and hold misses by changing cells' threshold
voltage, and gives the one overloaded shift pad a twin. The route stage is
R11's, rebuilt from the same commit on a fresh machine with the same
figures (no router violation, 7% of the die over capacity at global route).
Setup and hold now pass at sign-off in every mode at both corners, and the
load limit passes. Slew, the ``test_clk`` divider, the drop and the tool
rows remain open.

1 Cause
=======

Sign-off read the R11 top 5.6 ps short of setup at SS in func and mbist on
four DATA registers of ``config_access`` and 4.2 ps short of hold at FF in
shift on ``scan_in[14]``, where the ECO's own timing showed 0.0 ps and
+5.0 ps. A pad of the shift channel selects (``shift_pad25590``, HB4xp67)
drove 27.0 fF against its 23.04 fF limit. Repairs that add or resize cells
must route again, and on R11 such repairs broke the closed route at two
crowded spots, so the step keeps to changes that need no new wires.

2 Changes
=========

- An LVT cell on a setup path with less than 15 ps at SS becomes SLVT when
  hold at FF keeps 20 ps at its output, and an LVT cell on a hold path with
  less than 15 ps at FF becomes RVT when setup keeps 60 ps. The targets lie
  above zero because sign-off read R11 up to 9 ps worse than the ECO's
  timing. Cells of the three flavors share footprint and pins.
- An HB delay cell over its load limit gets a twin of the same master on
  the same input, which takes the eastern half of the loads. Swapping the
  pad for a BUFx4 of the same width was tried first: it cost the scan
  channel registers 64 ps of hold at FF (-59.1 ps in the ECO's timing), and
  the RVT swaps won back only 40 ps of it.

The ECO stage printed:

.. code-block:: text

   eco: 1 delay cells over their load limit given a twin (17 s)
   eco: repairs routed: router violations 0, routed 1 (19 s)
   eco: 18 cells to SLVT, 654 to RVT: setup/hold ps: func_slow -0.0/12.0, func_fast 147.7/5.0,
        shift_slow 433.1/12.0, shift_fast 615.1/5.0, mbist_slow -0.0/12.0, mbist_fast 147.7/5.0
   eco: output 3114 hold cells, 247.2 um2, 3.68% of the cell area; router violations 0

The ECO's worst setup of -0.0 ps is a lockup latch that borrows time
(``scan_lockup_b4``); sign-off times it as met.

3 Sign-off
==========

The tile, rebuilt from the same commit, gives SIGNOFF PASS in its whole
sign-off with setup +21.7 ps and hold +9.3 ps, as in R07. Table 1 gives the
top's sign-off of R13 against R11, from the whole sign-off of
the top (``signoff run signoff/keygen_top.toml``) on this layout.

.. table:: Table 1. Top sign-off, R11 against R13

   ============================  =====================  =====================
   figure                        R11                    R13
   ============================  =====================  =====================
   setup, SS, func / mbist       -5.6 ps / -5.6 ps      +7.5 ps / +3.0 ps
   setup, SS, shift              +591.3 ps              +455.8 ps
   hold, FF, every mode          -4.2 ps (shift)        +3.5 ps
   hold, SS, every mode          +13.4 ps               +13.4 ps
   load, pins over               1                      0
   slew, pins over at SS         117                    118
   routing, DRC, LVS             clean                  clean
   drop, func, VDD               2.45%                  2.45%
   SLVT share                    7.2%                   7.2% (3,454 of 47,648)
   hold cells                    3.68%                  3.68% (3,114 cells)
   ============================  =====================  =====================

The remaining lines are listed in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 118 pins over; worst u_field_ingress.g_bank[2].g_slice[4].slice_data[22]$_DFF_P_/D
        0.7131 ns (at most 0.32)
   fail port_skew/shift/SS/test_clk: 0.43423 ns (at most 0.125), u_test_controller.phase$_DFF_P_/CLK
        at 0.04704, mean 0.4813; 1 of 22 port registers over
   fail drop/VDD: 2.4463 % (at most 2), 17.1 mV at clkbuf_leaf_76__12158_ (173.151, 101.25)
   fail input_delay/shift: test_rst_n: no [[timing.port]] gives input_ns

The 118th slew pin is one more field bit behind the same middle-channel
buffers as in R11; the swaps to RVT slow a few drivers there.

4 Not done
==========

The slew misses need a buffer where each field bit's branches to banks 2
and 3 part, which is the gap by ``config_access``, the global route's most
crowded spot (145% in R11). No such run was made. The drop at the gap's
clock buffers needs more M5 and M7 straps in the same gap, which takes
routing tracks there, and was not tried either.
