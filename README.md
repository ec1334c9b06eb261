# Match-key generator

The match-key generator builds the lookup keys of one match stage of a switch
pipeline. Each core cycle it takes one extracted header (a 512-bit field bus,
a 6-bit profile ID and a valid) on its west edge and, seven cycles later,
gives one 256-bit key and eight level valids per tile on its east edge. Eight
hardened key-builder tiles, each with its own 64 x 256 profile SRAM, sit under
one top with an AXI4-Lite slave, memory BIST and a staggered-phase scan
controller. It is built in ASAP7 for 1.4 GHz at SS (0.63 V, 100 C).

![Routed top: eight tiles in two columns, each SRAM beside its tile](runs/images/keygen_top_routed_r25.png)

The picture is the routed top of run R25 (see `runs/`), drawn by `flow/top/image.tcl` at 800 pixels from the final DEF, supplies hidden.

**The design is not signed off.** `make signoff` ran on run R25, whose
ECO stage routes the leaf nets to the tiles' clock pins again within a
length bound on the routed top of R24, in the working checkout (not a fresh
clone) whose build folder held every stage. It gave SIGNOFF PASS for the
tile and SIGNOFF OPEN for the top with its open item listed. The top closes
its detailed route with no router violation after its ECO stage, and its
whole sign-off passes setup and hold in every mode at SS and FF, clocks and
port skew, the port budgets, the static drop, routing, DRC, LVS, power,
equivalence with the RTL, the testbench on RTL and netlists, coverage and
mutants. It stays open on one class, 29 pins over the slew limit (as on
R24). Of the project's own checks, flat timing across the hierarchy, the
scan description, the chains and the final layout's drop at 1.25 times
pass, and the grid-only drop estimate misses the top's share. Every miss is
listed in `signoff/pending` and below. The first run's summary failed on
the committed scan description, whose header still named the netlist
checksum of R24; once it was written again, a second run printed
`signoff summary: PASS, 17 checks passed or listed` (run record R25).

**Release 1.0 is commit 51fd170**, tagged `release-1.0`, made from the R18
layout (run R19). It predates the read-copy and command-enable mends, and
is not signed off. R25 is the layout of record since; no release has been
tagged from it or from R22 to R24.

The RTL was frozen at commit 5fb7ef1. It changed after freeze for the word
registers beside the SRAMs and the zone copies of the core reset (R10, with
reasons in the design review, section 4), and for the read copy of
`config_access`, which a core reset at the SRAM read edge or resets of both
domains upset (R22), and for its command start, which a change of mode
under the resets upset (R23); the last commit that changed `rtl/` is
1b607f9. The
die outline that the tiles' 62% starting utilization
gives is 338.958 x 245.430 um (83,190 um2), with a tile of 106.812 x 47.790
um (5,105 um2), as derived in section 12.2 of the specification.

## Targets and results

The table gives each target of the requirements against the figure measured
in run R25, which kept the placement and route of R24 and the tile of R13,
changed the top's ECO stage, and ran `make signoff` on both. "Sign-off"
figures come from the sign-off command on the final layouts, "flow" figures from the layout flow's own
timing, and "own" figures from the project's scripts.

