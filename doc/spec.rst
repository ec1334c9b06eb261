==================================
Match-Key Generator Specification
==================================

1 Design overview
=================

The match-key generator builds the lookup keys of one match stage of a switch
pipeline. In each core cycle it can take one extracted header on its west
edge, made of a 512-bit field bus, a 6-bit profile ID and a valid, with no
backpressure. Seven cycles later it presents one 256-bit key and eight level
valids per tile on its east edge. The latency is the same for all profiles
and tiles.

The block is built in ASAP7 and closed at 1.4 GHz at the SS corner (0.63 V,
100 C), with hold also closed at FF. One header per cycle gives 1.4 Gpps,
above the 1.34 Gpps asked for in the requirements, section Requirements,
item 2.

Each tile builds the key of one table. A tile picks 32 of the 64 field bytes,
replaces up to four 16-bit fields by range codes, masks two 128-bit address
halves to a prefix length and can cut each half into four level keys for
algorithmic longest-prefix tables. What a tile does with a header is set by a
256-bit profile word, read for each header from a 64 x 256 SRAM beside the
tile. Boundaries and level depths are held in configuration flops in the tile.
A 32-bit AXI4-Lite slave gives access to both. Memory BIST and the test
controller sit in the top.

The ports and registers are specified in the interface specification.

This specification describes the design as laid out in run R25, whose
sign-off gives SIGNOFF PASS for the tile and leaves the top open on the
items listed in the README.

2 Levels and units
==================

The design has two levels. ``keygen_tile`` is hardened once and placed once
per table. ``keygen_top`` holds the tiles, one ``fakeram7_64x256`` SRAM per
tile, the field distribution, the key egress, the AXI4-Lite slave, the memory
BIST and the test controller. The tile count is the top parameter ``TILES``
(5 to 8, default 8). Tile t sits at ``key_data[256t +: 256]``.

Table 1 lists the units with their planned size.

.. table:: Table 1. Units

   =====  ==========================  ==================================================  ================
   level  module                      function                                            estimate
   =====  ==========================  ==================================================  ================
   tile   ``byte_crossbar``           32 output bytes, each a 64:1 byte select            13,000 cells
   tile   ``range_encoder`` (4)       16-bit slot against 15 boundaries                   4 x 1,500 cells
   tile   ``prefix_mask`` (2)         clears the bits below a prefix length in one half   2 x 600 cells
   tile   ``key_splitter`` (2)        four level keys and valids from one half            2 x 2,500 cells
   tile   ``tile_config``             60 boundaries, 8 depths, config bus, readback       1,100 flops
   tile   pipeline                    input, crossbar, encode and output registers        1,700 flops
   top    ``field_ingress``           west port registers and distribution registers      2,600 flops
   top    ``profile_memory`` (8)      SRAM wrapper, access mux, BIST compare              8 x 600 cells
   top    ``word_register`` (8)       staging copy and read capture of one SRAM           8 x 288 flops
   top    ``config_access``           indirect SRAM access, tile config bus               2,000 cells
   top    ``axi_slave``               AXI4-Lite slave and address decode                  3,000 cells
   top    ``mbist_controller``        March C- over the SRAMs in parallel                 800 cells
   top    ``key_egress``              east output registers                               2,112 flops
   top    ``test_controller``         shift phases, clock selects, reset bypass           400 cells
   =====  ==========================  ==================================================  ================

The estimates add up to about 36,000 placed instances per tile and 30,000 in
the top, about 318,000 at eight tiles. The counts of the first synthesis and
placement are given in section 12.3.

SRAMs, clock gates, clock cells and synchronizers sit behind wrappers. Table 2
gives the kit cells inside each wrapper.

.. table:: Table 2. Wrappers

   ===============  ===================================  ================================================
   wrapper          contents                             use
   ===============  ===================================  ================================================
   ``sram_64x256``  ``fakeram7_64x256``                  profile SRAM of one tile
   ``clock_gate``   ``ICGx1``, SE driven by ``scan_en``  clock gate of each loaded register group
   ``clock_mux``    inverter and ``AO22`` cell           ``clk`` or ``axi_clk``, or a shift phase
   ``clock_buf``    ``BUFx4``                            ``shift_a`` from the phase divider
   ``clock_inv``    ``INVx2``                            ``shift_b`` from the phase divider
   ``sync_cell``    two plain flops                      synchronizer
   ``reset_sync``   ``sync_cell`` and a test bypass      one per reset
   ===============  ===================================  ================================================

The select of a ``clock_mux`` changes only while every reset is asserted, so
the AND-OR select needs no glitch protection.

3 Pipeline and fixed latency
============================

A header is on the west port in cycle 0. Table 3 gives the register that
captures it at each rising edge of ``clk``, counting the edge at the end of
cycle 0 as edge 1.

.. table:: Table 3. Pipeline edges

   ====  ==============================================================  ==========================
   edge  register                                                        place
   ====  ==============================================================  ==========================
   1     R1: fields, profile ID, valid                                   west zone
   2     SRAM address capture from the R1 profile, R2 fields and valid   SRAM columns, R2 banks
   3     tile input registers: fields, profile word, valid               tile west edge
   4     crossbar output (32 bytes) and the four encoder slot values     tile
   5     range codes and prefix masks, one stage for both                tile
   6     splitter outputs, which are the tile output registers           tile east edge
   7     east output registers, which drive the key ports                east zone
   ====  ==============================================================  ==========================

One R2 bank serves each pair of tiles. The SRAM is read with ``ce_in`` driven
by the R1 valid, and its ``rd_out`` goes straight to the tile input
registers. The key of the header of cycle 0 is on the east port during cycle
7. The requirements allow 11 cycles, and the four spare cycles are kept for
stages that placement may show to be needed (a transit stage for the west
column keys, or a crossbar split in two). Every tile has the same latency, so
no tile output is delayed in the top.

