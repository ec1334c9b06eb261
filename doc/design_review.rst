===================================
Match-Key Generator Design Review
===================================

1 Findings on the plan
======================

The Match-Key Generator Architecture was read against the requirements,
with concrete cases worked through it, and the faults that those cases show
are listed here. The plan was then changed as stated below. Severity is B (blocks sign-off), F (breaks function) or M
(costs margin). A row stays open until its test or run has been made, and the
status gives what has been run so far.

Table 1 lists the findings with the fix and the test or run that will show
it.

.. list-table:: Table 1. Findings on the plan
   :header-rows: 1
   :widths: 6 30 4 30 24 6

   * - id
     - failing case
     - sev
     - fix in the plan
     - test or run
     - status
   * - DR-1
     - Tile of 104 x 48 um holds 3,095 um2 at 62%, but 36,000 instances need
       about 4,000 um2, and widening it to 134 um gives a die ratio of 1.63.
     - B
     - Row pitch no longer tied to the SRAM. Tile and die derived from the
       synthesized area, first estimate tile 121 x 53 um and die 362 x 258 um.
     - first synthesis cell area, tile placement (utilization and aspect),
       floorplan check
     - run: tile and top placed, R01
   * - DR-2
     - Hold on 2,112 SRAM inputs (55 ps each) needs about 770 um2 of buffers,
       about three times 7% of the top's cell area.
     - B
     - SRAM clock pins tapped about 60 ps ahead of their drivers. Hold
       budgeted per level.
     - hold-buffer area check at each level, func and mbist hold at SS and FF
       in sign-off
     - pass: top hold cells 5.79% of cell area against 7% (R09, 11.32% in
       R08); tile 4.53%; SRAM clock lead 53 to 62 ps at SS after the top
       tree (R07)
   * - DR-3
     - One bump per 5,000 um2 per rail at 2.1 W/mm2 gives about 3.7% drop
       against a 1.8% share for the top.
     - B
     - Split of 0.4% tile and 2.0% top. M8 and M9 almost wholly power, 2 um
       straps and feed points under each pad.
     - grid-only drop run, sign-off IR in func (activity of +test=workload)
       and shift at both levels
     - miss: tile sign-off drop 0.21% in func and 0.026% in shift against
       0.4% (R07); top 2.11% on VDD (VSS 1.92%) in func against 2.0%, worst
       at a clock buffer in the gap by ``config_access``, and 1.55% in
       shift, with each tile at its functional power (R09); the grid-only
       run on the wider die gives 2.98% against 2.5% (R07)
   * - DR-4
     - West-column keys placed only at the channel rows need 1,056 pins on
       46 um of edge, and the tile west edge loses M6 slots under the straps.
     - M
     - Key pins spread evenly over the east edge. Tile M6 straps kept off the
       westmost 5 um. Explicit pin spacing.
     - floorplan check (pin sides and spacing), top placement (global route
       overflow in the east zone)
     - miss: floorplan check passes, but the top's global route is 14.2%
       over capacity and its detailed route does not close (13,456 router
       violations, every net connected, R09)
   * - DR-5
     - ``test_clk`` undefined in func and mbist leaves the phase divider and
       the scan-out flops unconstrained, with 40 crossings from the lockup
       latches.
     - B
     - ``test_clk`` defined in every mode. Scan-out mux inputs gated by
       ``test_mode``.
     - early sign-off run, unconstrained endpoints and crossings in func and
       mbist at sign-off
     - whole sign-off of the routed top (R07): constrained, exceptions and
       crossings pass in func, shift and mbist
   * - DR-6
     - SRAMs on ``clk`` in shift take 2,112 inputs from shift-clocked flops,
       and random scan data writes them.
     - B
     - SRAMs clocked from their group's clock mux. ``ce_in`` and ``we_in``
       held low by ``test_mode``. Shift mode has only the test clocks.
     - shift-mode slack and crossings at sign-off, +test=shift (SRAM words
       survive a shift)
     - +test=shift passes; shift setup passes at sign-off on the unclosed top
       route, shift hold misses by 0.8 ps at FF on two scan-in paths and is
       met at SS (R09), listed
   * - DR-7
     - In mbist R1 holds no header, so a command hits an SRAM under test.
       After shift the AXI registers hold scan data.
     - F
     - Commands refused with SLVERR in mbist and test mode. Modes change only
       with all three resets asserted.
     - +test=mbist (command during BIST), +test=shift (shift, reset, first
       access)
     - +test=mbist and +test=shift pass on the RTL
   * - DR-8
     - An accepted command is lost by a core reset, altered by an AXI reset
       or a staging write, and never runs with a header in every cycle.
     - F
     - Staging writes refused while busy. Staging has no reset. A core reset
       sets a sticky ABORTED bit. Wait rule in the interface specification.
     - +test=commands (header every cycle, line-rate gaps), +test=resets
       (core and AXI reset with a command pending)
     - +test=commands and +test=resets pass on the RTL
   * - DR-9
     - Boundaries written, then ``rst_n`` held for 16 cycles, keep their old
       values because the clock gates see no strobe.
     - F
     - Each gate enabled by its write strobe or the core reset.
     - +test=resets (load, reset mid-traffic, read back, header in the first
       cycle after reset)
     - +test=resets passes on the RTL
   * - DR-10
     - A registered tile ``scan_en`` loads scan data on the first shift edge
       and drops the tile out of shift.
     - F
     - ``scan_en`` enters the tile unregistered.
     - scan shift simulation on the final netlist
     - pass: 40 of 40 chains shift through the final top and tile netlists
       (R07)
   * - DR-11
     - A thermometer range code is not a prefix code (intervals 4 to 7 are
       not one entry).
     - F
     - Slot replaced by the 4-bit interval index in bits 15:12, bits 11:0
       zero.
     - +test=ranges (every boundary, equal and unsorted boundaries),
       reference model
     - +test=ranges passes on the RTL; model unit tests pass
   * - DR-12
     - Five chains per tile fail the 5% balance with 5 to 7 tiles.
     - M
     - Chain map redone with top-only chains when ``TILES`` changes.
     - chain-balance check
     - pass at 8 tiles: 40 chains of 692 to 694, spread 0.29% (R07); at 6
       tiles the balance misses 5% (5.49%) on a trial netlist, listed
   * - DR-13
     - Slot select, compare, encode and replace take about 750 ps at SS in
       RVT against 714 ps.
     - M
     - LVT primary threshold, SLVT within 28%.
     - tile placement (slow-corner timing), SLVT share check
     - pass at the tile: sign-off setup +21.7 ps at SS, SLVT 8.6% (R07);
       top SLVT 5.6%

