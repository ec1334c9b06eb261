=====================================
R19 Release 1.0 from a clean checkout
=====================================

This run is the release run of the block. ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 51fd170 with an
empty build folder. It rebuilt both levels from synthesis to GDS, the top's
ECO stage included, ran the whole sign-off of the tile and then of the top,
and then the project's own checks. The build reproduced R18: the top's ECO
stage printed the same lines, and its slack, clock, slew and drop figures equal R18's. The
README's table gives this run's figures. ``make views`` and ``make
check-views-package`` then ran in the same clone, and ``signoff run
--release`` ran on each level with its own output folder.

1 Summary of make signoff
=========================

The summary printed one line for each verdict and own check:

.. code-block:: text

   keygen_tile        PASS         SIGNOFF PASS keygen_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, faults, record
   keygen_top         OPEN-listed  SIGNOFF OPEN keygen_top (not signed off): 25 passed; open: equiv, rtl,
                                   electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record
   scan-sim/tile      PASS         exit 0
   scan-sim/top       PASS         exit 0
   bist-sim/top       PASS         exit 0
   xcheck-sim/top     PASS         exit 0
   flat-timing/top    OPEN-listed  exit 2, listed in signoff/pending
   figures/tile       PASS         exit 0
   figures/top        PASS         exit 0
   floorplan/top      PASS         exit 0
   chains/tile        PASS         exit 0
   chains/top         PASS         exit 0
   grid-ir/top        OPEN-listed  exit 2, listed in signoff/pending
   grid-ir-shift/top  OPEN-listed  exit 2, listed in signoff/pending
   signoff summary: PASS, 14 checks passed or listed

The recorded figures were written to ``runs/signoff.csv`` by this run and
committed after it.

2 Release bars
==============

``signoff run signoff/NAME.toml --release`` turns every open item into a
failure. Its verdicts:

.. code-block:: text

   SIGNOFF PASS keygen_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL keygen_top (not signed off): 26 passed; failed: equiv, rtl, electrical, sdc;
                not applicable: frozen, antenna, rebuilt, faults

The top fails on the four checks that the whole run left open, each on the
row of ``signoff/pending`` that Table 1 gives: ``equiv`` and ``rtl`` on the
40 rewired tile ``scan_in`` pins, ``electrical`` on 31 slew pins and ``sdc``
on the budget of ``test_rst_n``.

3 Open items at the release
===========================

Table 1 lists every row of ``signoff/pending`` at commit 51fd170 with its
figure. The README repeats them.

.. table:: Table 1. Open items of release 1.0

   ======================================  ==========================================================
   row                                     figure and cause
   ======================================  ==========================================================
   ``keygen_top:electrical``               31 pins over the 320 ps slew limit at SS, 563 ps worst, on
                                           nets that cross an east tile without a repeater and on
                                           field bits of banks 2 and 3
   ``keygen_top:sdc:input_delay/shift``    ``test_rst_n`` has no budget in the specification's limits;
                                           it is timed at its pin against the falling ``test_clk``
                                           edge (0.5 ns); also listed for the early run
   ``keygen_top:equiv:macros``,            tool: the 40 tile ``scan_in`` pins that the scan stitch
   ``keygen_top:rtl:macros``               rewires cannot be listed as inserted ports
   ``flat-timing/top``                     setup -9.44 ps at SS in func and mbist inside tile 7;
                                           4 unconstrained reset synchronizer flops in shift
   ``grid-ir/top``, ``grid-ir-shift/top``  grid alone at 1.25 times the estimate: 4.34% and 4.13% on
                                           VDD against 2.5%
   ``scan/tiles-6/balance``                5.49% chain spread on a trial netlist at six tiles
   ``floorplan/tiles-5-7``                 the floorplan places exactly eight tiles
   ======================================  ==========================================================

4 Not done
==========

The views were built and checked but not read by a chip-level flow. No
trial of the slew misses was run for this release.