Data registers load only on a valid header, through clock gates, and hold
otherwise. Valid registers are reset. The profile fields that later stages
use are passed on with the data at edges 4 and 5.

Table 4 gives the registers of one tile.

.. table:: Table 4. Tile registers

   ===========================  =========  ==========================================================
   group                        registers  contents
   ===========================  =========  ==========================================================
   edge 3                       746        512 field bits, 233 profile bits, valid
   edge 4                       360        crossbar output, four slot values, profile fields, valid
   edge 5                       276        replaced and masked key, profile fields, valid
   edge 6                       264        key and level valids
   configuration and readback   1,040      60 boundaries, 8 depths, 16-bit readback
   config bus                   24         address, write data, write strobe
   local reset                  1          registered core reset
   total                        2,711
   ===========================  =========  ==========================================================

4 Profile word
==============

Each SRAM holds one 256-bit word per profile ID. Table 5 gives the fields of
a word, with i = 0 to 31, e = 0 to 3 and h = 0 to 1.

.. table:: Table 5. Profile word

   =====================  ====================  ==================================================
   bits                   field                 use
   =====================  ====================  ==================================================
   6i+5 : 6i              select[i]             output byte i takes field byte select[i]
   192+5e+3 : 192+5e      range slot[e]         16-bit slot replaced by encoder e
   192+5e+4               range enable[e]       encoder e is used
   212+9h+7 : 212+9h      prefix length[h]      bits kept at the top of half h (above 128 as 128)
   212+9h+8               prefix enable[h]      half h is masked
   230+h                  split enable[h]       half h becomes four 32-bit level keys
   232                    keyed                 the table is looked up for this profile
   255 : 233              reserved              stored in the SRAM, not used by the tile
   =====================  ====================  ==================================================

The reserved bits reach the tile port but are not registered in the tile.
They are kept in the SRAM and read back through the AXI command path.

5 Key computation
=================

The key is computed in a fixed order: crossbar, prefix mask, range
replacement, then key splitting. The bit-level rules, and the outcome for
overlapping and out-of-range settings, are given in the interface
specification, section 5.

5.1 Crossbar
------------

Output byte i of the crossbar is field byte select[i]. The 256-bit result is
seen as 16 slots of 16 bits and two halves of 128 bits, with half 1 in the
upper bits. In the same stage, the 16-bit value of each encoder's slot is
taken from the crossbar's selects and registered at edge 4, so that the
range stage starts from a register.

5.2 Prefix masks
----------------

Each half keeps its top L bits and clears the rest, where L is the prefix
length capped at 128. A disabled mask acts as length 128, which leaves the
half unchanged.

5.3 Range encoders
------------------

Each range encoder compares the unmasked value of its slot with its 15
boundaries b0 to b14 in parallel. The interval index is the lowest i for
which the value is below bi, or 15 if it is not below any boundary. For
sorted boundaries this is the value's interval. The slot is then replaced by
the index in bits 15:12, with bits 11:0 zero. The code is a prefix code, so an
aligned run of 2^k intervals is one entry of a longest-prefix or ternary
table, matching the top 4 - k bits. Compare, priority encode and replace take
one cycle in LVT, because range and prefix fields share one slot of the tile
pipeline.

Replacement is applied after masking. When two enabled encoders name one
slot, the lowest-numbered one is used.

5.4 Key splitters and level valids
----------------------------------

A splitter reads its half, after masking and replacement, as a 128-bit
address whose bit 0 is the most significant bit of the half. The tile's four
depths for that half are the exclusive ends of levels 0 to 3, and level 0
starts at address bit 0. Each level key is left-aligned in 32 bits, and the
four level keys replace the half, level 0 in its top 32 bits.

A level is valid when the word is keyed, the level is not empty and the
prefix length reaches past the level's start. Without a split, level valid
4h is the keyed bit and the other three valids of the half are 0. Software is
expected to program ordered depths at most 32 apart. A level longer than 32
bits keeps its first 32 bits, and an empty level is zero.

6 Tile configuration
====================

Each tile holds 60 boundaries (15 per encoder) and eight depths (four per
half) in flops, written and read over the tile config bus. A core reset
clears them to 0. The boundary registers are clock-gated, and each gate is
enabled by its write strobe or by the core reset, so the reset reaches
the flops. A header uses the old or the new value of each register, decided
by the cycle in which it reaches the stage that reads it (edge 5 for
boundaries and edge 6 for depths). The register addresses are given in the
interface specification, section 7.

7 Configuration access
======================

7.1 AXI4-Lite slave
-------------------

The slave is 32 bits wide on a 16-bit byte address and runs on ``axi_clk``.
It serves one transfer at a time and holds at most one write and one read
outstanding. Its registers give the block ID, a status word, a command
register, eight staging registers for one 256-bit SRAM word and a window onto
the configuration registers of each tile. The slave passes each access to
``config_access`` on the core clock as a four-phase request and acknowledge.
Because ``axi_clk`` is divided from ``clk`` and synchronous to it, the
handshake needs no synchronizers, only levels held for at least one
``axi_clk`` cycle. The register map and response rules are given in the
interface specification, sections 6 to 8.

7.2 Indirect SRAM access and its wait rule
------------------------------------------

