=================================================================
R21 Long nets on the upper layers, flat timing and drop analysis
=================================================================

This run took up three open items of the R18 layout: the 31 slew pins of the
top's sign-off, with a third attempt placed before detailed routing; the
flat-timing setup miss inside the tiles; and the gap between the project's
own drop analysis of the final layout and the sign-off's drop check. The
slew attempt failed in every variant and was taken out of the flow, so the
layout of record stays R18. The flat-timing and drop changes are in the
project's checks and ran on the R18 layout.

1 Slew misses: cause on the routed top
======================================

A script in a scratch session compared each long net's guides on the
global route of R18 with its wires on the final layout. Of the 388 nets
with over 150 um of wire, the median net's extracted slew was 1.08 times
its estimate on the global route, but the 30 nets over the limit read 1.1
to 9.3 times it. Fifteen nets were drawn 1.5 to 2.4 times as long as their
guides, and those traced put 30 to 110 um of wire on M2 and M3, where their
guides lay on M4 to M7. Table 1 gives four of them.

.. table:: Table 1. Guides and wires of four slew nets of R18, um

   ============  ====  ==============  ======================================  ======
   net           span  guides          wire by layer                           slew
   ============  ====  ==============  ======================================  ======
   ``net4621``   122   M6 60, M7 49    M2 28, M3 49, M4 33, M5 15, M6 23,      562 ps
                                       M7 117
   ``net4904``    77   M4 42, M6 34    M2 35, M3 42, M4 24, M5 11, M6 38,      489 ps
                                       M7 70
   ``net14442``  210   M3 44, M5 69,   M3 111, M4 18, M5 34, M6 54, M7 65      486 ps
                       M6 52, M7 96
   ``net5835``   135   M4 50, M6 29,   M2 28, M3 39, M4 32, M5 15, M6 24,      500 ps
                       M7 59           M7 123
   ============  ====  ==============  ======================================  ======

Every slew net is a two-pin net between buffers that timing repair put in.
The detours lie at the two places that the global route reports as its most
crowded, the middle gap at the row channel between tiles 1 and 2 (x 160 to
170 um, y 110 to 130 um) and the channel west of tile 4 at the row channel
below it (x 210 to 230 um, y 170 to 190 um), 139% of what detailed routing
can fill on R18.

2 Third attempt: routing layers of the long nets
================================================

The router takes a per-net layer range, which both the global and the
detailed router keep to. A hook on the route stage gave it to every signal
net whose pins span a set length or more, so that no long net could drop to
M2 and M3. Further trials added a length bound per net, and a slew repair
with a 20% margin after the setup repair on the global route. Each trial
ran the route stage from the tree stage's database of R18. Table 2 gives
them.

.. table:: Table 2. Trials on the route stage, from the R18 tree stage

   ===============================  =====  ==========  =================  ===================
   trial                            nets   buffers of  global route,      detailed route
                                           the repair  over 100%, worst
   ===============================  =====  ==========  =================  ===================
   R18, none                        0      0           7%, 139%           4, then 0 after ECO
   span 60 um, length at most       5,830  13,318      10%, 155%          not run
   1.5 times the span plus 20 um
   same, slew margin 20%            5,830  14,334      11%, 206%          not run
   span 60 um, slew margin 20%      5,830  15,230      16%, 2,382%        not run
   span 60 um                       5,830  3,992       8%, 144%           rested at 3,110
   span 60 um, two-pin nets only    4,382  4,253       8%, 146%           rested at 1,389
   span 100 um                      1,066  4,052       8%, 145%           66 after its route
                                                                          stage, 51 slew pins
   ===============================  =====  ==========  =================  ===================

The length bound made the setup repair on the global route insert 13,318
buffers, and the slew margin added 1,016 to 11,238 more, each of which
overflowed the die. With the layer range alone, the router's violations
gathered at the same two junctions (1,384 of 3,473 in the middle gap, 558
west of tile 4), on M4 and M6, so the long nets that left M2 and M3 took
the horizontal tracks there from the others. With the range held to nets of
100 um or more, the route stage ended at 66 violations, and the extracted
slew check of its database listed 51 pins, 959 ps worst on the same
``rebuffer14443/A`` (486 ps on R18): the kept nets detoured on the upper
layers instead. The trials ran at five threads in scratch folders. A run of
the last setting in the build folder at eight threads was stopped during
its detailed route, the hook and its settings were taken out of the flow,
and the R18 databases were put back.

This is the third attempt at these misses, after the ECO slew repair of R11
and the repeaters of R20. It confirms the cause: the horizontal tracks at
the two junctions. A further attempt would change the floorplan there (a
wider row channel between tiles 1 and 2 and between tiles 4 and 5, or other
places for the buffers that timing repair strings through them), which the
frozen outline and the 12 um channel limit leave little room for. The
``keygen_top:electrical`` row keeps the three attempts.

