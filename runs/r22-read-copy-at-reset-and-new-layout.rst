===========================================================
R22 Read copy at core reset, and the layout that carries it
===========================================================

Two faults of ``config_access`` were mended in the RTL: a read command met
by a core reset at its SRAM read edge loaded the last header's word into
DATA and every word register, and a read copy cut by resets of both domains
left the addressed word register ahead of DATA. The mend changed the top
netlist, so both levels were rebuilt from a clean build folder at eight
threads and the whole ``make signoff`` ran on the result. R22 is the layout
of record from here on. The tile is the same as in R13.

1 The two faults
================

The testbench's new ``reset_copy`` test sweeps a read command against a core
reset first sampled 1 to 12 edges after its AW and W handshake (tiles 2 and
6), and against both resets together, 3 to 12 edges after it (tiles 1 and
5). After each case a write command with no DATA write must store exactly
DATA as read back. On the RTL before the mend it failed 22 of its 44 points
on every seed:

.. code-block:: text

   BENCH FAIL 1837.836 ns: reset_copy: core reset and a read of tile 2 profile 5: ... rst_n first
     sampled at A+3, reset at A+6, SRAM read at A+6, BRESP 00; DATA 0 to 7 read HHHHHHHH,
     expected SSSSSSSS or LLLLLLLL
   BENCH FAIL 16553.376 ns: reset_copy: both resets and a read of tile 1 profile 9: ... DATA 0 to 7
     read LLLSSSSS, expected LLLLLLLL; a write command with no DATA write stored LLLLLLLL in
     tile 1 profile 10, DATA read back LLLSSSSS
   BENCH FAIL 22 failures in reset_copy

The read copy started from the armed command alone, while the SRAM wrapper
takes the SRAM's enable away during its zone's core reset. The read start
now also needs the core reset released, the condition that enables the
SRAM. The copy state was cleared when both resets were asserted, after the
word register had captured the whole word. It now has no reset: it is a
one-hot step register fed by the read start, which any core reset holds
low, so the state is cleared within ten edges of a core reset and a copy
that has begun runs to its end.

2 First layout: the copy paths
==============================

The first layout of the mended RTL did not close. The global route's worst
paths were the read copy's: ``copy_index`` to the readout muxes of the word
registers (-207 ps) and ``copy_load`` through the index decode to the DATA
enables (-190 ps). Their repair buffers raised the middle-gap junction at
the row channel between tiles 1 and 2 from 141% to 146% of what detailed
routing can fill, with 9% of the die over 100% against 7% before. The
detailed route rested at 666 violations, 697 of its 728 markers within x
160 to 170 um and y 110 to 130 um, and the ECO stage's violation rounds
diverged (623, then 2,507, 2,486 and 5,857 violations), so it was stopped.

.. code-block:: text

   u_config_access.data[15]$_DFFE_PP_/D   1189.3  1282.6  -93.3 (VIOLATED)
   u_config_access.data[44]$_DFFE_PP_/D   1164.1  1203.7  -39.6 (VIOLATED)
   g_tile[2].u_word.readout_data[28]$_DFF_P_/D  1234.2  1244.6  -10.3 (VIOLATED)

Neither copy path needs its decode. The DATA word loaded now comes straight
from a second one-hot step register, and the readout index leaves
``config_access`` a cycle ahead and is registered in each word register
before its readout mux, so the broadcast wire and the mux no longer share a
cycle and the index nets load 24 flops instead of the readout muxes. The
ports see no change, and every bench test passed again.

3 Second layout
===============

Table 1 gives the layout flow's figures of both tries beside R18.

.. table:: Table 1. Top layout, R18 against the two tries of R22

   ================================  ==================  ==================  ==================
   figure                            R18                 R22, first          R22
   ================================  ==================  ==================  ==================
   global route over 100%, worst     7%, 139%            9%, 146%            7%, 143%
   global route setup, SS            n/a                 -207.2 ps           -65.8 ps
   detailed route violations         4                   666                 0
   ECO output violations             0                   stopped             0
   ECO setup / hold, func            +21.1 / +7.4 ps     -102.8 ps, stopped  0.0 / +5.9 ps
   hold cells, share of cell area    3.98%               n/a                 5.36%
   ================================  ==================  ==================  ==================