Software writes the eight staging registers and then the command register
(read or write, tile, profile). ``config_access`` runs the command in the
first core cycle in which R1 holds no valid header, because a header reads
all eight SRAMs in the next cycle and the traffic has no backpressure. A word
is written whole. A header that is captured in R1 before that cycle reads the
old word, and one captured after it reads the new word. With a header in
every cycle the command waits without bound and the status shows it busy.
Each SRAM has its own copy of the staging word in a word register beside
its pins, which drives its write data. ``config_access`` passes every staging
write on to all eight word registers a cycle later, 32 bits at a time, over
one broadcast stage bus. A read command's word is captured by the word
register of the addressed SRAM at the edge after the SRAM read and is then
copied 32 bits a cycle into the staging registers and the other word
registers. Only the selected word register drives its readout, and the four
readouts of an SRAM column are ORed into one 32-bit bus, so only 32-bit buses
run along the SRAM columns and across the tile columns. BUSY clears once all
eight words are copied, ten edges after the SRAM read. A command runs, and
a read has run, only at an edge at which the SRAM takes commands, which
needs its zone's core reset released and both ``test_mode`` and
``mbist_mode`` low. Otherwise
the command stays pending, so a core reset that takes effect at that edge
drops it and starts no copy. Once the SRAM has been read,
the copy runs to its end through a reset of either domain or of both. The
copy state therefore has no reset, and any core reset clears it within ten
edges, since it holds the read start low. The staging registers and the
word registers have no reset, so they agree only on the words written or
loaded since power-up or the last scan shift. A write
command writes a word register's own value into a word that was not, which
the interface specification counts as undefined.
The line rate (1.34 Gpps at 1.4 GHz) leaves at least 4% of cycles free.

Staging writes are refused while a command is pending, and the staging
registers have no reset, so the word of a pending command cannot change. A
second command while one is pending is refused. A core reset drops a pending
command and sets a sticky aborted bit. An AXI reset leaves an accepted
command pending, and it runs and completes as usual.

7.3 Tile config bus
-------------------

``config_access`` drives each tile's config bus (7-bit address, 16-bit write
data and a write strobe) from registers. The tile registers the bus again at
its input, so a write lands at one clock edge. The tile returns a 16-bit
readback from an output register, and ``config_access`` waits a fixed number
of cycles before it captures it.

8 Memory BIST
=============

``mbist_controller`` runs March C- (10N) on the eight SRAMs in parallel at
1.4 GHz. It runs the elements up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0) and up(r0) over the 64 words with two backgrounds in turn. The
solid background is all zeros. The checkerboard background is 0x5555... in
even words and 0xAAAA... in odd words. In each case the 1 pass uses the
complement. The run is 1,280 operations (10N x 64 words x 2 backgrounds),
one a cycle from the first cycle after the core reset releases with
``mbist_mode`` high.

Each ``profile_memory`` compares its own read data and keeps a sticky fail
bit. ``mbist_done`` rises when both backgrounds are done. In ``mbist`` the
SRAM inputs are driven by the BIST, headers are ignored and SRAM commands are
refused. SRAM contents are undefined after BIST. The timing of ``mbist_done``
and the clearing of both status outputs are given in the interface
specification, section 10.

9 Test controller and scan
==========================

9.1 Shift phases
----------------

The phase divider is one flop on ``test_clk``, reset by the test reset.
``clock_buf`` passes its output as ``shift_a`` and ``clock_inv`` inverts it
as ``shift_b``, so ``shift_b`` rises one ``test_clk`` period after
``shift_a``. A rising ``test_clk`` edge at which ``shift_a`` rises is an A
edge, and one at which ``shift_b`` rises is a B edge. Two ``clock_mux``
wrappers select ``clk`` or a shift phase under ``test_mode``, and a third
gives the AXI registers ``shift_a`` in test mode.

Group A (``shift_a``) contains tiles 0 to 3, their SRAMs, R1, the west R2
banks, the word registers of the west SRAMs and ``config_access``. Group B (``shift_b``)
contains tiles 4 to 7, their SRAMs, the east R2 banks, the word registers of the east SRAMs,
``key_egress`` and ``mbist_controller``. The egress registers of the tiles named by the top parameter ``EGRESS_GROUP_A`` (tiles 0 and 1 by
default) run on group A instead, which brings the two groups' top flop counts
within 5% (2,950 and 2,966 flops at eight tiles, counting the AXI registers
in group A).

In test mode, SRAM ``ce_in`` and ``we_in`` are held low at the macro pins, so
scan data never writes an SRAM. ``scan_en`` drives the scan enables and
clock-gate test enables.

9.2 Chains and channel order
----------------------------

Every flop except the synchronizers, the zone copies of the core reset, the
phase divider and the channel flops is a scan flop (``SDFHx*``, QN only, so chains invert). There are 40 chains,
20 in each phase group, and each tile holds five chains when ``TILES`` is 8.
Chain c of group A (A_c) is a top segment of group-A flops followed by chain
c mod 5 of tile c div 5. Chain c of group B (B_c) is a top segment of group-B
flops followed by chain c mod 5 of tile 4 + c div 5. Each chain ends in a
lockup latch (``DLLx1``) on its own shift clock, and a further latch sits at
each top-to-tile junction. Chains are stitched in placement order after
global placement and balanced within 5% by the rule of the scan description,
section 1. With 5 to 7 tiles the chain map is redone, with top-only chains
filling each group. The scan chains, the lockup latches and the channel flops
are added by the scan step, and the RTL ties ``scan_out`` to 0.

Scan-in channel c is sampled directly by the first flop of A_c on
``shift_a`` and of B_c on ``shift_b``. Scan-out channel c is a flop on
``test_clk`` that samples the lockup latch of A_c at the A edges and that of
B_c at the B edges, selected by the divider state. A latch is transparent
while its shift clock is low, so at an edge of its own phase it holds the bit
that its chain shifted out at the previous edge of that phase. After an A
edge ``scan_out[c]`` carries that bit of A_c, and after a B edge that of B_c,
one bit per ``test_clk`` period at 400 MHz.

``test_rst_n`` is released on a falling edge of ``test_clk``, so the first
``test_clk`` rising edge after the release is an A edge. The release timing
is given in the interface specification, section 9.2. The phase-crossing hold
between the groups and the channel flops is closed at both corners with pin
timing against ``test_clk``.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