3 Flat timing
=============

The flat timing of R20 read -9.44 ps at SS on one path inside tiles 2, 3,
4 and 7. A scratch study of the session showed two causes:

- The router's timer by default times the inputs of a gate that carry one
  signal as switching together. Its delay report of ``_21181_`` in tile 3
  adds 9.188 ps for that, and 35.612 ps times 1.05 gives the tile-alone
  stage (37.39 ps), (35.612 + 9.188) times 1.05 the flat one (47.04 ps). At gates with tied inputs the model adds delay
  in every copy; at ``_21181_`` and ``_23990_`` it adds it in copies 2, 3,
  4 and 7 only, although the eight copies are identical, and what chose
  those copies was not found. The sign-off's timer has no such model.
- The flow's extraction of the tile gives its nets 2 to 5% more load than
  the sign-off's (1.097 against 1.072 fF at ``_21181_/Y``), 6.8 ps on the
  path.

The flat session now turns the model off (a setting in ``tools/``) and
reads the sign-off's SPEF of each level. On the R18 netlists it gives:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unannotated  partial  unconstrained
   func   slow        19.57       0.00      7.03      0.00            0        0              0
   func   fast       150.51       0.00      4.67      0.00            0        0              0
   shift  slow       601.15       0.00      7.03      0.00            0        0              4
   shift  fast       620.56       0.00      4.67      0.00            0        0              4
   mbist  slow        19.57       0.00      7.03      0.00            0        0              0
   mbist  fast       150.51       0.00      4.67      0.00            0        0              0
   flat timing: FAIL

The path of R20 reads +36.61 ps flat against the sign-off's +36.665 ps
(the sign-off's worst tile path is another one, at +21.65 ps). The check
still fails on the four flops of the core and AXI reset synchronizers in
shift, whose clocks the tester stops: ``set_max_delay`` to their D pins was
tried in a scratch session and the timer still lists them as unconstrained,
since a flop on a constant clock has no check. ``make flat-timing-bad``
still fails on the damaged tile parasitics, as it must.

4 Own drop analysis against the sign-off
========================================

A scratch study compared the own drop analysis of the final layout with the
sign-off's drop check. Layer and via resistances, feed points, the power of
each instance and the totals agree. Two things differ:

- The sign-off reports power at TT, and the own check divided it by the SS
  supply of 0.63 V, which drew 11% more current. The check now takes the
  currents and the drop's share at 0.70 V.
- The sign-off's grid model ties each M1 rail node to both neighbouring M2
  nodes half a step apart, so current runs along the rail through the vias,
  and the rails read about 1.5 times more conductive along their length
  than M1 and M2 in parallel (18.3 against 27.9 ohm/um). With every layer
  but M1, V1 and M2 made ideal, the sign-off reads 3.43 mV at ``_40066_``
  and the own analysis 4.99 mV. With M1 and M2 lowered 1.53 times, the own
  analysis reads 13.28 mV on VDD and 10.30 mV on VSS at workload power,
  against the sign-off's 13.07 mV and 9.95 mV.

The own analysis, which keeps the rails' resistance, is the stricter one and
stays as the check. Its lines on the R18 layout:

.. code-block:: text

   final_ir: VDD worst drop 18.92 mV, 2.70% of 0.70 V (limit 2.5%), at _40066_ (172.5300, 101.2500)
   final_ir: VSS worst drop 15.40 mV, 2.20% of 0.70 V (limit 2.5%), at clkbuf_leaf_45__12158_ (53.8920, 227.3400)
   final_ir: FAIL
   final_ir: VDD worst drop 13.57 mV, 1.94% of 0.70 V (limit 2.5%), at _40066_ (172.5300, 101.2500)
   final_ir: VSS worst drop 11.42 mV, 1.63% of 0.70 V (limit 2.5%), at clkbuf_leaf_45__12158_ (53.8920, 227.3400)
   final_ir: PASS

The functional VDD drop misses the top's 2.5% at ``_40066_`` in the middle
gap. Of its 18.9 mV, the M1 and M2 rails take about a third and the M5 and
M6 straps about another third. More straps in the middle gap would take
horizontal tracks from the junction that section 2 found short, so no grid
change was tried in this run. ``final-ir/top`` stays listed with these
figures.

5 Tool rows
===========

The top's ``rtl`` check ran once more (signoff 1.6d, ``--only rtl``) on the
R18 layout and failed on the same 40 tile ``scan_in`` pins as before ("40
of 8528 macro inputs differ from the RTL"). The ``equiv`` check, which
fails on the same list, was not run again.

6 Not done
==========

No sign-off ran in this run, since the layout of record is unchanged. The
scratch trials' databases were not kept. ``make signoff`` was not run from
a clean checkout.