The functional setup of 0.0 ps is a scan lockup latch (``scan_lockup_a9``)
that borrows 109 ps of the 338 ps that it may. The worst flop or gate
endpoint has +19.3 ps in the sign-off (the clock gate of the field port
slice 0) and +24.4 ps on an east R2 bank flop.

4 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on this layout in the
working checkout, whose build folder had been emptied by a new machine and
filled again by the stages above, so it rebuilt nothing and ran the
sign-offs and the own checks. It printed:

.. code-block:: text

   keygen_tile     PASS         SIGNOFF PASS keygen_tile: 27 passed
   keygen_top      OPEN-listed  SIGNOFF OPEN keygen_top (not signed off): 25 passed;
                                open: equiv, rtl, electrical, sdc
   ...
   flat-timing/top       PASS
   scan-description/top  PASS
   grid-ir/top           OPEN-listed  exit 2, listed in signoff/pending
   grid-ir-shift/top     OPEN-listed  exit 2, listed in signoff/pending
   final-ir/top          PASS
   final-ir-shift/top    PASS
   signoff summary: PASS, 17 checks passed or listed

Table 2 gives the top's figures against R18.

.. table:: Table 2. Top sign-off, R18 against R22

   ===================================  =====================  ==========================
   figure                               R18                    R22
   ===================================  =====================  ==========================
   setup, SS, func and mbist            +25.1 ps / +23.2 ps    0.0 ps (lockup latch),
                                                               +19.3 ps at a flop or gate
   setup, SS, shift                     +601.3 ps              +531.1 ps
   hold, FF / SS, every mode            +4.7 ps / +7.0 ps      +5.9 ps / +13.5 ps
   slew pins over the limit, SS         31 (563 ps)            103 (883 ps)
   static drop, func, VDD / VSS         1.87% / 1.42%          1.68% / 1.65%
   static drop, shift, VDD / VSS        1.34% / 1.14%          1.24% / 1.17%
   power, func, TT                      128.45 mW              128.47 mW
   cell area                            6,849 um2              6,833 um2
   ===================================  =====================  ==========================

Of the 103 slew pins, 66 are D pins of the east R2 banks 2 and 3 in the
middle gap. Each sits on a three-pin field-bus net whose last repair buffer
stands in the row channel between tiles 1 and 2 (x 99 to 112 um) and
reaches both banks along the middle gap, 60 to 70 um east and then 60 to 80
um north and south. Another 30 are inputs of repair buffers. Every path
through them has 24 ps of setup or more. The three attempts on these
misses (R11, R20, R21) were made on R18 and were not repeated. Splitting
those field-bus nets with one driver a bank, as the R1 to R2 split already
does for the tiles, would be the next attempt.

Flat timing ran in ``make signoff`` with the new list of unclocked
endpoints and passed. Its worst functional setup is the same lockup latch,
whose slack the timer gives as negative zero; the report printed it as
-0.00 and the checker passed it by comparing -0.0 with zero, against its
own rule that a printed -0.00 is a miss. The report now prints negative
zero as 0.00 and the checker fails on any negative sign. Run again after
``make signoff`` with that change (``make flat-timing``), it passed with the
same figures: setup 0.00 ps at SS in func and mbist, +531.08 ps in shift,
hold +13.49 ps at SS and +5.91 ps at FF, and the four listed endpoints in
shift.

The top's drop in the shift workload ran after it (``signoff run
signoff/keygen_top.toml --only power,ir -D power_run=test=shift -D
power_mode=shift``): 111.2 mW, 1.24% on VDD and 1.17% on VSS. The maps of
both top runs were drawn again (``make drop-maps-top``), and the record
Static IR Drop Results gives them.

The project's drop analysis of the final layout at 1.25 times the
sign-off's instance power now passes in func, 2.47% on VDD and 2.28% on VSS
against 2.5% (2.70% and 2.20% on R18), and gives 1.80% and 1.64% in shift.
The grid-only estimate is unchanged at 4.33% and 3.14% in func and 4.12% and
2.96% in shift.

5 Not run
=========

The tile was not signed off in the shift workload's drop again: it is the
same layout as R13 (0.026%). The continuous integration's ``.ci/run`` ran
once, from a fresh clone of commit 89c47a5 with an empty home folder, and
passed in 42 minutes; its ECO stage printed the same output lines as the
build of this run.
