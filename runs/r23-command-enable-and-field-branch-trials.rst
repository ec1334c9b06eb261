=============================================================
R23 Command enable, east field branch trials and a new layout
=============================================================

A read command waiting behind headers as ``mbist_mode`` rose under the three
resets loaded the last header's word into DATA and every word register.
The mend in ``config_access`` changed the top netlist, so the top was laid
out again. Three trials at re-driving the east field branches ahead of the
global route were made on the way and failed, and the layout of record
needed two changes of the flow that the new netlist showed. R23 is the
layout of record from here on. The tile is the same as in R13.

1 The fault
===========

``field_ingress`` clears ``port_valid`` at the edge that samples
``mbist_mode`` high, so a waiting read ran in the next cycle, one edge
before the zone reset took effect. The SRAM's inputs were then the BIST's,
and the word register captured the SRAM's read port, which still held the
last header's read. The testbench's new ``mode_change`` test raises
``mbist_mode`` at edges 0 to 5 of the resets, and ``test_mode`` once, with
the read pending. On the RTL before the mend it failed at edges 0 and 1 on
every seed:

.. code-block:: text

   BENCH FAIL 459.816 ns: mode_change: mbist_mode first sampled high at edge 0 of the three
     resets (edge 0 = clk edge 503, rst_n first sampled low), read of tile 3 profile 12 pending
     behind headers of profile 40; DATA 0 to 7 read HHHHHHHH, expected SSSSSSSS or LLLLLLLL
   BENCH FAIL 2 failures in mode_change

A command now runs only where the SRAM takes commands (zone reset released,
``test_mode`` and ``mbist_mode`` low), so it stays pending and the core reset
drops it. A write met the same way had been counted as done with nothing
written. Every bench test passes after the mend, and the mutants give the
same four survivors as R22.

2 Trials on the east field branches
===================================

R22 had 66 of its 103 slew pins on the D pins of the east R2 banks, each on
a three-pin net whose last repair buffer stood up to 70 um west of the gap.
Each trial gave the two branches of a bit drivers of their own. Table 1
gives them; each ran at eight threads and was stopped.

.. table:: Table 1. Trials on the east field branches

   ============================  ================  ==================  ===========================
   trial                         cells added       global route,       detailed route
                                                   over 100%, worst
   ============================  ================  ==================  ===========================
   R22, none                     0                 6.7%, 142%          0 after the ECO stage
   a. a driver a bank in the     1,024 BUFx3 in    9.7%, 242%          not run
   config_access fence           the fence (72%)
   b. repeaters where each       352 at the gap,   7.5%, 143%          131 at the middle junction,
   crossing meets the gap        311 halfway                           then 46 to 803 in the
                                                                       post-route repair
   c. as b, kept off the         352 and 311       7.4%, 142%          55, and 68 to 209 in the
   fence's rows (0599432)                                              ECO's first round
   ============================  ================  ==================  ===========================

Trial a put the drivers at the middle junction, but the field bits cross
the west column in all five channels, so the bits of the other channels ran
along the gap to the junction and back: the vertical overflow on M3 rose
from 111 to 8,675 tracks and the wire length by 111 mm. Trials b and c
placed a BUFx6f repeater for each bank input 60 um or more from its driver
on the gap's west side, level with its crossing, and one more halfway
along a branch over 90 um. The global route barely changed, but each time
the detailed route did not close at the junction of the middle channel
with the gap (x 163 to 167 um, y 117 to 128 um), the die's most crowded
place. The script stands at commit 0599432 and was taken out of the flow.

3 The layout of record
======================

A probe of the mended RTL with the R22 flow, at seven threads in a
scratch clone, closed its route, but the sign-off's electrical check found
111 pins over the slew limit, 3.06 ns worst. One inverter of ``test_mode``
drove 21 SRAM enable gates across the die. The layout holds ``test_mode`` at
0 by case analysis, so its cone is constant to the estimates, which give it
no wire, and to every repair. The placement stage now repairs that cone
with the case analysis taken off (14 buffers on 3 nets in R23).

