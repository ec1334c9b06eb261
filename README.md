# Match-key generator

The match-key generator builds the lookup keys of one match stage of a switch
pipeline. Each core cycle it takes one extracted header (a 512-bit field bus,
a 6-bit profile ID and a valid) on its west edge and, seven cycles later,
gives one 256-bit key and eight level valids per tile on its east edge. Eight
hardened key-builder tiles, each with its own 64 x 256 profile SRAM, sit under
one top with an AXI4-Lite slave, memory BIST and a staggered-phase scan
controller. It is built in ASAP7 for 1.4 GHz at SS (0.63 V, 100 C).

![Routed top: eight tiles in two columns, each SRAM mirrored beside its tile](runs/images/keygen_top_routed_r08.png)

The picture is the routed top of run R08 (see `runs/`), drawn by `flow/top/image.tcl` at 800 pixels from the final DEF, supplies hidden.

**The design is not signed off.** The tile gives SIGNOFF PASS on its final
layout (run R07). The top has a final database, DEF and GDS, but its
detailed route does not close (every net is connected, and 39,192 router
violations are left when the router stops, run R08), so its sign-off fails. Every miss is listed in
`signoff/pending` and below.

The RTL is frozen at commit 5fb7ef1, the last commit that changed `rtl/`.
After freeze an RTL change needs a reason from a report, a review finding or
a failing test. The die outline that the tiles' 62% starting utilization
gives is 338.958 x 245.430 um (83,190 um2), with a tile of 106.812 x 47.790
um (5,105 um2), as derived in section 12.2 of the specification.

## Targets and results

The table gives each target of the requirements against the figure measured
in run R07 (tile) and run R08 (top). "Sign-off" figures come from
the sign-off command on the final layouts, "flow" figures from the layout
flow's own timing, and "own" figures from the project's scripts.

| Target | Limit | Tile | Top | Status |
|---|---|---|---|---|
| Throughput | 1.0 header a cycle, 1.34 Gpps | 1.0 a cycle at 1.4 GHz (1.40 Gpps), testbench | same | met |
| Latency, west to east | fixed, at most 11 cycles | 3 edges in the tile | 7 cycles, every profile | met |
| Setup, SS, func and mbist | 0 ps or better | +21.7 ps (sign-off) | -16.5 ps func, -14.0 ps mbist (sign-off, unclosed route) | top miss |
| Hold, FF and SS | 0 ps or better | +9.3 ps FF (sign-off) | met at FF in every mode (+4.4 ps); -7.0 ps at SS shift (sign-off) | top miss |
| Setup, shift | 0 ps or better | +2,100.9 ps (sign-off) | +553.3 ps (sign-off) | met |
| Flat timing across the hierarchy | 0 ps or better | | final netlists, top wires extracted as drawn on the unclosed route: setup -16.5 ps func and -12.4 ps mbist at SS, hold -7.0 ps shift at SS, hold at FF met (own) | top miss |
| Routing | no violation, no open | 0 violations (sign-off) | 39,192 router violations, no open net; at sign-off 44,824 violations (routing) and 612 shorts (LVS) | top miss |
| SLVT share | at most 28% of instances | 8.6% (own) | 11.1% (own) | met |
| Hold buffers | under 7% of cell area | 4.53% (own) | 11.32% (own) | top miss |
| Starting utilization | 62% in the tiles | 62% setting, 71.0% final | top rows 31.4% | met |
| Top channels | at most 12 um | | widest 11.95 um (own) | met |
| Static IR drop | 3% per rail at 1.25 x power (0.4% tile, 2.0% top at workload power) | 0.21% func, 0.026% shift (sign-off) | func 2.91% VDD and 2.51% VSS against 2.0%, shift 2.05% VDD, at the clock buffers of the middle gap's north end, with each tile at its functional 4.58 mW (sign-off); grid alone at 1.25 x estimate 2.98% VSS against 2.5% (own) | top miss |
| Scan chains | 40, balanced within 5% | 5 chains shift (own) | 40 chains of 692 to 694, 0.29%; all shift in the final netlists (own) | met |
| Memory BIST | pass on every SRAM | | all 8 pass on the final netlist; a planted fault fails only its SRAM (own) | met |
| Known outputs after reset | no X on a control output | | none in 204 samples through reset release and idle, nor in the 1,647 of the whole run (own) | met |
| Power | | 4.58 mW func, 0.61 mW shift (sign-off, TT) | 128.5 mW func, 110.8 mW shift, tiles at 4.58 mW each and SRAMs included (sign-off, TT) | |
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
is unclosed). Each of
these has a target that must fail on a damaged input: `scan-sim-bad`,
`bist-sim-fault`, `xcheck-sim-bad`, `flat-timing-bad` and `checks-bad`. Each stage saves its
database under `build/` and is redone when the content of its inputs changes.
`signoff run signoff/keygen_tile.toml` and `signoff run signoff/keygen_top.toml`
run the whole sign-off of each level; only SIGNOFF PASS is signed off.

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