Table 6 lists the clocks, named as the constraints and the limits name them.

.. table:: Table 6. Clocks

   ========================  =================================================  ==============  ================  ====================
   clock                     source                                             period          setup / hold      defined in
   ========================  =================================================  ==============  ================  ====================
   ``clk``                   port ``clk``                                       0.714 ns        20 / 8 ps         func, mbist
   ``axi_clk``               port ``axi_clk``, ``clk`` divided by 2             1.428 ns        40 / 8 ps         func, mbist
   ``test_clk``              port ``test_clk``, asynchronous to ``clk``         2.5 ns          100 / 8 ps        func, shift, mbist
   ``shift_a``               ``clock_buf`` output in ``test_controller``        5.0 ns          100 / 8 ps        func, shift, mbist
   ``shift_b``               ``clock_inv`` output, one ``test_clk`` period      5.0 ns          100 / 8 ps        func, shift, mbist
                             after ``shift_a``
   tile ``clk``              tile port ``clk`` in func                          0.714 ns        20 / 8 ps         tile func
   tile ``shift_clk``        tile port ``clk`` in shift                         5.0 ns          100 / 8 ps        tile shift
   ========================  =================================================  ==============  ================  ====================

The chip divides the core clock to make ``axi_clk`` and aligns it, so the AXI
ports carry their own clock at the boundary. The integration notes (section
2) limit the skew between the ``clk`` and ``axi_clk`` pins to 20 ps in either
direction, and the constraints add it as extra uncertainty on the paths
between the two clocks in both directions. The shift clocks are defined on
the outputs of ``clock_buf`` and ``clock_inv`` after the divider register,
never on the register itself. In func and mbist they reach only deselected
mux inputs.

The SRAM clock pins are taken off the macro tree and tapped about 60 ps ahead
of the registers that drive their inputs. The SRAM's 50 ps hold (55 ps with the
typical-view derate) is then met by skew rather than by buffers on 2,112
pins, and the read path, 240 ps derated, still fits its cycle. The top's tree
is balanced to the clock latency in the tile's timing views.

Each leaf net of the tree that reaches the tiles' clock pins feeds two
tiles, one above the other, about 60 um apart along their west edges. The
balance holds while that net runs about straight, so the ECO stage routes
these nets again within 1.25 times their half perimeter plus 5 um. Routed
round the tiles' west pin columns at two or three times that length, the
longer wire delays the pins, and the slower edge (45 to 75 ps at SS) adds up
to 7 ps to the tile's own latency, which put the tiles' registers up to
24 ps after the top's own (run record R25). Within the bound the mean clock
arrival of the tiles' registers lies 3.0 ps after that of the top's own at
SS, so the port budgets count from nearly the same arrival whether the
tiles' registers are counted or not.

The registers on ``test_clk`` (the phase divider, the scan-out channel flops
and the test reset synchronizer) are fed from the divider's own clock net. The
tree builder would balance the channel flops against the shift trees that hang
from the divider and delay them by about 0.45 ns at SS, which puts the divider
far from the mean arrival of the ``test_clk`` port registers. Fed together,
they arrive within about 0.07 ns of each other, and the channel flops sample the
chain ends before the shift edge reaches them.

10.2 Resets
-----------