2 Second reading
================

A second reading of the plan, with the fixes above, found six more cases.
Their fixes are part of the specification and the interface specification.
Table 2 lists them.

.. list-table:: Table 2. Cases of the second reading
   :header-rows: 1
   :widths: 6 30 4 30 24 6

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - status
   * - DR-14
     - A reset asserted asynchronously reaches the registers of its domain
       as raw asynchronous data while the other domain runs.
     - F
     - Assertion and release both synchronized, two cycles each (interface
       specification, section 9).
     - +test=resets (each reset alone, mid-traffic, access in the first
       cycle after), clock-domain crossing check at sign-off
     - +test=resets passes on the RTL; crossing check passes at sign-off on
       the routed top (R07)
   * - DR-15
     - ``test_rst_n`` release is untimed, so the first ``test_clk`` edge can
       be a B edge and the A and B phases swap.
     - F
     - Release on a falling edge of ``test_clk``, timed against
       ``test_clk`` in shift (specification, section 9.2).
     - +test=shift, scan shift simulation on the final netlist, shift-mode
       timing at sign-off
     - constrained in shift (0.5 ns at the pin); the limits give no budget,
       listed; the shift simulation on the final netlists passes (R07)
   * - DR-16
     - No limit on the skew between the ``clk`` and ``axi_clk`` pins, so the
       paths between them are not bounded.
     - F
     - A 20 ps limit in either direction, stated for chip integration in the
       integration notes (section 2) and added as clock uncertainty in the
       constraints.
     - early sign-off run, func and mbist timing at sign-off
     - in the constraints as 20 ps of extra uncertainty; func and mbist
       timing at sign-off on the unclosed route miss setup by 58.7 ps on a
       core reset path, listed (R09)
   * - DR-17
     - A waiting command has no rule for a second command or for an AXI
       reset.
     - F
     - A second COMMAND write while one is pending gets SLVERR. An accepted
       command survives an AXI reset with BUSY and the staging protection
       kept until it completes.
     - +test=commands, +test=resets, +test=axi
     - +test=commands and +test=resets pass on the RTL
   * - DR-18
     - Range codes and masks overlap with no order, and two encoders can
       name one slot.
     - F
     - Masking before range replacement. Encoders compare the unmasked slot.
       When two enabled encoders name one slot, the lowest-numbered wins.
     - +test=ranges, reference model
     - +test=ranges passes on the RTL; model unit tests pass
   * - DR-19
     - Splitter depth has no defined meaning, the length of a disabled prefix
       is not given, and a level can be longer than 32 bits.
     - F
     - Each depth is a level's exclusive end, level 0 starts at bit 0. A
       disabled prefix acts as length 128. A level over 32 bits keeps its
       first 32 bits, and other depth values give the defined result.
     - +test=splitter, reference model
     - +test=splitter passes on the RTL; model unit tests pass

