# Match-key generator

The match-key generator builds the lookup keys of one match stage of a switch
pipeline. Each core cycle it takes one extracted header (a 512-bit field bus,
a 6-bit profile ID and a valid) on its west edge and, seven cycles later,
gives one 256-bit key and eight level valids per tile on its east edge. Eight
hardened key-builder tiles, each with its own 64 x 256 profile SRAM, sit under
one top with an AXI4-Lite slave, memory BIST and a staggered-phase scan
controller. It is built in ASAP7 for 1.4 GHz at SS (0.63 V, 100 C).

![Routed top: eight tiles in two columns, each SRAM mirrored beside its tile](runs/images/keygen_top_routed_r09.png)

The picture is the routed top of run R09 (see `runs/`), drawn by `flow/top/image.tcl` at 800 pixels from the final DEF, supplies hidden.

**The design is not signed off.** The tile gives SIGNOFF PASS on its final
layout (run R07). The top has a final database, DEF and GDS, but its
detailed route does not close (every net is connected, and 13,456 router
violations are left when the router stops, run R09), so its sign-off fails. Every miss is listed in
`signoff/pending` and below.

The RTL is frozen at commit 5fb7ef1, the last commit that changed `rtl/`.
After freeze an RTL change needs a reason from a report, a review finding or
a failing test. The die outline that the tiles' 62% starting utilization
gives is 338.958 x 245.430 um (83,190 um2), with a tile of 106.812 x 47.790
um (5,105 um2), as derived in section 12.2 of the specification.

## Targets and results

The table gives each target of the requirements against the figure measured
in run R07 (tile) and run R09 (top). "Sign-off" figures come from
the sign-off command on the final layouts, "flow" figures from the layout
flow's own timing, and "own" figures from the project's scripts.

| Target | Limit | Tile | Top | Status |
|---|---|---|---|---|
| Throughput | 1.0 header a cycle, 1.34 Gpps | 1.0 a cycle at 1.4 GHz (1.40 Gpps), testbench | same | met |
| Latency, west to east | fixed, at most 11 cycles | 3 edges in the tile | 7 cycles, every profile | met |
| Setup, SS, func and mbist | 0 ps or better | +21.7 ps (sign-off) | -58.7 ps func and mbist, a core reset path (sign-off, unclosed route) | top miss |
| Hold, FF and SS | 0 ps or better | +9.3 ps FF (sign-off) | met at SS in every mode and at FF in func and mbist (+4.4 ps); -0.8 ps at FF shift, two scan inputs (sign-off) | top miss |
| Setup, shift | 0 ps or better | +2,100.9 ps (sign-off) | +555.8 ps (sign-off) | met |
| Flat timing across the hierarchy | 0 ps or better | | final netlists, top wires extracted as drawn on the unclosed route: setup -59.85 ps func and mbist at SS, hold -0.35 ps shift at FF, hold at SS met (own) | top miss |
| Routing | no violation, no open | 0 violations (sign-off) | 13,456 router violations, no open net; at sign-off 15,861 violations (routing), 729 shorts (LVS) and 2,752 DRC markers | top miss |
| SLVT share | at most 28% of instances | 8.6% (own) | 10.0% (own) | met |
| Hold buffers | under 7% of cell area | 4.53% (own) | 5.79%, 4,745 cells (own) | met |
| Starting utilization | 62% in the tiles | 62% setting, 71.0% final | top rows 30.2% | met |
| Top channels | at most 12 um | | widest 11.95 um (own) | met |
| Static IR drop | 3% per rail at 1.25 x power (0.4% tile, 2.0% top at workload power) | 0.21% func, 0.026% shift (sign-off) | func 2.11% VDD against 2.0% (VSS 1.92%), at a clock buffer in the gap by `config_access`; shift 1.55% VDD and 1.38% VSS; each tile at its functional 4.58 mW (sign-off); grid alone at 1.25 x estimate 2.98% VSS against 2.5% (own) | top miss |
| Scan chains | 40, balanced within 5% | 5 chains shift (own) | 40 chains of 692 to 694, 0.29%; all shift in the final netlists (own) | met |
| Memory BIST | pass on every SRAM | | all 8 pass on the final netlist; a planted fault fails only its SRAM (own) | met |
| Known outputs after reset | no X on a control output | | none in 204 samples through reset release and idle, nor in the 1,647 of the whole run (own) | met |
| Power | | 4.58 mW func, 0.61 mW shift (sign-off, TT) | 128.5 mW func, 110.9 mW shift, tiles at 4.58 mW each and SRAMs included (sign-off, TT) | |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 26 of 30, 18 of 20 (sign-off `mutants`, CI run) | met |
| Coverage | 90% lines and branches | 100% and 100% | passes (sign-off) | met |

## Building

The tools the project needs are on the machine: the sign-off command
`signoff`, Verilator, OpenROAD with OpenROAD-flow-scripts, Yosys and KLayout,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Python 3 runs
the model and the project's own checks.

The test command, which continuous integration runs, is

    make ci