Each clock domain has its own active-low reset (``rst_n``, ``axi_rst_n``,
``test_rst_n``), synchronized on that clock by a ``reset_sync`` in both
assertion and release. The core and AXI reset synchronizers sit on the raw
``clk`` and ``axi_clk`` pins, ahead of the clock muxes, and are not scan
flops. In test mode every synchronizer is bypassed, so the tester controls
reset. The synchronized reset is a plain synchronous input to the registers
of its domain, because no ASAP7 scan flop has an asynchronous reset. The
synchronized core reset is registered once more in each zone (the field
ingress, ``config_access``, the BIST controller, the valid delay line, each
tile with its SRAM, and each tile's egress registers), so that each reset net
has the fan-out of one zone. Every copy is one register deep, so every zone
leaves reset at the same edge, one edge after the synchronizer. The AXI
slave samples the synchronizer itself on ``axi_clk``, so its readies fall no
later than ``config_access`` enters reset. The copies are plain flops, like
the synchronizers, so that in test mode they pass the tester's reset on. The
copies run on the shift clocks, which ``test_rst_n`` stops, so they hold every
zone in reset through a change of mode only when the tester asserts ``rst_n``
at least four ``test_clk`` cycles before ``test_rst_n``. Each SRAM's ``ce_in``
and ``we_in`` are gated by its zone's reset as well as by ``test_mode``, so no
command left in the registers by a scan shift reaches an SRAM. Each
reset can be applied alone while the others run. A core reset clears the
valids and the tile configuration and drops a pending command. An AXI reset
clears the slave and leaves the core running. A test reset clears the phase
divider only. The cycle timing and the outcome at the ports are given in the
interface specification, section 9.

10.3 Modes
----------

Table 7 gives the modes. The tile has the modes func and shift.

.. table:: Table 7. Modes

   ========  =============  ===========  ==============  ==========================================
   mode      ``test_mode``  ``scan_en``  ``mbist_mode``  clocks at the registers
   ========  =============  ===========  ==============  ==========================================
   func      0              0            0               ``clk``, ``axi_clk``, ``test_clk``
   shift     1              1            0               ``test_clk``, ``shift_a``, ``shift_b``
   mbist     0              0            1               ``clk``, ``axi_clk``, ``test_clk``
   ========  =============  ===========  ==============  ==========================================

``test_clk`` is defined in every mode because the phase divider and the
scan-out flops stay on it. Each scan-out mux input is gated by ``test_mode``,
so case analysis removes the paths from the core clocks into those flops in
func and mbist. In shift the ``clk`` and ``axi_clk`` pins are held still, and
the constraints set both to 0 by case analysis. With the SRAM strobes also
held low, no path crosses from the shift clocks into ``clk``. ``test_mode``
and ``mbist_mode`` change only while all three resets are asserted.

11 Ports by edge
================

Table 8 gives the top ports by edge at eight tiles. Port names start with the
interface prefix that the limits use (``fld_``, ``key_``, ``s_axi_``,
``scan_``). The full port tables are in the interface specification, section
2.

.. table:: Table 8. Top ports by edge

   =====  =========================================================================================  =====
   edge   ports                                                                                      count
   =====  =========================================================================================  =====
   west   ``clk``, ``rst_n``, ``fld_data[511:0]``, ``fld_profile[5:0]``, ``fld_valid``                521
   east   ``key_data[2047:0]``, ``key_level_valid[63:0]``                                            2,112
   north  ``axi_clk``, ``axi_rst_n``, the AW, W, B, AR and R channels                                116
   south  ``test_clk``, ``test_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``,               54
          ``scan_out[19:0]``, ``mbist_mode``, ``mbist_done``, ``mbist_fail[7:0]``
   =====  =========================================================================================  =====

The tile has its 801 inputs on its west edge and its 285 outputs on its east
edge. Every tile data port is registered inside the tile, except the reserved
profile bits of section 4. ``scan_en`` and the scan ports are not registered.
``scan_en`` fans out unregistered to the scan enables and clock-gate test
enables, because a scan flop that captured it would drop the tile out of
shift.

12 Floorplan
============

12.1 Arrangement
----------------

The tiles stand in two columns of four rows, placed R0 so that data enters
on the west and leaves on the east. Table 9 gives the zones from west to east
for a tile of width W.

.. table:: Table 9. Zones from west to east

   =====================  ============  ===============================================
   zone                   width (um)    contents
   =====================  ============  ===============================================
   west zone              12            R1, R2 banks of the west tiles
   west SRAM column       33.25         SRAMs of tiles 0 to 3
   channel                11.9          word registers of SRAMs 0 to 3
   west tiles             W             tiles 0 to 3
   gap                    11            R2 banks of the east tiles, ``config_access``, AXI slave
   east SRAM column       33.25         SRAMs of tiles 4 to 7
   channel                11.9          word registers of SRAMs 4 to 7
   east tiles             W             tiles 4 to 7
   east zone              12            ``key_egress``
   =====================  ============  ===============================================

The gap, the east SRAM column and its channel form the middle zone. Rows
have 10.9 um channels between them, with a 10.5 um margin north and an 11 um
margin south. The SRAM is 1 um lower than the tile, so the space between two
SRAMs of a column is 11.9 um. The tiles sit on a 0.576 um grid and the
outline is rounded up to whole rows and sites, which widens the gap by up to
0.7 um. The widest space is 11.95 um (run record R07), and none is wider
than 12 um. The channels were 10 um and the south margin 8 um until run
record R07, which widened them for the global route. Register fences hold the top's registers
in their zones, as listed in Table 10. The row channels carry no placement
blockage, so that the repair buffers of the long buses spread over all five
channels of a column and do not crowd the margins.

.. table:: Table 10. Register fences

   =================  ==============================================  ========================================
   fence              place                                           registers
   =================  ==============================================  ========================================
   west ports         full-height strip in the west zone              R1
   bank 0, bank 1     strip along the west SRAM column, from the      R2 banks of tiles 0 and 1, 2 and 3
                      middle of the lower tile to the middle of the
                      upper one, 6 um beyond each
   bank 2, bank 3     east side of the gap, spans as for banks 0, 1   R2 banks of tiles 4 and 5, 6 and 7
   config access      the gap between banks 2 and 3                   ``config_access`` with its staging
                                                                      registers
   AXI                north end of the gap                            AXI slave
   east zone          strip along the east tiles                      ``key_egress``
   word 0 to word 7   strip in the channel beside each SRAM's pins,   word register and BIST compare of
                      as tall as the SRAM                             that SRAM
   south margin       centred between the SRAM columns' pin edges     test and BIST controllers
   =================  ==============================================  ========================================

No fence is narrower than 1.8 um, so that the legalizer finds a site for
every register. Each word register stands in a strip as tall as its SRAM,
2 um from the SRAM's pins, so that each bit's read and write data wires cross
only the channel. The capture mux ahead of each bit and the first BIST
compare gates, which read the SRAM's ``rd_out``, share the fence, because
the placer's low density otherwise spreads them into the row channels east
of the junctions, where the west tiles' keys run (run record R10). The
junctions of the east channel with the row channels and margins carry soft
placement blockages, so that their M2 tracks stay free for routing. Until run record R10 the two SRAM columns each had one
column register whose bits took the read data of four SRAMs and drove their
write data, which put 256-bit buses along the whole column and 10,101 of the
13,456 router violations of R09 at the junctions of the row channels with the
east SRAM column's channel. The BIST compare registers share the word
register's fence. A compare fence of their own, level with the read data
pins, raised the router's count to 23,003 in a probe of R09.

Clock buffers are not members of a fence, so the legalizer keeps them out of
every fence and stacks the leaves of a fenced cluster in the first row past
its edge. After the tree is built, each leaf buffer whose registers all
stand in one fence joins that fence and is placed at the middle of its
registers. In R13 twelve leaves of ``config_access`` stood in the row below
its fence, and that row gave the top's worst drop (run record R16). The
upper levels of the tree stay where the tree builder put them, because
moving them changed the skew and doubled the hold cells (R17). The rows
stop 2 um short of every macro and the M5 straps in a keep-out are cut, so
a row can end 4.2 um of rail beyond its last strap pair. A clock buffer
more than 3 um from the nearest pair along its row is therefore moved to
1 um from it, and joins the fence that covers that spot if one does,
because two at such an end beside tile 3 gave a drop of 2.37% on VSS (run
record R24).

Each R2 bit feeds the same field pin of two tiles, one above the other. With
one driver for both, the shortest tree runs its vertical trunk along the
tiles' pin edge, in the channel that the SRAM pins fill. After global
placement each bit therefore gets one driver for each tile, placed beside
the cell that feeds it in the bank's fence and kept by dont_touch, so that
each field pin has a two-pin net whose vertical run the global router can
lay in the zone, the gap or over the SRAM (run record R09). Each R1 bit in
turn feeds both east banks, so it gets one trunk driver, kept by dont_touch.
The field bus of the east tiles then crosses the west column once, as 512
trunks, instead of as 1,024 nets. Each trunk driver is fenced at the west
end of one of two row channels, between the west SRAMs of tiles 0 and 1 or
of tiles 2 and 3, so that its tree runs along that channel and branches in
the gap. A bank register stands about halfway between the two field pins
that it feeds, so the channel is the one that stretches the branch least
beyond the two bank registers, with ties going to the channel with fewer
trunks. The upper half of the field bus then crosses in the northern
channel and the lower half in the southern one (250 and 262 trunks). Left
to the placer, most trunks crossed in the middle channel, whose junction
with the gap also carries ``config_access``'s buses, and most of the top's
slew misses were trunks that detoured there (run records R23 and R24). The branches to banks 2 and 3 take 513 of the gap's 707 vertical
tracks if they stay there, so the farther branch is expected over the east
SRAM column on M5 and M7.

Each SRAM (33.25 x 46.8 um, pins on its left edge on M4) stands beside its
own tile's west edge, mirrored (MY) so that its pins face the tile, with its
lower edge level with the tile's. Each tile pin ``profile_word[i]`` sits on
the M4 track facing SRAM pin ``rd_out[i]``. Over a tile the top can route only
vertically on M7, so the top's west-to-east signals run in the row channels,
the margins or over the SRAMs on M5 and M6. The field bus reaches the middle
zone through the five channels of the west column, and the west tiles' keys
leave through the channels of the east column. Field pins are spread along
the west edge. All 2,112 key pins are spread evenly along the whole east edge
on M4 and M6, and the west-column keys turn north or south in the east zone
to reach theirs. Pin spacing is set in the floorplan script.

Inside the tile the input registers line the west edge, the crossbar takes
the west half, the encoders, masks and splitters the east half, and the output
registers line the east edge. The tile's M6 straps stop 5 um short of its west
and east edges, where its pins stand.

12.2 Track budget
-----------------

The top's horizontal signals cross a tile column only in the row channels and
margins, and an SRAM column there and on M6 over each SRAM, where the tile's
513 field wires run straight to its west-edge pins. The vertical signals of
an SRAM-to-tile channel and of the middle gap have only the channel's or the
gap's width. The usable supply of a cut is its tracks from the floorplan DEF
less those under the power straps and rails, those beside the power via
landings in the cut's zone, and the M2 tracks of the rows where cells sit,
less the global router's layer derating of ``flow/top/fastroute.tcl`` (25% on
M2 to M4, 10% on M5 to M7). The planned demand is that of the revised
floorplan: a word register beside each SRAM with a 32-bit stage and readout
bus, one field trunk per bit for the east tiles, and a registered core reset
per zone. The unchanged traffic (clocks, scan, test, resets, other logic) is
taken from the R09 global route at the same cut. Free demand is spread so
that the bands of a cut fill equally. The budget asks for every band under
70% of its usable tracks, and 22 of the 48 bands of Table 10a are at 70% or
above.