| Target | Limit | Tile | Top | Status |
|---|---|---|---|---|
| Throughput | 1.0 header a cycle, 1.34 Gpps | 1.0 a cycle at 1.4 GHz (1.40 Gpps), testbench | same | met |
| Latency, west to east | fixed, at most 11 cycles | 3 edges in the tile | 7 cycles, every profile | met |
| Setup, SS, func and mbist | 0 ps or better | +21.7 ps (sign-off) | +3.4 ps at the worst flop, in `config_access`, in func and mbist; +5.4 ps at a port clock gate, +28.0 ps at a scan lockup latch and +36.3 ps at the SRAM of tile 0 (sign-off) | met |
| Hold, FF and SS | 0 ps or better | +9.3 ps FF (sign-off) | +5.3 ps at FF and +11.3 ps at SS, every mode (sign-off) | met |
| Setup, shift | 0 ps or better | +2,100.9 ps (sign-off) | +597.3 ps (sign-off) | met |
| Flat timing across the hierarchy | 0 ps or better | | final netlists with the sign-off's SPEF of both levels, single-input switching: setup +3.18 ps at SS in func and mbist, at the same `config_access` flop as the sign-off, and +5.2 ps on the path from `fld_valid` to the clock gate of field port slice 0; +597.32 ps in shift; hold +11.27 ps at SS and +5.32 ps at FF in every mode; the 4 listed unconstrained endpoints in shift, flops on stopped clocks, and no other (own) | met |
| Routing | no violation, no open | 0 violations (sign-off) | 0 router violations after the ECO stage, 0 opens, 0 shorts; DRC and LVS clean (sign-off) | met |
| Slew, load, fanout | Liberty's limits | met (sign-off) | 29 pins over the slew limit at SS, 424 ps worst, as on R24, all round the junction of the middle row channel with the gap (125 and 786 ps on R23, 31 and 563 ps on R18; failed attempts in R11, R20, R21, R23 and R24); load and fanout met (sign-off) | top miss |
| Port registers' clock skew | 125 ps from the mean | met (sign-off) | met (sign-off) | met |
| SLVT share | at most 28% of instances | 8.6% (own) | 12.1%, 5,878 of 48,741 (own) | met |
| Hold buffers | under 7% of cell area | 4.53% (own) | 3.54%, 3,111 cells (own) | met |
| Starting utilization | 62% in the tiles | 62% setting, 71.0% final | top rows 34.3% (own) | met |
| Top channels | at most 12 um | | widest 11.95 um (own) | met |
| Static IR drop | 3% per rail at 1.25 x power (0.4% tile, 2.0% top at workload power) | 0.21% func, 0.026% shift (sign-off) | func 1.84% VDD and 1.75% VSS (sign-off); shift 1.37% VDD and 1.28% VSS (sign-off, shift workload run); grid alone at 1.25 x estimate 4.39% func and 4.18% shift on VDD against 2.5% (own); final layout at 1.25 x the sign-off's instance power, currents at 0.70 V, 2.44% VDD and 2.39% VSS func, 1.83% and 1.74% shift, against 2.5% (own) | grid estimate miss (own) |
| Scan chains | 40, balanced within 5% | 5 chains of 542 to 543 (own) | 40 chains of 735 to 739, 0.54% (own); all 40 shift in the final netlists, 1,608 `test_clk` edges (own) | met |
| Memory BIST | pass on every SRAM | | all 8 pass on the final netlist; a planted fault in the SRAM of tile 5 fails only its bit (own) | met |
| Known outputs after reset | no X on a control output | | none in 204 samples through reset release and idle, nor in the 1,647 of the whole run (own) | met |
| Power | | 4.58 mW func, 0.61 mW shift (sign-off, TT) | 128.9 mW func, 111.6 mW shift, tiles at 4.58 mW each and SRAMs included (sign-off, TT) | |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 28 of 30, 18 of 20 (sign-off) | met |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% (sign-off) | met |

## Building

The tools the project needs are on the machine: the sign-off command
`signoff`, Verilator, OpenROAD with OpenROAD-flow-scripts, Yosys and KLayout,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Python 3 runs
the model and the project's own checks.

The test command, which continuous integration runs, is

    make ci

