===============================================
R25 Tile clock nets and flat timing
===============================================

Flat timing of R24 missed setup by 1.60 ps at SS in func and mbist, on the
path from ``fld_valid`` to the clock gate of field port slice 0, which the
sign-off of the top alone gave +7.1 ps. R25 finds the cause in the leaf nets
that drive the tiles' clock pins, routes them again in the top's ECO stage
within a length bound, and runs ``make signoff`` on the result. The RTL, the
constraints, the tile and the top's placement and route are those of R24.

1 Cause
=======

The flat check counts the port budgets from the mean clock arrival of every
register of ``clk``, the tiles' included, and the sign-off of the top from
that of the top's own registers. A probe in the flat session of the R24
netlists with the sign-off's SPEF (the flat check's inputs) measured both
means.

.. table:: Table 1. Mean clock arrival of ``clk`` on R24, flat session

   ======  =========================  ============================  ==============
   corner  top's 7,726 registers      tiles' 21,688 registers       all registers
   ======  =========================  ============================  ==============
   SS      525.1 ps                   535.0 ps (+9.9)               532.4 ps (+7.3)
   FF      322.0 ps                   329.9 ps (+7.9)               327.8 ps (+5.9)
   ======  =========================  ============================  ==============

The top's tree leads each tile's clock pin by the tile's latency as its
timing views give it, which the tile's session measures with a sharp edge at
the pin. Measured there with a given edge, the tile's mean latency at SS
grows from 185.8 ps at 0 ps of slew to 194.1 ps at 31 ps and 200.8 ps at
73 ps, about 1 ps for every 4 ps of slew. Each of the four leaf nets that
reach the tiles' clock pins feeds two tiles, one above the other, with pins
about 59 um apart on their west edges. After the tree the placement estimate
put every tile within 6 ps of the top's mean, but the route ran three of the
four nets far round the tiles' west pin columns:

.. code-block:: text

   NET clknet_leaf_1__12190_ wire 150.823 um  (tiles 0 and 1, half perimeter 61.2 um)
   NET clknet_leaf_0__12190_ wire  65.311 um  (tiles 2 and 3, 64.5 um)
   NET clknet_leaf_1__12191_ wire  97.389 um  (tiles 4 and 5, 64.3 um)
   NET clknet_leaf_0__12191_ wire 133.749 um  (tiles 6 and 7, 62.6 um)

The flow's own extraction of R24 then gives the slew and arrival at each
tile's pin, and with the tile's latency at that slew, the tile's mean
register arrival against the top's own (Table 2). The longer wires delayed
the pins and slowed their edges to 45 to 73 ps, and the tiles' registers
came 8.0 ps late on average at SS, up to 24.1 ps at tile 0.

2 Trials
========

.. table:: Table 2. Tiles' registers against the top's own, SS, flow extraction

   ====  ===========================  ===========================  ===========================
   tile  R24: pin slew, offset        trial a: pin slew, offset    R25: pin slew, offset
   ====  ===========================  ===========================  ===========================
   0     72.8 ps, +24.1 ps            9.5 ps, +0.9 ps              32.3 ps, +1.9 ps
   1     47.2 ps, +7.6 ps             9.2 ps, -6.8 ps              30.6 ps, +0.1 ps
   2     32.2 ps, +2.1 ps             10.6 ps, -4.6 ps             34.7 ps, +3.6 ps
   3     32.9 ps, +2.8 ps             25.5 ps, -2.5 ps             35.0 ps, +3.9 ps
   4     44.6 ps, +9.9 ps             10.7 ps, +10.5 ps            36.6 ps, +4.3 ps
   5     38.5 ps, +4.1 ps             10.1 ps, -0.2 ps             34.8 ps, +2.7 ps
   6     60.7 ps, +11.8 ps            10.5 ps, +1.8 ps             34.9 ps, -3.2 ps
   7     45.8 ps, +1.9 ps             29.0 ps, +15.9 ps            35.2 ps, -2.8 ps
   mean  +8.0 ps                      +1.9 ps                      +1.3 ps
   ====  ===========================  ===========================  ===========================

Trial a gave each tile's clock pin a BUFx12f of its own, placed 1.5 um west
of the pin before the tree was built, so that the pin saw a sharp edge
whatever the wire ahead of the buffer. It ran from the tree in a scratch
clone at eight threads. The tree kept the buffers, and the route's offsets
(Table 2, on ``5_route.odb``) averaged +1.9 ps. But the new tree and its
repair moved the placement enough that the global route came out with
3,457 tracks over capacity against R24's 2,005, and the detailed route left
27 violations at the middle junction (160 to 165 um by 115 to 130 um). The
ECO's routing of its hold-cell removal then lost 80 ps of setup, and after
two rounds of violation repair the route still had 58 violations with setup
59 ps short, so it was stopped. The layout of record closes that junction
only narrowly (run record R24), and a change before the tree starts its
route anew.

R25 leaves the route of R24 as it is. The ECO stage takes the wires off the
leaf nets that reach a tile's clock pin and routes them again, with the
router's bound on each net's length at 1.25 times its half perimeter plus
5 um (``flow/top/eco.tcl``, step 2b). It routed them in 62 to 70 um, with
no router violation, and left the ECO's output timing as it was:

.. code-block:: text

   eco: tile clock net clknet_leaf_0__12190_, half perimeter 64.5 um, bound 85.7 um
   eco: tile clock net clknet_leaf_0__12191_, half perimeter 62.6 um, bound 83.2 um
   eco: tile clock net clknet_leaf_1__12190_, half perimeter 61.2 um, bound 81.5 um
   eco: tile clock net clknet_leaf_1__12191_, half perimeter 64.3 um, bound 85.3 um
   eco: removal routed: router violations 0, routed 1 (27 s)
   eco: output 3111 hold cells, 247.7 um2, 3.54% of the cell area; router violations 0
   eco: output setup/hold ps: func_slow 2.2/9.6, func_fast 161.1/5.6, shift_slow 597.1/9.6,
     shift_fast 617.1/5.6, mbist_slow 2.2/9.6, mbist_fast 161.1/5.6