Table 10a gives the budget, generated by ``scripts/track_budget.py`` from the
floorplan of run R09 (``6_final.def``).

.. table:: Table 10a. Track budget by cut, floorplan of run R09

   =====================  ===========================  =====  ======  ======  ====
   cut                    band                         fixed  demand  usable  use
   =====================  ===========================  =====  ======  ======  ====
   west SRAM column       south margin, y 0.0-10.9     0      113     393     29%
   west SRAM column       M6 over SRAM, y 10.9-57.7    513    513     604     85%
   west SRAM column       channel 1, y 57.7-69.7       0      111     387     29%
   west SRAM column       M6 over SRAM, y 69.7-116.5   513    513     604     85%
   west SRAM column       channel 2, y 116.5-128.4     0      109     381     29%
   west SRAM column       M6 over SRAM, y 128.4-175.2  513    513     604     85%
   west SRAM column       channel 3, y 175.2-187.0     0      109     378     29%
   west SRAM column       M6 over SRAM, y 187.0-233.8  513    513     604     85%
   west SRAM column       north margin, y 233.8-245.4  0      125     435     29%
   west SRAM column       whole cut                    2,052  2,619   4,390   60%
   west tiles             south margin, y 0.0-10.9     17     131     307     43%
   west tiles             channel 1, y 58.7-69.7       0      153     358     43%
   west tiles             channel 2, y 117.5-128.4     0      153     358     43%
   west tiles             channel 3, y 176.2-187.0     0      152     355     43%
   west tiles             north margin, y 234.8-245.4  0      152     355     43%
   west tiles             whole cut                    17     742     1,734   43%
   east SRAM column       south margin, y 0.0-10.9     149    297     339     88%
   east SRAM column       M6 over SRAM, y 10.9-57.7    513    530     604     88%
   east SRAM column       channel 1, y 57.7-69.7       264    340     387     88%
   east SRAM column       M6 over SRAM, y 69.7-116.5   513    530     604     88%
   east SRAM column       channel 2, y 116.5-128.4     264    334     381     88%
   east SRAM column       M6 over SRAM, y 128.4-175.2  513    530     604     88%
   east SRAM column       channel 3, y 175.2-187.0     264    332     378     88%
   east SRAM column       M6 over SRAM, y 187.0-233.8  513    530     604     88%
   east SRAM column       north margin, y 233.8-245.4  132    303     345     88%
   east SRAM column       whole cut                    3,125  3,725   4,246   88%
   east tiles             south margin, y 0.0-10.9     132    214     312     69%
   east tiles             channel 1, y 58.7-69.7       264    264     358     74%
   east tiles             channel 2, y 117.5-128.4     264    264     358     74%
   east tiles             channel 3, y 176.2-187.0     264    264     355     74%
   east tiles             north margin, y 234.8-245.4  132    231     337     69%
   east tiles             whole cut                    1,056  1,237   1,721   72%
   middle gap             vertical tracks              931    931     560     166%
   middle zone            V, vertical tracks           1,234  1,234   2,802   44%
   west channel           row 0, vertical tracks       340    340     591     57%
   west channel           row 1, vertical tracks       373    373     591     63%
   west channel           row 2, vertical tracks       373    373     591     63%
   west channel           row 3, vertical tracks       340    340     591     57%
   east channel           row 0, vertical tracks       279    279     594     47%
   east channel           row 1, vertical tracks       312    312     594     52%
   east channel           row 2, vertical tracks       312    312     594     52%
   east channel           row 3, vertical tracks       279    279     594     47%
   west channel junction  S, horizontal                113    113     348     32%
   west channel junction  S, vertical                  340    340     572     59%
   west channel junction  C1, horizontal               111    111     259     43%
   west channel junction  C1, vertical                 373    373     572     65%
   west channel junction  C2, horizontal               109    109     262     42%
   west channel junction  C2, vertical                 373    373     572     65%
   west channel junction  C3, horizontal               109    109     257     42%
   west channel junction  C3, vertical                 373    373     572     65%
   west channel junction  N, horizontal                125    125     381     33%
   west channel junction  N, vertical                  340    340     572     59%
   east channel junction  S, horizontal                297    297     317     94%
   east channel junction  S, vertical                  279    279     594     47%
   east channel junction  C1, horizontal               340    340     263     129%
   east channel junction  C1, vertical                 312    312     594     52%
   east channel junction  C2, horizontal               334    334     266     126%
   east channel junction  C2, vertical                 312    312     594     52%
   east channel junction  C3, horizontal               332    332     257     129%
   east channel junction  C3, vertical                 312    312     594     52%
   east channel junction  N, horizontal                303    303     336     90%
   east channel junction  N, vertical                  279    279     594     47%
   =====================  ===========================  =====  ======  ======  ====

