# Tieke-DCG

Tieke-DCG is a multiphase Cartesian RF-DAC code generator for ASAP7. Every cycle of a
1.125 GHz core clock it takes eight I/Q samples (9 GS/s) and drives 2,176 cell-code
lines of the DAC array beside it. Each of eight identical hardened tiles (`dcg_tile`)
is one polyphase lane: it finds the sector between two of sixteen phase vectors,
multiplies into the basis of those vectors with coefficients from a per-sector,
per-bin correction table, and sends rotated thermometer codes for data-weighted
averaging. The top (`tieke_dcg`) holds the input feeders, eight copies of the table
in `fakeram_256x64` macros, the DWA pointer logic and a request/acknowledge register
port on its own 250 MHz clock.

![Routed tile](runs/004_tile_route.png)

The block is **not signed off**. The tile (`dcg_tile`) is routed to GDS and passes
`signoff run signoff/dcg_tile.toml` in full (SIGNOFF PASS). The top is placed on the
routed tile's views and has no clock tree, routing or GDS yet, so its sign-off is open.
Figures below come from commit 10349eb and the runs named beside them. The tile's full
sign-off run on that commit gave SIGNOFF PASS with all 27 applicable checks, the figure
record included.

## Targets and measured figures

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, tile, setup at SS (routed, sign-off) | 888.8 ps, slack >= 0 | +104.8 ps | runs/004_tile_route.rst |
| Hold, tile, at FF (routed, sign-off) | 8 ps uncertainty, slack >= 0 | +8.8 ps | runs/004_tile_route.rst |
| Core clock, top, setup at SS (placed) | WNS >= -44 ps at placement | +20.1 ps | runs/005_top_place_routed_tile.rst |
| Hold, top | slack >= 0 at SS and FF | open (no clock tree) | |
| Clock insertion, tile share | about 230 ps of the 595 ps | 170.1 to 233.6 ps at SS | runs/004_tile_route.rst |
| Clock insertion and skew, whole block | 595 ps, 100 ps | open (flat timing not written) | |
| Register skew inside the tile | within 100 ps | 29.4 ps at SS | runs/004_tile_route.rst |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | signoff bench, top (workload run) |
| Cells, 8 tiles and top | about 186,000 | about 125,300 at `COEF_WIDTH` 16 | runs/001_size.rst |
| Tile shape, starting utilization | about 2:1, 52% | 1.95:1, 52.3% | runs/002_tile_place.rst |
| Outline | about 3.5:1, channels at most 12 um | 3.49:1, 11.09 um channels | runs/003_top_place.rst |
| Routing layers | tile M6, top M7 | tile M2 to M6 (routed), top not routed | runs/004_tile_route.rst |
| SLVT share | at most 25% | no SLVT cell is used (synthesis and repair take LVT and RVT); the counting script is open | |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.182%, top open | runs/004_tile_route.rst |
| Tile power on the workload | | 2.09 mW | runs/004_tile_route.rst |
| Mutants, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 at the default draw (25 of 30 at --seed 2) | signoff mutants, top |
| Mutants, tile | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 with the tile-level bench (9 of 20 without it) | runs/004_tile_route.rst |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 470 lines, 97.6% of 168 branches | signoff coverage, top |
| Coverage, tile | 90% lines and branches | 100% of 185 lines and 63 branches | tile sign-off run, runs/signoff.csv |

## Closed and open

Closed:

- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`)
- the whole RTL at full size, a reference model, a self-checking top-level testbench
  (eleven runs) and a tile-level testbench for the stage enables
- a four-state simulation in Icarus (`scripts/fourstate.sh`) from reset through table
  load and unmute
- the tile through placement, clock tree, routing, GDS and its views, signed off
- the top through placement on the tile's views, with placed timing met at SS

Open, each listed in `signoff/pending`:

- the top's clock tree, routing, GDS and full sign-off run
- the project's own scripts for flat timing across both levels, insertion delay at
  every output-port register at SS and FF, the SLVT share and the scan shift
  simulation
- RTL freeze, which follows the top's first full run

Known weaknesses:

- At the top three mutants survive. Two change only the run flags that enable stage
  clocks in `dcg_stage_clock` and `dcg_feeder`, which the top's ports cannot show
  because the top sends non-run samples only with zero data. The third is in the
  thermometer decoder of slot b in lane 0 and is functional: the bench needs a count
  sweep over every lane and slot.
- With another draw of mutants (`--seed 2`) the top bench catches 25 of 30, one short.
  Two survivors flip one bit of the products with T in the sector stage, which 1,403
  boundary cases through every lane did not reach. The others are not visible at the
  ports: a live flag stuck at 1 on a forced-zero sample, and enables of the bridge
  that the four-phase handshake recovers from.
- At the tile the control mutants reach 17 of 20 only with the tile-level bench. At a
  release only the design's own bench counts, which catches 9 of 20.
- The tile's latest clock pins arrive at 233.6 ps, 3.6 ps over its 230 ps share.
- Hold inside the tile at FF has 8.8 ps, so the 4 to 6 ps that flat timing usually
  loses would leave little. Flat timing has not been run.
- The flow SDC at the top times `scan_enable` at the core period (-626.5 ps), which
  the repair has to ignore.
- The block is about a third smaller than the 186,000-cell estimate at every
  accepted coefficient width (runs/001_size.rst).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls |
| `make tile-ci` | tile synthesis through placement, with the flow and floorplan checks |
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views` | one tile stage from its saved database |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place` | the same for the top |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `bash scripts/fourstate.sh` | the four-state simulation |

Build results go to `build/`, which the repository does not hold.
