# Match-key generator

The match-key generator builds the lookup keys of one match stage of a switch
pipeline. Each core cycle it takes one extracted header (a 512-bit field bus,
a 6-bit profile ID and a valid) on its west edge and, seven cycles later,
gives one 256-bit key and eight level valids per tile on its east edge. Eight
hardened key-builder tiles, each with its own 64 x 256 profile SRAM, sit under
one top with an AXI4-Lite slave, memory BIST and a staggered-phase scan
controller. It is built in ASAP7 for 1.4 GHz at SS (0.63 V, 100 C).

![Routed top: eight tiles in two columns, each SRAM beside its tile](runs/images/keygen_top_routed_r18.png)

The picture is the routed top of run R18 (see `runs/`), drawn by `flow/top/image.tcl` at 800 pixels from the final DEF, supplies hidden.

**The design is not signed off.** The tile gives SIGNOFF PASS on its final
layout (rebuilt in R13, as in R07). The top closes its detailed route with
no router violation after its ECO stage (R18), and its whole sign-off passes
setup and hold in every mode at SS and FF, clocks and port skew, the static
drop in both workloads, routing, DRC, LVS, power, the testbench on RTL and
netlists, coverage and mutants. It stays open on two classes: 31 pins over
the slew limit, and the budget of `test_rst_n`, which the specification's
limits do not give; two tool rows stay open as well. Of the project's own
checks, flat timing meets setup and hold in every mode and fails only on
four reset-synchronizer flops whose clocks are stopped in shift, and both
the grid-only drop estimate and the project's own drop analysis of the
final layout at 1.25 times the functional power miss the top's share. Every
miss is listed in `signoff/pending` and below.

**Release 1.0 is commit 51fd170**, tagged `release-1.0`. `make signoff`
ran from a clean clone of it with an empty build folder (run R19): SIGNOFF
PASS for the tile, SIGNOFF OPEN for the top with every open item listed, and
every own check passed or listed (14 of 14). `make views` and `make
check-views-package` passed in the same clone. Under `signoff run
--release`, which fails on any open item, the tile passes and the top
fails on the items listed below. The release is not signed off. After the
release, run R20 rebuilt R18 and ran the whole sign-off of both levels
again with the same verdicts and figures, tried repeaters on the slew
misses in the ECO stage (not kept), and added the own drop check of the
final layout at 1.25 times, so `make signoff` now prints 16 lines (two verdicts and 14 own checks). Run
R21 made a third attempt at the slew misses before detailed routing (long
nets held to M4 to M7, not kept), found the causes of the flat-timing and
drop-analysis differences, and changed those two checks accordingly. The
layout of record is still R18, and `make signoff` has not run again from a
clean checkout since R19.

The RTL was frozen at commit 5fb7ef1. It changed after freeze for the word
registers beside the SRAMs and the zone copies of the core reset (R10, with
reasons in the design review, section 4); the last commit that changed
`rtl/` is 180dc8c. The die outline that the tiles' 62% starting utilization
gives is 338.958 x 245.430 um (83,190 um2), with a tile of 106.812 x 47.790
um (5,105 um2), as derived in section 12.2 of the specification.

## Targets and results

The table gives each target of the requirements against the figure measured
in the release run R19, which rebuilt both levels from a clean checkout and
reproduced the tile of R13 and the top of R18. "Sign-off" figures come from the sign-off
command on the final layouts, "flow" figures from the layout flow's own
timing, and "own" figures from the project's scripts.

| Target | Limit | Tile | Top | Status |
|---|---|---|---|---|
| Throughput | 1.0 header a cycle, 1.34 Gpps | 1.0 a cycle at 1.4 GHz (1.40 Gpps), testbench | same | met |
| Latency, west to east | fixed, at most 11 cycles | 3 edges in the tile | 7 cycles, every profile | met |
| Setup, SS, func and mbist | 0 ps or better | +21.7 ps (sign-off) | +25.1 ps func, +23.2 ps mbist (sign-off) | met |
| Hold, FF and SS | 0 ps or better | +9.3 ps FF (sign-off) | +4.7 ps at FF and +7.0 ps at SS, every mode (sign-off) | met |
| Setup, shift | 0 ps or better | +2,100.9 ps (sign-off) | +601.3 ps (sign-off) | met |
| Flat timing across the hierarchy | 0 ps or better | | final netlists with the sign-off's SPEF of both levels, single-input switching: setup +19.57 ps at SS in func and mbist, +601.15 ps in shift; hold +7.03 ps at SS and +4.67 ps at FF in every mode; 4 unconstrained endpoints in shift, flops on stopped clocks (own, R21 on the R18 layout) | top miss |
| Routing | no violation, no open | 0 violations (sign-off) | 0 router violations after the ECO stage, 0 opens, 0 shorts; DRC and LVS clean (sign-off) | met |
| Slew, load, fanout | Liberty's limits | met (sign-off) | 31 pins over the slew limit at SS, 563 ps worst, after three attempts (R11, R20, R21); load and fanout met (sign-off) | top miss |
| Port registers' clock skew | 125 ps from the mean | met (sign-off) | met; `test_clk` phase divider 56 ps from the mean in shift at SS (sign-off) | met |
| SLVT share | at most 28% of instances | 8.6% (own) | 10.1%, 4,875 of 48,056 (own) | met |
| Hold buffers | under 7% of cell area | 4.53% (own) | 3.98%, 3,530 cells (own) | met |
| Starting utilization | 62% in the tiles | 62% setting, 71.0% final | top rows 33.6% (own) | met |
| Top channels | at most 12 um | | widest 11.95 um (own) | met |
| Static IR drop | 3% per rail at 1.25 x power (0.4% tile, 2.0% top at workload power) | 0.21% func, 0.026% shift (sign-off) | func 1.87% VDD and 1.42% VSS (sign-off); shift 1.34% VDD and 1.14% VSS (sign-off, R18 layout, shift workload run); grid alone at 1.25 x estimate 4.34% func and 4.13% shift on VDD against 2.5% (own); final layout at 1.25 x the sign-off's instance power, currents at 0.70 V, 2.70% VDD and 2.20% VSS func, 1.94% and 1.63% shift, against 2.5% (own, R21) | top miss (own) |
| Scan chains | 40, balanced within 5% | 5 chains of 542 to 543 (own) | 40 chains of 735 to 738, 0.41% (own); all 40 shift in the final netlists, 1,606 `test_clk` edges (own) | met |
| Memory BIST | pass on every SRAM | | all 8 pass on the final netlist; a planted fault fails only its SRAM (own) | met |
| Known outputs after reset | no X on a control output | | none in 204 samples through reset release and idle, nor in the 1,647 of the whole run (own) | met |
| Power | | 4.58 mW func, 0.61 mW shift (sign-off, TT) | 128.5 mW func, 111.3 mW shift (R18 layout), tiles at 4.58 mW each and SRAMs included (sign-off, TT) | |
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
sign-off's SPEF of each level, so after both levels' whole sign-off). `make final-ir-top final-ir-shift-top` give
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
the cell figures, channels, chains, the grid-only drop and the final
layout's drop at 1.25 times (after a power run of the top in the shift
workload), and prints one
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