The field wires take 85% of the usable M6 over every SRAM, and no other
demand can go there. The west keys make the east SRAM column, the east
tiles and the junctions of the east channel the tight cuts. Each trunk
branches to both east banks, which puts 513 vertical wires in the gap.
The junctions and the M2 rows follow the cells placed in R09. Table 10b
gives the west keys that each band can take while staying under 70% on the
key's whole path.

.. table:: Table 10b. West keys per band against the room left at 70% on their path

   ===========================  ==============  ===========  ========  ==========  =====
   band                         keys, pins.tcl  SRAM column  junction  east tiles  least
   ===========================  ==============  ===========  ========  ==========  =====
   south margin, y 0.0-10.9     132             72           57        136         57
   channel 1, y 58.7-69.7       264             195          109       251         109
   channel 2, y 117.5-128.4     264             196          116       251         116
   channel 3, y 176.2-187.0     264             197          112       248         112
   north margin, y 234.8-245.4  132             71           64        137         64
   all bands                    1,056                                  1,023       458
   ===========================  ==============  ===========  ========  ==========  =====

A band of M6 opened through the east tiles carries 9.84 keys per um of its
height at 70%, entered on M7 east of the tile's 5 um pin column. Such a band
relieves only the east tiles' cut, since the keys still cross the east SRAM
column and the junction.

12.3 Die and tile size
----------------------

The zones gave a die of width 2W + 122 um and height 4H + 48.5 um for a tile
of W by H when the tile was sized, and the tile's size follows from that
outline. The tile area is its cell area at the starting utilization of 62%.
The outline ratio of 1.4 gives

   2W + 122 = 1.4 (4H + 48.5), so W = 2.8H - 27.05

and with the tile area A = W H

   H = (27.05 + sqrt(731.7 + 11.2 A)) / 5.6

The north margin and the gap grew by 2.5 and 3.5 um from the first outline
(2W + 118.5 by 4H + 46), in the ratio of the outline, so the tile's relation
and size did not change.

The row pitch H + 10 um is not tied to the SRAM's 46.8 um height, but H must
stay above it. The floorplan applies these to the tile's core, which is the
tile less 0.54 um on each side, counts each flop at the size of the scan flop
that replaces it, and rounds the tile up to whole rows (0.27 um) and sites
(0.054 um). The die is rounded up in the same way. Table 11 gives the outline
derived from the first synthesis and placement (run record R01). The die
grew to 2W + 125.3 by 4H + 54.2 um in run record R07 with the tile
unchanged, which gives the last two rows.

.. table:: Table 11. Tile and die outline, runs R01 and R07

   ================================  ==========================================  ==================
   quantity                          derivation                                  value
   ================================  ==========================================  ==================
   tile cell area                    synthesis                                   2,850 um2
   tile cell area with scan flops    each flop at its scan flop's size           3,048 um2
   tile H                            formula above, whole rows                   47.790 um
   tile W                            2.8H - 27.05, whole sites                   106.812 um
   tile utilization                  at the start, after placement               62%, 66%
   die width                         2W + 122, whole sites                       335.664 um
   die height                        4H + 48.5, whole rows                       239.760 um
   die area                                                                      0.0805 mm2
   die ratio                         width / height                              1.40
   die width, R07                    2W + 125.3, whole sites                     338.958 um
   die height, R07                   4H + 54.2, whole rows                       245.430 um
   ================================  ==========================================  ==================

