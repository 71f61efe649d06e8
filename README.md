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

![Placed tile](runs/002_tile_place.png)

The design is **not signed off**. This landing carries the specification, the RTL,
the testbench, the constraints and the flow through placement at both levels.
Figures below come from commit b8192f7 and the runs named beside them.

## Targets and measured figures

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, placed tile, setup WNS | 888.8 ps, WNS >= -44 ps at placement | +189.8 ps | runs/002_tile_place.rst |
| Core clock at SS, placed top, setup WNS | 888.8 ps, WNS >= -44 ps at placement | open | |
| Hold at SS and FF | 8 ps uncertainty | open (no clock tree yet) | |
| Clock insertion delay and skew | 595 ps, 100 ps | open | |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | signoff bench, top (workload run) |
| Cells, 8 tiles and top | about 186,000 | about 125,300 at `COEF_WIDTH` 16 | runs/001_size.rst |
| Tile shape and starting utilization | about 2:1, 52% | 1.95:1, 52.3% | runs/002_tile_place.rst |
| Routing layers | tile M6, top M7 | set in the flow, not routed yet | |
| SLVT share | at most 25% | 0% (synthesis uses LVT and RVT) | runs/002_tile_place.rst |
| Static IR drop | tile 1.0%, top 2.0% | open | |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants, top |

## Closed and open

Closed in this landing:

- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`)
- the whole RTL at full size, a reference model and a self-checking testbench that
  passes `signoff run signoff/tieke_dcg.toml --only lock,design,bench` (eleven runs)
- mutants at the top (three survivors, listed below)
- the tile through synthesis, floorplan, scan flop swap, placement and chain
  stitching, with placed timing met at SS

Open:

- the top's placement timing and the early sign-off of the top with the tile's views
- clock trees, routing, GDS, the tile's views and the full `signoff run` at both levels
- the own scripts for flat timing, insertion delay at the port registers, SLVT share,
  scan shift and the four-state simulation
- coverage, which joins CI at RTL freeze

Known weaknesses:

- Three mutants survive the bench. Two change only the run flags that enable stage
  clocks (`dcg_stage_clock`, `dcg_feeder`), so the outputs stay the same and only the
  clock activity differs, which no port shows. The third (a bit of the thermometer
  decoder of slot b in lane 0) is functional, and the bench needs a count sweep over
  every lane and slot to catch it.
- The block is about a third smaller than the 186,000-cell estimate at every
  accepted coefficient width (runs/001_size.rst).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls |
| `make tile-ci` | tile synthesis through placement, with the flow and floorplan checks |
| `make tile-synth`, `tile-floorplan`, `tile-place` | one tile stage from its saved database |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place` | the same for the top |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |

Build results go to `build/`, which the repository does not hold.