Other targets: `make synth-tile place-tile cts-tile route-tile final-tile`,
`make synth-top place-top cts-top route-top eco-top final-top` (the ECO
stage works on the routed top, see `runs/r11-setup-margin-and-eco.rst` and
`runs/r13-threshold-swaps.rst`), `make early-tile
early-top` (constraints before routing), `make check-floorplan-top
check-chains-tile check-chains-top figures-tile figures-top`, `make eq-tile
eq-top` (final netlists proved equal to the RTL),
and the project's own checks of the final netlists: `make scan-sim-tile
scan-sim-top` (scan shift through every chain), `make bist-sim` (memory BIST
of each SRAM), `make xcheck-sim` (no unknown control output after reset) and
`make flat-timing` (top and tile netlists timed as one design, with the
sign-off's SPEF of each level, so after both levels' whole sign-off; it
fails on any unconstrained endpoint but those listed with their reasons in
`constraints/top/unclocked_endpoints.txt`). `make final-ir-top final-ir-shift-top` give
the final layout's drop at 1.25 times the power that the sign-off finds for
each instance, after the top's whole sign-off. `make scan-description` writes the scan description for test
from the final netlists, which is committed as `doc/scan_chains.txt`, and
`make check-scan-description` fails when the committed copy differs. `make
views` writes the hand-off views of both levels under `build/views/` from
their final databases alone (GDS, abstract LEF, netlist, SPEF, each mode's
SDC and Liberty models at SS, TT and FF), and `make check-views-package`
checks them. `make drop-maps DROP_MAP_SIGNOFF=DIR` draws the static drop
of the sign-off's functional and shift runs of both levels, found under DIR
(`build/signoff` by default), into `runs/images/`, and `runs/ir-results.rst`
gives the figures. Each of these has a target that must fail on a damaged input:
`scan-sim-bad`, `bist-sim-fault`, `xcheck-sim-bad`, `flat-timing-bad`,
`scan-description-bad`, `views-bad`, `drop-map-bad`, `final-ir-bad` and
`checks-bad`. Each stage saves its
database under `build/` and is redone when the content of its inputs changes.
`signoff run signoff/keygen_tile.toml` and `signoff run signoff/keygen_top.toml`
run the whole sign-off of each level; only SIGNOFF PASS is signed off.

`make signoff` builds every stage of both levels in order, the top's ECO
stage included, and stops at the first stage that fails. It then runs the
whole sign-off of the tile and of the top, and every own check above with
the cell figures, channels, chains, the scan description, the grid-only
drop and the final layout's drop at 1.25 times (after a power run of the
top in the shift workload), and prints one
line for each with its log under `build/signoff/`. It fails unless each
verdict is SIGNOFF PASS or SIGNOFF OPEN and each own check passes or has its
key (such as `flat-timing/top`, listed in `flow/common/signoff.mk`) in
`signoff/pending`. `SIGNOFF_RECORD=--record` makes it a recorded run. It
takes over an hour and is not part of `make ci`. `make signoff-summary-bad`
shows its summary failing on made-up inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM and the wrapped kit cells |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock-tree and repair scripts by level |
| `tools/` | everything that names a tool, with versions |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, scan, integration notes |
| `runs/` | run table and run records |

## Open items

- Slew at the top: 29 pins over the 320 ps limit at SS (424 ps worst) on
  R25, as on R24, all round the junction of the middle row channel with the gap, on
  nets that the router detoured to 1.5 to 9 times their pin distance: 12
  inputs of repair buffers on `config_access`'s stage and readout buses and
  selects to the west word registers, 10 pins of 5 nets from its gates in
  the channel to its data registers, 5 repair buffer inputs on east field
  branches and 2 others. R23 had 125 (786 ps), most of them east bank D
  pins on field trunks that crossed at that junction; R24 fences the trunk
  drivers in the channels between the west SRAMs of tiles 0 and 1 and of
  tiles 2 and 3, which brought the count under R18's 31 (563 ps). The ECO
  slew repair of R11 and of an R24 trial, repeaters halfway in the ECO of
  R20, long nets held to M4 to M7 in R21, drivers of their own for the east
  bank branches in R23, and in R24 a slew repair on the global route's
  estimate, `config_access`'s logic in its fence and the drivers sized up
  in the ECO all failed, each by a detailed route that did not close or
  setup lost where the nets were routed again (run records R23 and R24).
- The `test_clk` port skew and the top's drop were closed in R18 (run
  record R16 to R18): the channel flops hang from the divider's own clock
  net, and the leaf clock buffers of fenced registers stand inside their
  fences.
- The grid-only drop run at 1.25 times the estimate gives 4.39% on VDD
  and 3.18% on VSS in func, and 4.18% and 2.99% in shift, against the top's
  2.5% (`make grid-ir-top grid-ir-shift-top`, R25, on the floorplan of R13
  with the trunk fences). Its estimate puts 15 mW in a tile against the
  4.58 mW that the tile's sign-off measures, and the worst drop lies in the
  top's own rows.
- The project's own drop analysis of the final layout, at 1.25 times the
  power that the sign-off finds for each instance and with the currents at
  that power's TT supply of 0.70 V (`make final-ir-top final-ir-shift-top`),
  passes on R25 with 2.44% on VDD and 2.39% on VSS in func, and 1.83% and
  1.74% in shift, both worst at the end of a row beside tile 3. The
  sign-off's check reads 1.84% on VDD at workload
  power. Its grid model makes the M1 and M2
  rails about 1.5 times more conductive along their length than the metals
  are (R21), so the own analysis is the stricter and stays the check.
- Flat timing of both final netlists with the sign-off's SPEF of both
  levels passes on R25, with +3.18 ps of setup at SS at the `config_access`
  flop that the sign-off also finds worst. It counts the port budgets from
  the mean clock arrival of every register, the tiles' included, which on
  R25 lies 2.2 ps after that of the top's own registers, from which the
  sign-off counts; the ECO stage routes the leaf nets to the tiles' clock
  pins within a length bound so that the two stay close (specification,
  section 10.1). The four flops of the core and AXI reset synchronizers in
  shift, whose clocks the tester stops, have no check; they are listed with
  their reason, and any other unconstrained endpoint fails the check. The
  router's timer by default adds delay for inputs of a gate that carry one
  signal, which the sign-off's timer does not model, and in the R18
  netlists it did so in four of the eight identical tile copies only; the
  flat session turns that model off (see `tools/`).
- The sign-off's `equiv` and `rtl` checks of the top compare the final
  netlist with the 40 tile `scan_in` pins held low, as the RTL ties them.
  In the netlist the scan stitch drives them from the ends of the top
  segments, and with `scan_en` low the tile reads them only at the scan
  inputs of its flops. Both checks pass so on R25.
- Mutants at the top: the draw has 30 in all and 20 in control logic, with
  bars of 85% and 70%, and R25 catches 28 and 18. The four survivors change
  nothing that the interface specification defines at the ports:
  - `!acknowledge` stuck at 1 in the AXI write start: in the functional mode
    the acknowledge always falls one core cycle after the request, before
    the next `axi_clk` edge, and in test mode a waiting write only starts a
    cycle earlier; the response time is free (section 7).
  - `s_axi_awvalid` stuck at 1 in the write-address capture: the register
    then follows the address only while the channel is empty and freezes at
    the handshake with the same value.
  - `tile_reading` inverted in the COMMAND branch: a COMMAND write then sets
    the tile-read flag for one cycle with its wait count at 0, which only
    raises an acknowledge that is already high and loads read data that the
    next access overwrites.
  - `drain == 0` stuck at 1 in the BIST: `mbist_done` rises in cycle 1,284
    instead of 1,286, counted as the interface specification's section 10
    counts, after the last of the 1,280 operations and within cycle 1,290;
    only a faulty SRAM, which the ports cannot make, would show
    a fail bit after it.
- Builds with fewer than eight tiles: the top floorplan places exactly eight
  tiles and SRAMs, so a build with 5 to 7 tiles stops there
  (`floorplan/tiles-5-7`), and on a trial netlist at six tiles the chains
  miss the 5% balance with a spread of 5.49% (`scan/tiles-6/balance`). Only
  eight tiles are built.
- The equivalence tool (see `tools/`) proves the tile's and the top's final
  netlists equal to the RTL in functional mode. For the top, the 40 tile
  `scan_in` pins that the scan stitch drives are tied low in the netlist copy,
  as the RTL ties them, which is sound because the tile's own proof holds
  `scan_en` low. Without the tie the proof fails.