- The top's detailed route does not close. After the channels were widened
  toward the 12 um limit and the column registers spread along their SRAM
  columns, global routing is still 15.1% of the die over capacity. With
  fewer hold cells the router now connects every net and stops at 39,192
  violations (R08, 84,205 and two open nets in R07). The crowded places are
  the middle gap's west edge where the row channels meet it, and the pin
  edges of both SRAM columns, where 775 SRAM pins and 801 tile pins face
  each other across 11.9 um. A probe with channels about 16 um wide, beyond
  the 12 um limit, left 8.8% over and 5,260 router violations (R07), and a
  probe that fenced the SRAM-edge logic moved the read data out of the row
  channels but let the field bus's buffers take its place (R08). Closing the
  route needs more room than the channel limit gives or fewer wires there,
  which is a floorplan or architecture decision.
- Top timing on that unclosed route misses setup by 16.5 ps (func, AXI
  request to the command profile of `config_access`) and 14.0 ps (mbist),
  and hold by 7.0 ps at SS in shift (a scan input of an R2 bank). Hold at FF
  is met in every mode. The flow's own timing still sees -93.2 ps at the
  enable of a field port clock gate near the tree root.
- The top's hold cells take 11.32% of its cell area against 7% (14.62% in
  R07). The HB delay cells now pad hold after the tree and in the shift
  mode, but the global-route stage's own repair still adds about 4,400
  BUFx2 and BUFx4. Most pad the field port registers and the R2 scan
  inputs, on the skew that the tree and global-route estimates give. On
  the routed layout the field port registers' clock is within 7 ps (SS) and
  16 ps (FF) of the port budgets' reference register, and they keep about
  60 ps of hold slack at FF behind their delay cells (R08). Taking out the
  padding that the routed layout does not need is the next step.
- The grid-only drop run at 1.25 times the estimate gives 2.98% on VSS
  against the top's 2.5% on the wider die with 17 VSS bumps (2.47% before).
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
  bars of 85% and 70%. The splitter's level-width limit now fails the bench.
  The survivors that remain are judged unobservable at the ports within the
  interface specification: the acknowledge term of the AXI write start (only
  the response time moves), AWVALID in the write-address capture, the copy
  term of BUSY after a core reset (reset lasts at least 8 cycles), the
  tile-read flag of a COMMAND write, the BIST drain count, and the shift-B
  phase held at 1, which the RTL testbench cannot see.
- The locked limits give `test_rst_n` no budget in shift; the constraints
  time its release at the pin against the falling `test_clk` edge.
- The equivalence tool (see `tools/`) proves the tile's and the top's final
  netlists equal to the RTL in functional mode. For the top, the 40 tile
  `scan_in` pins that the scan stitch drives are tied low in the netlist copy,
  as the RTL ties them, which is sound because the tile's own proof holds
  `scan_en` low. Without the tie the proof fails.