3 Findings of the layout runs
=============================

Table 3 lists the findings that came from building the layout.

.. list-table:: Table 3. Findings of the layout runs
   :header-rows: 1
   :widths: 6 30 4 30 24 6

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - status
   * - DR-20
     - Global routing of the top overflows on 36% of the die, 882% in the
       north margin, because every SRAM's 256-bit rd_out and the write bus
       meet at ``config_access`` there (2,768 nets across 1,920 tracks).
     - B
     - A registered read bank per SRAM column, so ``config_access`` takes
       two 256-bit buses and a read reaches DATA one cycle later.
       ``config_access`` at the north end of the middle zone, the banks at
       the north end of their columns, north margin 10.5 um, gap 11.5 um,
       open row channels, 10% track reserve on M5 to M7, placement density
       0.40.
     - R05, R07, +test=commands
     - open: replaced by the column registers of DR-21; bench passes
   * - DR-21
     - The read banks still sent each column's write bus and one read bus
       through the north margin, and the top's global route stayed 22.7%
       over capacity.
     - B
     - A column register beside each SRAM column holds the staging copy and
       the read capture, and only 32-bit buses run to ``config_access``. A
       read lasts eight more cycles. The channels widen toward 12 um and the
       column registers stand in strips along the SRAM pins.
     - R07, +test=commands, +test=resets, model test of a core reset during
       a read copy
     - replaced by the word registers of DR-22 (R10), after the global
       route stayed 14.2% over and 13,456 router violations were left (R09)

4 Findings on the revised floorplan
===================================

The first full pass showed that the top does not route (R07 to R09), which is
a fault of the floorplan. The specification's floorplan, configuration access
and resets were revised, and the revision was read once more against the
requirements and the changed specification alone, with track counts, the
west key path, the word registers' collisions with BIST and configuration,
each reset alone and the tile's routability worked through. Table 4 lists the
faults of the runs (DR-22), of the first revision (DR-23, DR-24) and of that
reading (DR-25 to DR-32).