R25 is this ECO built in the build folder at eight threads. Its final DEF
is the same file as that of the scratch clone's run.

3 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on R25 in the working
checkout, with the ``flat-timing/top`` row taken out of ``signoff/pending``.
It rebuilt the ECO and final stages and ran the sign-offs and the own
checks. Its summary failed on one line, the committed scan description,
whose header names the checksum of the final netlist that the ECO had
changed:

.. code-block:: text

   keygen_tile           PASS         SIGNOFF PASS keygen_tile: 27 passed
   keygen_top            OPEN-listed  SIGNOFF OPEN keygen_top (not signed off): 28 passed;
                                      open: electrical
   flat-timing/top       PASS         exit 0
   scan-description/top  FAIL         exit 2, not listed in signoff/pending
   ...
   signoff summary: FAIL, 1 of 17 checks failed

The description was written again from the R25 netlists (only its checksum
line changed) and committed, and ``make signoff`` ran a second time on the
same layout; its summary is in section 4. Flat timing passed in both:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  unannotated  partial  unconstrained
   func   slow         3.18       0.00     11.27      0.00            0        0              0
   func   fast       151.02       0.00      5.32      0.00            0        0              0
   shift  slow       597.32       0.00     11.27      0.00            0        0              4
   shift  fast       617.13       0.00      5.32      0.00            0        0              4
   mbist  slow         3.18       0.00     11.27      0.00            0        0              0
   mbist  fast       151.02       0.00      5.32      0.00            0        0              0

The worst flat path is now the sign-off's own worst, a flop of
``config_access`` (+3.2 ps), and the path from ``fld_valid`` follows at
+5.2 ps. The sign-off gives that path +5.4 ps, against +7.1 ps on R24; the
1.7 ps that it lost in the sign-off's timing of the top alone was not
traced. The top's drop in the shift workload ran after the first summary
(``signoff run signoff/keygen_top.toml --only power,ir -D
power_run=test=shift -D power_mode=shift``), the maps of both top runs were
drawn again (``make drop-maps-top``), and the planted BIST fault (``make
bist-sim-fault``) failed the SRAM of tile 5 alone.

.. table:: Table 3. R24 against R25

   ======================================  ==========================  ==========================
   figure                                  R24                         R25
   ======================================  ==========================  ==========================
   flat setup, SS, func and mbist          -1.60 ps (``fld_valid``)    +3.18 ps (``config_access``)
   flat, ``fld_valid`` to its clock gate   -1.60 ps                    +5.2 ps
   flat mean arrival, tiles' registers     +9.9 ps / +7.9 ps           +3.0 ps / +3.3 ps
   against the top's own, SS / FF
   flat mean arrival, all registers        +7.3 ps / +5.9 ps           +2.2 ps / +2.5 ps
   against the top's own, SS / FF
   flat hold, tile to top, FF              +13.2 ps                    +11.3 ps
   flat setup, top to tile, SS             +142.7 ps                   +121.0 ps
   setup, SS, func and mbist (sign-off)    +3.4 ps                     +3.4 ps
   hold, FF / SS (sign-off)                +5.3 ps / +11.3 ps          +5.3 ps / +11.3 ps
   slew pins over the limit, SS            29 (424 ps)                 29 (424 ps)
   static drop, func, VDD / VSS            1.84% / 1.75%               1.84% / 1.75%
   static drop, shift, VDD / VSS           1.37% / 1.28%               1.37% / 1.28%
   own drop at 1.25 x, func, VDD / VSS     2.44% / 2.39%               2.44% / 2.39%
   power, func / shift, TT                 128.94 / 111.6 mW           128.93 / 111.55 mW
   cell area, hold cells                   6,996 um2, 3.54%            6,996 um2, 3.54%
   ======================================  ==========================  ==========================

4 Second run
============

The second ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` rebuilt
nothing, ran both sign-offs and every own check again on the same layout,
and passed:

.. code-block:: text

   keygen_tile           PASS         SIGNOFF PASS keygen_tile: 27 passed
   keygen_top            OPEN-listed  SIGNOFF OPEN keygen_top (not signed off): 28 passed;
                                      open: electrical
   flat-timing/top       PASS         exit 0
   scan-description/top  PASS         exit 0
   grid-ir/top           OPEN-listed  exit 2, listed in signoff/pending
   grid-ir-shift/top     OPEN-listed  exit 2, listed in signoff/pending
   final-ir/top          PASS         exit 0
   final-ir-shift/top    PASS         exit 0
   signoff summary: PASS, 17 checks passed or listed

Its figures are those of the first run and of Table 3, and
``runs/signoff.csv`` holds its recorded figures. The top stays open on the
29 slew pins of R24, which this run did not set out to change.

5 Not run
=========

The tile is the layout of R13; its whole sign-off passed in both runs of
``make signoff``, but its drop in the shift workload was not run again.
Trial a ran in a scratch clone and was stopped in its ECO, with no
sign-off; its tree buffers are not in the tree. The offsets of Table 2 come
from the flow's own extraction of the top with the tiles' timing views and
the tile's latency measured at each slew, those of Tables 1 and 3 from the
flat session with the sign-off's SPEF.

The continuous integration's ``.ci/run`` ran from a fresh clone of commit
e851ac4 with an empty home folder and passed in 25 minutes. Its final DEF
of the top is the same file as the build of record's.
