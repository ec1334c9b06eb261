=========================================================
R20 Slew repeaters in the ECO, flat timing, final drop
=========================================================

This run took up two open items of the R18 layout on a rebuild of commit
94addb3 on a new machine: the 31 slew pins of the top's sign-off, with
repeaters added by the ECO stage, and the flat-timing setup miss inside the
tiles, by timing its path alone and flat. The rebuild from an empty build
folder printed the ECO lines of R18 and the same flat-timing figures, so it
reproduces the layout of record. Neither item was closed, and the layout of
record stays R18. The run also added the project's own drop check of the
final layout at 1.25 times its power (section 4), and ran the whole
sign-off of both levels on the R18 rebuild (section 5).

1 Slew misses on the routed top
===============================

The ECO stage's own timing lists 35 pins over the 320 ps limit at SS, where
sign-off lists 31. A script in a scratch session traced each of them to its
driver and loads on the final database. Every one is a single wire of 130 to
290 um with one or two loads, driven by a buffer that timing repair placed,
and every path through them has 78 ps of setup slack or more. Table 1
gives the five worst.

.. table:: Table 1. Worst slew pins of R18, ECO timing at SS

   ==================  ======  ==========  ====================  ==================  =======
   load pin            slew    wire        driver, place (um)    load place (um)     setup
   ==================  ======  ==========  ====================  ==================  =======
   ``rebuffer4622/A``  562 ps  265 um      BUFx6f, (168, 176)    (240, 126)          +96 ps
   ``rebuffer3646/A``  521 ps  208 um      BUFx8, (195, 184)     (275, 184)          +122 ps
   ``rebuffer4935/A``  518 ps  215 um      BUFx6f, (195, 180)    (271, 179)          +137 ps
   ``rebuffer3852/A``  504 ps  232 um      BUFx12f, (167, 188)   (270, 184)          +159 ps
   ``rebuffer5836/A``  500 ps  262 um      BUFx10, (155, 66)     (236, 120)          +117 ps
   ==================  ======  ==========  ====================  ==================  =======

The wires are two to three times their Manhattan length. The shapes of four
of them were listed. ``net4621`` (the first row) leaves its driver in the
middle gap on M5 and M6, turns north in the channel west of tile 4 and
comes back south on M7 at x = 224.7 um from y = 239.7 to 126.3 um, over
tiles 4 and 5, to reach a load 50 um south of its driver. ``net3645`` and
``net4934`` run east in the row channel between tiles 4 and 5 and make the
same loop through the channel west of tile 4 on their way. The route
stage's congestion report has its second largest group of over-capacity
gcells there, 303 horizontal entries at x = 220 to 230 um and y = 170 to
190 um, after the middle row channel west of the gap (465 entries at x =
140 to 170 um, y = 110 to 130 um). At the global route 13 pins were over
the limit, three of them among these 35, so most of the misses came with
the detailed route's detours.
Upsizing the drivers cannot cure them, since a BUFx16f on a 289 um wire
(``net14442``) still gives 486 ps.

2 Repeaters in the ECO stage
============================

The ECO stage gained a step that puts a repeater (BUFx6f) ahead of each
load over the slew limit, halfway from its driver, where the path has
60 ps of setup slack, so that each half is some 150 um at most. The new
cells are legalized with the others and routed with the stage's
incremental route and violation rounds. Its lines:

.. code-block:: text

   eco: 34 repeaters on loads over the slew limit; 0 left:  (932 s)
   eco: repairs routed: router violations 36, routed 1 (1325 s)
   eco: repairs routed: setup/hold ps: func_slow 9.8/7.5, ...
   eco: violation round 1, wires of 155 nets taken off: router violations 28, routed 1 (1743 s)
   eco: violation round 1, wires of 155 nets taken off: setup/hold ps: func_slow -152.5/7.5, ...
   eco: violation round 2, wires of 365 nets taken off: router violations 62, routed 1 (2142 s)

The repeaters themselves cost under 1 ps of setup. The violation rounds,
which route the nets at the router's markers again together with those of
their neighbours, drew some of them on long detours: setup fell 163 ps
below the stage's input, and the second round doubled the violations. The run was stopped there, and
the step is left out of the flow (``TOP_ECO_SLEW_REPEATERS`` at 0 in
``flow/top/top.mk``). The slew count after the repeaters was not printed
and not timed by sign-off.

This is the second attempt at these misses after the ECO's slew repair on
R11, which also left router violations that its rounds did not close. Both
add cells in the crowded channels of a closed route. The cause lies in the
track supply at the channel west of tile 4 and in the middle row channel,
so a third attempt belongs before detailed routing (repeaters placed with
the field bus and key trunks, or a row channel with more horizontal
tracks), which this run did not try.

3 Flat timing inside the tiles
==============================

Flat timing reads -9.44 ps at SS in func on the same path in tiles 2, 3, 4
and 7, from ``u_config`` ``value[5]`` to the output register
``key_data[215]``. The tile's own sign-off reads +21.7 ps on that path, its
worst. The clock sides agree once pessimism is removed (capture 19 ps ahead
of launch in both), but the data path is 31 ps longer flat. Table 2
compares the stages that differ.

.. table:: Table 2. Stage delays of the path, tile alone against flat, SS

   ==================  ==================  ===========  ==========  ==================
   cell                arc                 tile alone   flat        table value x 1.05
   ==================  ==================  ===========  ==========  ==================
   ``_21181_`` AO331   C fall to Y fall    37.4 ps      47.0 ps     37.4 ps
   ``_23990_`` OA21x2  A1 rise to Y rise   48.8 ps      57.4 ps     49.4 ps
   ``_23991_`` AO221   A1 rise to Y rise   48.3 ps      53.7 ps     not printed
   ``_24123_`` AO332   B2 rise to Y rise   41.4 ps      47.4 ps     not printed
   ==================  ==================  ===========  ==========  ==================