The die of R07 is 83,190 um2 (0.0832 mm2), with a ratio of 1.38.

The RTL is frozen at commit 5fb7ef1, the last commit that changed it, with
this outline: a tile of 106.812 x 47.790 um (5,105 um2) at the starting
utilization of 62%, and a die of 338.958 x 245.430 um (83,190 um2). After
freeze an RTL change needs a reason from a report, a review finding or a
failing test.

Table 12 gives the instance counts of the same run. Placed counts include the
taps, port buffers, repair buffers and scan flops, and leave out fill.

.. table:: Table 12. Instance counts, run R01

   ======================  =================  ================
   level                   synthesized cells  placed instances
   ======================  =================  ================
   tile                    19,830             23,214
   top, own logic          15,037             53,255
   eight tiles and top                        about 239,000
   ======================  =================  ================

The top's placed count holds 8,638 taps in its channels. ``TILES``
therefore stays at 8, the value in its range of 5 to 8 that comes nearest the
planned 320,000 placed instances.

13 Power
========

Signals of the tile route on M1 to M6 and those of the top on M1 to M7. M8
and M9 carry only power. Table 13 gives the grid of each level.

.. table:: Table 13. Power grid

   =====  ===========================================================================
   level  grid
   =====  ===========================================================================
   tile   M1 and M2 rails, M5 and M6 straps (denser over the crossbar), pins on M6
   top    M1 and M2 rails in its rows, M5 and M6 straps in its zones and over
          the SRAMs, M7 straps over the whole die, M8 and M9 mesh fed from the bumps
   =====  ===========================================================================

VDD and VSS bumps alternate on a 50 um grid over the whole outline, which on
the derived die gives 18 VDD and 17 VSS bumps with 16 um pads. Each rail then
has one bump per 5,000 um2, so M8 and M9 are used almost wholly for power.
Two 2 um straps of each net lie under every pad on M8 and M9, and each pad
feeds the M9 straps of its own net.

The static drop limit is 3% per rail at 1.25 times each workload's power.
Drop is linear in current, so the limit at the workload's power is 2.4%.
Because the drops of the two levels add, the limit is split between them as
Table 14 gives.

.. table:: Table 14. Static IR drop budget per rail

   =====  ==================  ===============  ====================
   level  at workload power   at 1.25 times    at 0.63 V, 1.25 x
   =====  ==================  ===============  ====================
   tile   0.4%                0.5%             3.2 mV
   top    2.0%                2.5%             15.8 mV
   sum    2.4%                3.0%             18.9 mV
   =====  ==================  ===============  ====================

The top's share is the larger one because its mesh carries every tile's
current. The peak workload is the sustained run with random fields and every
tile keying, and the shift workload is the chain simulation with random data.
Each SRAM counts 5 mW. Two of the project's own checks hold the top to its
2.5% at 1.25 times. The first runs on the floorplan's grid alone, with the
first estimate of section 14 spread over the rows. The second runs on the
final layout, with each instance at 1.25 times the power that the
sign-off's power check finds for it in the workload, each tile at its own
run's power and each SRAM at its Liberty power plus 5 mW, as the sign-off
counts them. That power is the sign-off's at TT, so the check draws its
currents at 0.70 V and gives the drop as a share of 0.70 V, as the sign-off
does.

14 Budgets
==========

The first power estimate, from the architecture, is about 15 mW per tile,
40 mW for the top's own logic and wires and 40 mW for the SRAMs, about 200 mW
in all, or about 2.5 W/mm2 on the derived die. No power has been measured.

Table 15 gives the port delays. Minimum delays are 0. The field, key and AXI
budgets count from the mean clock arrival in the block, and the scan and test
reset budgets from ``test_clk`` at its pin.

.. table:: Table 15. Port delays

   ========================  ==============================  ==============  ===================
   ports                     clock                           maximum delay   modes
   ========================  ==============================  ==============  ===================
   ``fld_*`` inputs          ``clk``                         300 ps          func, mbist
   ``key_*`` outputs         ``clk``                         330 ps          func, mbist
   ``s_axi_*``               ``axi_clk``                     600 ps          func, mbist
   ``scan_*``                ``test_clk``                    1.0 ns          shift
   ``test_rst_n``            ``test_clk``, falling edge      0.5 ns          shift
   ========================  ==============================  ==============  ===================

The specification's limits give ``test_rst_n`` no budget. The constraints
carry it, and the sign-off configuration lists the gap as an open item.

The clock uncertainties are those of Table 6, with the addition between
``clk`` and ``axi_clk`` of section 10.1. Timing is closed with 5% OCV, setup
in all modes at SS and hold at SS and FF.

LVT is the primary threshold, and SLVT cells are at most 28% of instances.
Hold buffers are under 7% of cell area at each level, about 200 um2 in the
tile at its synthesized area and about 230 um2 in the top on the first
estimate, so SRAM and port hold is met by clock placement first. Where hold
is padded, the top uses the kit's HB delay cells, which give about 1.7
times the delay of a BUFx2 for the same area.
Utilization, channel widths, SLVT share, hold-buffer area, chain balance and
flat timing across the hierarchy are measured by the project's scripts.
Flat timing reads both final netlists with the sign-off's extracted
parasitics of each level and times each cell with one input switching at a
time, as the sign-off does. It fails on any endpoint without a constraint
except the four flops of the core and AXI reset synchronizers in shift,
whose clocks the tester stops there. Each of them is listed with its reason
beside the top's constraints.
