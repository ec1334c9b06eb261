=========================================
R14 and R15 M5 straps at the row ends
=========================================

These two trials rebuilt the top from its floorplan with one more M5 strap
pair in the channels between the macro columns, to lower the functional
drop that R13 left at 2.45% on VDD. Neither route closed, so neither was
taken into the flow, and the layout of record stays R13.

1 Cause
=======

The rows in a channel between two macro columns end 2 um from the macros.
In the gap, the regular M5 straps (5.4 um pitch) feed the rows at
x = 169.4 um (VDD) and 169.6 um (VSS) only, and the row ends at x = 173.4 um
by the east SRAMs hang 3.7 um out on the M1 and M2 rails. The worst drop
of R13, 17.1 mV, is the clock leaf buffer ``clkbuf_leaf_76__12158_`` at
(173.2, 101.3) um on such a row end, among the DATA registers of
``config_access``. The grid-only check's worst point lies at a row end of
the west SRAM-to-tile channel.

2 Trials
========

R14 placed a strap pair 0.3 um inside both row ends of each channel. R15
kept only the row ends that face an SRAM, because R14's router violations
stood at the east tiles' west pins, where a new pair at the tile edge took
pin-access tracks. Table 1 gives both against R13.

.. table:: Table 1. Channel straps against R13

   =====================================  ===========  ===========  ===========
   figure                                 R13          R14          R15
   =====================================  ===========  ===========  ===========
   grid alone, 1.25 x func, VDD / VSS     4.34/3.15%   2.47/2.00%   2.81/2.27%
   grid alone, 1.25 x shift, VDD / VSS    4.13/2.96%   2.28/1.72%   2.60/2.08%
   global route, share of die over        7%           7%           8%
   global route, most crowded             145%         143%         141%
   route stage, router violations         0            32           381, 442
   ECO output, router violations          0            30           not run
   ECO output, setup at SS (own timing)   -0.0 ps      -57.8 ps     -90.5 ps (flow)
   =====================================  ===========  ===========  ===========

R14's violations were shorts and cut spacing at the east tiles' west pins
(x = 219 to 221 um, at the row channels' junctions) and at the gap's west
row end by the middle row channel (x = 163.6 to 166.2 um, y = 117 to
124 um). The ECO's rounds that take the marked nets' wires off and route
them again left 30, and the detours cost 96 ps of setup before the
threshold-voltage swaps won back 38 ps of it. R15 did worse: its route stage's two router calls ended
at 381 and 442 violations with setup at -90.5 ps after routing, and the
run was stopped there, before the ECO.

3 Not done
==========

The sign-off drop was not measured on either trial, since neither layout
routed clean. A grid with the extra pairs and a floorplan that gives the
channels' pins more room was not tried.