Other targets: `make synth-tile place-tile cts-tile route-tile final-tile`,
`make synth-top place-top cts-top route-top final-top`, `make early-tile
early-top` (constraints before routing), `make check-floorplan-top
check-chains-tile check-chains-top figures-tile figures-top`, `make eq-tile
eq-top` (final netlists proved equal to the RTL),
and the project's own checks of the final netlists: `make scan-sim-tile
scan-sim-top` (scan shift through every chain), `make bist-sim` (memory BIST
of each SRAM), `make xcheck-sim` (no unknown control output after reset) and
`make flat-timing FLAT_TIMING_TOP=extracted` (top and tile netlists timed as
one design, with the top's wires extracted from its final DEF while its route
is unclosed). `make scan-description` writes the scan description for test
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
`scan-description-bad`, `views-bad`, `drop-map-bad` and `checks-bad`. Each stage saves its
database under `build/` and is redone when the content of its inputs changes.
`signoff run signoff/keygen_tile.toml` and `signoff run signoff/keygen_top.toml`
run the whole sign-off of each level; only SIGNOFF PASS is signed off.

`make signoff` builds every stage of both levels in order, the top's ECO
stage included, and stops at the first stage that fails. It then runs the
whole sign-off of the tile and of the top, and every own check above with
the cell figures, channels, chains and the grid-only drop, and prints one
line for each with its log under `build/signoff/`. It fails unless each
verdict is SIGNOFF PASS or SIGNOFF OPEN and each own check passes or has its
key (such as `flat-timing/top`, listed in `flow/common/signoff.mk`) in
`signoff/pending`. `SIGNOFF_RECORD=--record` makes it a recorded run. It
takes over an hour and is not part of `make ci`, and it has not yet been run
in full; `make signoff-summary-bad` shows its summary failing on made-up
inputs.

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

- The top's detailed route does not close. The router connects every net
  and stops at 13,456 violations (R09; 39,192 in R08, 84,205 and two open
  nets in R07), with global routing 14.2% of the die over capacity. R09
  fenced each R2 bank between its two tiles and gave each tile its own field
  driver, which took the field bus's vertical trunks out of the channels
  between the SRAM columns and their tiles. What is left sits where the row
  channels meet the east SRAM column's channel to its tiles (10,101 of the
  13,456), beside the tiles' read data pins: there the west tiles' keys
  cross the channel's vertical SRAM read and write buses. A probe with
  channels about 16 um wide, beyond the 12 um limit, left 5,260 router
  violations (R07). The router rests on its own when its count stops
  falling, so more passes do not close the route (R09).
- Top timing on that unclosed route misses setup by 58.7 ps in func and
  mbist, on the core reset's path to the level valids of tile 1, where the
  global-route stage's hold repair put five BUFx2 and an HB1 cell ahead of
  the reset's fan-out, and hold by 0.8 ps at FF in shift (two scan inputs).
  Hold at SS is met in every mode. The flow's own timing sees -68.4 ps on
  the same reset path. On the routed layout the hold paths through those
  six cells keep at least 74.8 ps of slack at FF in func and mbist. A probe
  ECO that removed them gave -47.5 ps setup and left 11,775 router
  violations in place of 13,456, and a probe that removed 2,233 of the 4,745
  hold cells by their routed hold slack gave 11,101 violations, setup
  -13.8 ps (func) and -28.0 ps (mbist) and hold -2.7 ps at FF (R09). An ECO
  stage of this kind is not yet part of the flow.
- No repair runs on the routed top yet: the post-route repair changed
  nothing on the unclosed route (R08). The slew misses (55 pins, most on
  one inverter's net and on the scan-out channel selects) and the shift pad
  over its load limit stay open until an ECO stage on the routed database
  takes them on.
- The top's functional drop is 2.11% on VDD against 2.0%, at a clock buffer
  in the gap at the north end of `config_access` (2.91% in R08, before
  `config_access` moved to the middle of the gap). The shift drop is within.
- The grid-only drop run at 1.25 times the estimate gives 4.34% on VDD
  and 3.15% on VSS in func, and 4.13% and 2.96% in shift, against the top's
  2.5% (`make grid-ir-top grid-ir-shift-top`, R13 floorplan).
- The flow's extraction refuses the unclosed top route and writes no
  parasitics file, so flat timing reads parasitics that OpenROAD extracts
  from the final DEF, with the shorts as drawn. Its
  figures are estimates, and they match the sign-off's within a fraction of
  a picosecond.
- The sign-off's `equiv` and `rtl` checks of the top fail on the 40 tile
  `scan_in` pins that the scan stitch rewires: its list of inserted ports
  takes top ports only, which signoff 1.6d still does. This is a tool row in
  `signoff/pending`; the scan shift simulation of the final netlists and the
  equivalence tool's proof of the top stand in.
- Mutants at the top: the draw has 30 in all and 20 in control logic, with
  bars of 85% and 70%. A test that writes every SRAM from the word staged in
  test mode kills the shift-B phase mutant. The five survivors of the last
  full draw change nothing that the interface specification defines at the
  ports:
  - `!acknowledge` stuck at 1 in the AXI write start: in the functional mode
    the acknowledge always falls one core cycle after the request, before
    the next `axi_clk` edge, and in test mode a waiting write only starts a
    cycle earlier; the response time is free (section 7).
  - `s_axi_awvalid` stuck at 1 in the write-address capture: the register
    then follows the address only while the channel is empty and freezes at
    the handshake with the same value.
  - `copy_active` stuck at 0 in BUSY: BUSY differs only for one cycle while
    a core reset that dropped a read copy is still in effect, and a reset
    lasts at least eight cycles (section 9.1), so no access is answered then.
    After the word-register change this mutant is no longer drawn.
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
- The equivalence tool (see `tools/`) proves the tile's and the top's final
  netlists equal to the RTL in functional mode. For the top, the 40 tile
  `scan_in` pins that the scan stitch drives are tied low in the netlist copy,
  as the RTL ties them, which is sound because the tile's own proof holds
  `scan_en` low. Without the tie the proof fails.