Loads are the same in both sessions and input slews agree within 4 ps,
and ``report_dcalc`` prints the same tables in both. The flat session's
path therefore shows stage delays 6 to 10 ps above the delay calculator's
own values for those arcs, while the other eight cells of the path agree
within 0.6 ps. A flat session with the slow corner alone gives
the same -9.44 ps, so the two-corner session is not the cause. The cause
was not found. A session of the stand-alone timer (OpenSTA 3.1.0) on the
same netlists and SPEF read +17.3 ps setup and -26.2 ps hold, with the
``mbist_fail[0]`` output path 124 ps shorter than the flow's timer gives;
its parasitic annotation was not checked, so those figures are not used.
The ``flat-timing/top`` row stays open with this finding.

4 Drop of the final layout at 1.25 times
========================================

The project's grid-only drop check runs on the floorplan with the first
power estimate, which puts 15 mW in a tile and spreads the top's 40 mW by
register count. A trial of that check with the sign-off's figures in place
of the estimate (4.582 mW a tile, 51.8 mW of top logic) read 5.30% on VDD
at the word register zone beside SRAM 0, since the register count gives
each word register zone 4.9 mW in its 12 um channel. That zone weighting,
not the totals, sets the estimate's worst drop, so the trial was not kept.

``flow/top/final_ir.tcl`` now runs on the final layout instead: each
instance takes 1.25 times the power in the sign-off's
``power/instances.tsv`` of the workload, each tile the sum of the tile's own
table and each SRAM 5 mW more, so that the totals equal the sign-off's
(128.5 mW func, 111.3 mW shift). The shift table comes from a sign-off run
``--only power`` in the shift workload. The grid-only check stays as it
was, listed. The new check's lines:

.. code-block:: text

   final_ir: func workload, 128.5 mW, 160.6 mW at 1.25 times, tile 4.582 mW, 141522 instances with power, 0 without, 0 table rows without an instance
   final_ir: VDD worst drop 21.02 mV, 3.34% of 0.63 V (limit 2.5%), at _40066_ (172.5300, 101.2500)
   final_ir: VSS worst drop 17.11 mV, 2.72% of 0.63 V (limit 2.5%), at clkbuf_leaf_45__12158_ (53.8920, 227.3400)
   final_ir: FAIL
   final_ir: shift workload, 111.3 mW, 139.1 mW at 1.25 times, tile 4.582 mW, 141522 instances with power, 0 without, 0 table rows without an instance
   final_ir: VDD worst drop 15.07 mV, 2.39% of 0.63 V (limit 2.5%), at _40066_ (172.5300, 101.2500)
   final_ir: VSS worst drop 12.69 mV, 2.01% of 0.63 V (limit 2.5%), at clkbuf_leaf_45__12158_ (53.8920, 227.3400)
   final_ir: PASS

The worst cells are the sign-off's. Table 3 sets the two analyses side by
side at the same current.

.. table:: Table 3. Functional drop at the same cells, sign-off against own

   ====  ==========================  ================  ================  =====
   rail  cell                        sign-off, 1.0 x   own, 1.25 x       ratio
   ====  ==========================  ================  ================  =====
   VDD   ``_40066_``                 13.1 mV (1.87%)   21.02 mV (3.34%)  1.28
   VSS   ``clkbuf_leaf_45__12158_``  9.95 mV (1.42%)   17.11 mV (2.72%)  1.38
   ====  ==========================  ================  ================  =====

The ratio column divides the own drop by 1.25 before comparing. The
sign-off takes the kit's layer resistances, and this analysis the
database's, which were not compared, so the difference is not explained.
By the sign-off's figures the functional drop at 1.25 times is 2.33% on
VDD, within 2.5%, but the own check fails and stays listed as
``final-ir/top``. Three times the shift table (``make final-ir-bad``)
makes the shift check fail.

5 Sign-off of the rebuild
=========================

The layout is R18's (``images/keygen_top_routed_r18.png``).
The whole sign-off of the tile and then of the top ran on the rebuild of
the R18 layout, with the tile's run beside the top's. The verdicts:

.. code-block:: text

   SIGNOFF PASS keygen_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN keygen_top (not signed off): 26 passed; open: equiv, rtl, electrical, sdc;
                not applicable: frozen, antenna, rebuilt, faults

The top's figures equal R19's: setup +23.2 ps (mbist, SS), hold +4.7 ps
(FF), 128.45 mW, drop 1.8674% on VDD. The four open checks fail on their
listed rows. ``equiv`` and ``rtl`` still fail on the 40 tile ``scan_in``
pins (``40 of 8528 macro inputs differ``), with signoff 1.6d as before:

.. code-block:: text

   fail macros: 40 of 8528 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...
   fail slew/func/SS: 31 pins over; worst rebuffer4622/A 0.5634 ns (at most 0.32), rebuffer3646/A 0.525 ns ...
   fail input_delay/shift: test_rst_n: no [[timing.port]] gives input_ns (the SDC has [-0.1067, 0.3933] ns ...

6 Not done
==========

No sign-off ran on the repeater layout. ``make signoff`` was not run from a
clean checkout in this session, so release 1.0 stays the record of R19.
The other own checks (scan shift, BIST, four-state, figures, chains) were
not run again on this rebuild, whose ECO lines and sign-off figures equal
R18's.