.. list-table:: Table 4. Findings on the revised floorplan
   :header-rows: 1
   :widths: 6 30 4 30 24 6

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - status
   * - DR-22
     - The top's west-to-east traffic has only the channels. The west keys
       (1,056) and the field bus to the east tiles run in about 54 um of
       channel height per column beside 256-bit buses along each SRAM
       column. Global route 14.2% of the die over capacity, 13,456 router
       violations, 10,101 at the junctions of the row channels with the
       east SRAM channel (R09).
     - B
     - A word register beside each SRAM, with 32-bit buses along the
       columns. The east field bus crosses the west column once, as 512
       trunks that branch toward both east banks. A track budget by layer
       and cut, every cut under 70% (specification, section 12.2).
     - track budget table, global route at most 0.5% of gcells over,
       detailed route with zero violations
     - miss: the detailed route closes with no router violation (R11),
       but the global route stays 7% of the die over, 145% at most, and the
       budget has 22 of 48 bands at 70% or more
   * - DR-23
     - Horizontal M6 bands through the tiles cannot cross the SRAMs. Over
       an SRAM M6 is the only horizontal layer and a tile's 513 field wires
       take about 70% of its 731 tracks. In the row of tiles 1 and 5, SRAM
       5 would carry 513 field wires and 264 keys, 777 wires on 731 tracks.
     - B
     - Bands only if the budget needs them, entered from M7 over the tile
       east of its pin column. SRAM columns are crossed in the row channels,
       whose junctions the word registers clear.
     - track budget per SRAM row with the field wires counted; global route
       of the SRAM columns
     - open: no band built; budget puts the east tiles' cut at 72%
   * - DR-24
     - Coupling between top wires in a band and tile wires is extracted at
       neither level. A top key wire beside a tile net for 40 um at minimum
       spacing adds about 2.4 fF, about 12 ps on an INVx1 at SS.
     - M
     - The abstract keeps M6 blocked except the bands, with a free track at
       each band edge. Tile clock wires stay out from under the bands. The
       coupling is bounded in the integration notes and in flat timing.
     - tile sign-off with the bands, flat timing with the coupling bounded
     - open: no band built, so no such coupling exists yet
   * - DR-25
     - The 512 trunk branches to banks 2 and 3 alone take 513 of the gap's
       707 vertical tracks (73%), about 93% with the config, AXI and key
       nets that also cross the gap by ``config_access``.
     - M
     - The farther branch runs over the east SRAM column on M5 and M7 (692
       and 519 tracks, 42% for 513 nets). The specification states it.
     - global route of the gap and the east SRAM column
     - open: the gap by ``config_access`` is the global route's tightest
       spot in R10 to R15 (141% to 145%), and its sparse row-end straps
       set the functional drop (R14)
   * - DR-26
     - The vertical cut through the east SRAM column carries 3,404 to 3,483
       nets on 5,046 M4 and M6 tracks (67.5% to 69.0%) before the top's M6
       straps over the SRAMs are subtracted.
     - M
     - Either M6 kept free of straps over the SRAMs, or the west keys given
       M2 in the SRAM spaces and row channels.
     - track budget (88% with straps and R09's other logic counted)
     - open: straps kept, since the SRAMs' supply reaches M7 through them
   * - DR-27
     - With each west key in the channel nearest its pin, each inner
       channel of the east tile column carries 264 keys and about 25 other
       nets, 289 of 397 tracks (72.8%), while the margins carry 36% to 38%.
     - M
     - Key pins ordered so that the north and south rows send most of their
       keys through the margins.
     - track budget, global route of the east tile column
     - open: pin order unchanged in R10
   * - DR-28
     - The word register drives ``wd_in`` from 2 um away, so hold at the
       2,048 write-data pins rests on the SRAM clock lead alone. At FF the
       lead is about 31.5 ps, giving +7.8 ps through the access mux and
       -7.4 ps without it.
     - M
     - Hold repair at the SRAM pins on the extracted layout at FF, with the
       hold cells counted in the top's 7%.
     - hold at FF in func and mbist at sign-off, hold-cell area script
     - hold at FF passes at sign-off in every mode (R13; func and mbist
       from R11)
   * - DR-29
     - The AXI slave sampled the copy of the core reset in
       ``config_access``, so its readies fell up to one ``axi_clk`` cycle
       after ``config_access`` entered reset, and a transfer could be
       accepted while the logic behind the port was in reset.
     - F
     - The slave samples the synchronizer output, one edge ahead of the
       zone copies.
     - +test=resets (readies in a core reset)
     - fixed in the RTL; +test=resets passes on the RTL
   * - DR-30
     - The zone copies were scan flops. In shift they load scan data, so
       the interface specification's test-mode reset timing was false, and
       leaving shift with ``rst_n`` low a command left by the shift could
       write an SRAM for two edges while the copies loaded the reset.
     - F
     - The copies are plain flops, left out of the chains. Each SRAM's
       ``ce_in`` and ``we_in`` are also gated by its zone's reset.
     - scan shift simulation on the final netlist, +test=shift
     - fixed in the RTL and the scan step; the scan shift simulation of
       the R11 final netlist passes (40 of 40 chains)
   * - DR-31
     - The staging and word registers have no reset and differ after
       power-up or a shift, so a write command after writing DATA 0 alone
       writes the word register's bits 255:32, not what DATA 1 to 7 read.
     - F
     - The interface specification counts such bits as undefined (section
       6.1). No hardware change.
     - +test=commands (full staging writes before each command)
     - documented
   * - DR-32
     - The specification's flop counts per phase group and its reason for
       the reset copies (no net across the die in one cycle) were stale:
       the net from the synchronizer to the east copies spans up to 578 um
       in one cycle, with about 146 ps to spare.
     - M
     - Counts taken from the new netlist's scan description, and the
       copies' reason given as the fan-out of one zone.
     - scan description of the placed top
     - open: the group counts in the specification are not yet retaken

The same reading worked these cases through and found them sound: the west
SRAM column's cut (52%), the west tile column's cut (39%), the word-register
channels (42% and 49% of their tracks, about 216 um2 of cells a fence), the
west key path from the tile's output register to the egress register (about
+340 ps at SS), the readout and stage buses (about +220 ps), R1 through a
trunk to the far east bank (about +250 ps), the synchronizer to the farthest
zone copy (about +146 ps), a staging write followed by a command, BIST with
staging writes and refused commands, a read copy through a reset of either
domain alone, a core reset alone with the first header accepted at edge 3,
and ``mbist_done`` by edge 1,286. It judged M6 bands through the tiles not
needed once the keys are balanced over the channels, since every tile
would carry them and need a new sign-off.