- Slew at the top: 31 pins over the 320 ps limit at SS (563 ps worst). Each
  is a two-pin net between repair buffers that the detailed route drew 1.5
  to 2.4 times as long as its guides, with 30 to 110 um on M2 and M3 where
  the guides lay on M4 to M7, at the two crowded junctions of the middle
  gap and of the channel west of tile 4 (R21). Three attempts failed: the
  ECO slew repair of R11, repeaters halfway on 34 loads in the ECO of R20,
  and in R21, before detailed routing, long nets held to M4 to M7, which
  left the route at 66 to 3,110 violations and, where it came near closing,
  51 slew pins. A further attempt would widen the row channels at those
  junctions.
- The `test_clk` port skew and the top's drop were closed in R18 (run
  record R16 to R18): the channel flops now hang from the divider's own
  clock net (56 ps from the mean against 125 ps), and the leaf clock
  buffers of fenced registers stand inside their fences, which took the
  functional drop from 2.45% to 1.87% on VDD. Earlier trials with a strap
  pair at the channels' row ends (R14, R15) did not route.
- The grid-only drop run at 1.25 times the estimate gives 4.34% on VDD
  and 3.15% on VSS in func, and 4.13% and 2.96% in shift, against the top's
  2.5% (`make grid-ir-top grid-ir-shift-top`, R13 floorplan). Its estimate
  puts 15 mW in a tile against the 4.58 mW that the tile's sign-off
  measures, and the worst drop lies in the SRAM-to-tile channel of tile 0.
- The project's own drop analysis of the final layout, at 1.25 times the
  power that the sign-off finds for each instance and with the currents at
  that power's TT supply of 0.70 V (`make final-ir-top final-ir-shift-top`,
  R21), gives 2.70% on VDD and 2.20% on VSS in func against 2.5%, and 1.94%
  and 1.63% in shift, which pass. The sign-off's check reads 1.87% at
  workload power at the same cell (2.33% at 1.25 times), because its grid
  model makes the M1 and M2 rails about 1.5 times more conductive along
  their length than the metals are; with M1 and M2 lowered by that factor
  the own analysis gives the sign-off's figure (R21). The own analysis is
  the stricter and stays the check.
- Flat timing of both final netlists with the sign-off's SPEF of both
  levels meets setup (+19.57 ps at SS) and hold (+4.67 ps at FF) in every
  mode (R21, R18 layout). It fails on the four flops of the core and AXI
  reset synchronizers in shift, whose clocks the tester stops, so they
  capture nothing and have no check; no constraint makes the timer count
  them. The router's timer by default adds delay for inputs of a gate that
  carry one signal, which the sign-off's timer does not model, and in the
  R18 netlists it did so in four of the eight identical tile copies only
  (-9.44 ps there); the flat session turns that model off (see `tools/`).
- The sign-off's `equiv` and `rtl` checks of the top fail on the 40 tile
  `scan_in` pins that the scan stitch rewires: its list of inserted ports
  takes top ports only, which signoff 1.6d still does. These are tool rows
  in `signoff/pending`. A chain order that left those pins tied as in the
  RTL would take the tiles' chains off the top's chains, which the plan
  runs through the tiles, so none was built. The scan shift simulation of
  the final netlists and the equivalence tool's proof of the top stand in.
- Mutants at the top: the draw has 30 in all and 20 in control logic, with
  bars of 85% and 70%, and R18 catches 28 and 18. The four survivors change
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
  - `drain == 0` stuck at 1 in the BIST: `mbist_done` rises in cycle 1,281
    instead of 1,283, after the last of the 1,280 operations and within
    cycle 1,290; only a faulty SRAM, which the ports cannot make, would show
    a fail bit after it.
- The locked limits give `test_rst_n` no budget in shift; the constraints
  time its release at the pin against the falling `test_clk` edge.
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