The route stage then left 9 router violations, the clock gate of field port
slice 1 4.2 ps short of setup and key outputs 5.5 ps short of hold at FF.
The ECO stage's repair step now runs with its slew and load part left out:
hold repair, then sizing alone on setup ends that still miss.

.. code-block:: text

   eco: input setup/hold ps: func_slow -4.1/15.6, func_fast 145.3/-5.5, ...
   eco: repair_timing -hold -hold_margin 5: ... func_fast 145.3/5.2 ...
   eco: setup sizing in 2 scenes that miss: setup/hold ps: func_slow -0.0/15.6, ...
   eco: output 3925 hold cells, 292.8 um2, 4.22% of the cell area; router violations 0
   eco: output setup/hold ps: func_slow -0.0/15.6, func_fast 119.2/5.5, shift_slow 412.0/15.6,
     shift_fast 618.8/5.5, mbist_slow -0.0/15.6, mbist_fast 119.2/5.5

4 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on this layout in the
working checkout, whose build folder held every stage, so it rebuilt
nothing and ran the sign-offs and the own checks. It printed:

.. code-block:: text

   keygen_tile           PASS         SIGNOFF PASS keygen_tile: 27 passed
   keygen_top            OPEN-listed  SIGNOFF OPEN keygen_top (not signed off): 26 passed;
                                      open: equiv, rtl, electrical
   ...
   flat-timing/top       PASS
   scan-description/top  PASS
   grid-ir/top           OPEN-listed  exit 2, listed in signoff/pending
   grid-ir-shift/top     OPEN-listed  exit 2, listed in signoff/pending
   final-ir/top          PASS
   final-ir-shift/top    PASS
   signoff summary: PASS, 17 checks passed or listed

The sdc check now passes with the budget of ``test_rst_n`` that the locked
limits give (31 of 31 items), so its two pending rows were taken out. The
top's drop in the shift workload ran after it (``signoff run
signoff/keygen_top.toml --only power,ir -D power_run=test=shift -D
power_mode=shift``), and the maps of both top runs were drawn again
(``make drop-maps-top``). Table 2 gives the top's figures against R22.

.. table:: Table 2. Top sign-off, R22 against R23

   ===================================  ==========================  ==========================
   figure                               R22                         R23
   ===================================  ==========================  ==========================
   setup, SS, func and mbist            0.0 ps (lockup latch),      0.0 ps (lockup latch),
                                        +19.3 ps at a flop or gate  +22.7 ps at a flop or gate
   setup, SS, shift                     +531.1 ps                   +421.2 ps
   hold, FF / SS, every mode            +5.9 ps / +13.5 ps          +5.5 ps / +14.1 ps
   slew pins over the limit, SS         103 (883 ps)                125 (786 ps)
   static drop, func, VDD / VSS         1.68% / 1.65%               1.60% / 1.40%
   static drop, shift, VDD / VSS        1.24% / 1.17%               1.35% / 1.14%
   own drop at 1.25 x, func, VDD / VSS  2.47% / 2.28%               2.19% / 1.89%
   power, func / shift, TT              128.47 / 111.2 mW           128.79 / 111.5 mW
   cell area                            6,833 um2                   6,944 um2
   hold cells, share of cell area       5.36%                       4.22%
   ===================================  ==========================  ==========================

Of the 125 slew pins, 71 are D pins of the east R2 banks, most on field-bus
nets driven from west of the gap (26 three-pin nets to both banks, 22 with
one bank and a repair buffer), and 44 are inputs of repair buffers. The
setup slack of the paths through them was not measured on this layout.

5 Not run
=========

The tile was not signed off in the shift workload's drop again: it is the
same layout as R13 (0.026%). The grid-only drop estimate moved from 4.33%
to 4.49% on VDD in func, with the registers that spread its top power. The
probe of section 3 ran at seven threads in a scratch clone of commit
1b607f9, so its figures are not those of a build at the default eight. The trials of section 2 ran in the build folder and
were stopped, so no sign-off ran on them.

The continuous integration's ``.ci/run`` ran once, from a fresh clone of
commit a33dc4f with an empty home folder, and passed in 36 minutes. Its ECO
stage printed the same output lines as the build of this run.
