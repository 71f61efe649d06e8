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

![Routed top](runs/006_top_route.png)

The block is **not signed off**. Both levels are routed to GDS. The tile (`dcg_tile`)
passes `signoff run signoff/dcg_tile.toml` in full (SIGNOFF PASS, 27 checks, rerun on
commit eef68ca). The top (`tieke_dcg`) has run `signoff run signoff/tieke_dcg.toml` in
full on its second routed layout (commit eef68ca): every check passes, DRC, LVS, IR
and equivalence included, except hold at FF (-7.0 ps), clock-pin slew at TT, signal
slew on the scan enable tree and the figure record, which waits for a passing run. The project's own flat timing still misses the 100 ps skew
target by 4.5 ps and hold at FF by 7.0 ps. The RTL is frozen (`doc/spec.rst`). Figures
below come from commit eef68ca and the runs named beside them.

## Targets and measured figures

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +104.8 ps | runs/004_tile_route.rst, signoff.csv |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.8 ps | runs/004_tile_route.rst |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0 | +0.5 ps | runs/006_top_route.rst |
| Hold, top, at FF (sign-off, tile views) | slack >= 0 | **-7.0 ps**, 7 of 4,827 endpoints (scan-in paths) | runs/006_top_route.rst |
| Flat timing, both levels, setup at SS | slack >= 0 | +0.5 ps (func), +644.2 ps (shift) | runs/006_top_route.rst |
| Flat timing, both levels, hold at FF | slack >= 0 | **-7.0 ps** (func and shift); inside the tiles +8.8 ps | runs/006_top_route.rst |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 481.5 ps at SS, 290.3 ps at FF | runs/006_top_route.rst |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | **104.5 ps** at SS, 61.2 ps at FF | runs/006_top_route.rst |
| Insertion at every output-port register | report at SS and FF | cell_code 397.4 to 438.6 ps (SS), 240.7 to 274.4 ps (FF) | runs/006_port_insertion.csv |
| Clock-pin slew at TT, top (sign-off) | at most 60 ps | **74.1 ps**, 29 of 1,613 pins | runs/006_top_route.rst |
| Signal slew at SS, top (sign-off) | at most 320 ps | **340.3 ps**, 33 pins on the scan enable tree | runs/006_top_route.rst |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | signoff bench, top (workload run) |
| Cells, tile and top | plan from the first synthesis: tile 14,897, top 6,144 (sign-off bound 30,000 and 12,500) | tile 14,897, top 6,144 synthesized; 136,820 in the final netlists of all nine | runs/001_size.rst |
| Die area | tile at most 3,970 um2, top at most 59,500 um2 | tile 3,964.6 um2, top 59,460.3 um2 (130.464 x 455.760 um) | runs/004, runs/003 |
| Tile shape, starting utilization | about 2:1, 52% | 1.95:1, 52.3% | runs/002_tile_place.rst |
| Outline | about 3.5:1, channels at most 12 um | 3.49:1, 11.09 um channels | runs/003_top_place.rst |
| Routing layers | tile M6, top M7, power M8 and M9 | tile M2 to M6, top M2 to M7, 0 overflow, 0 DRC beyond stock classes | runs/004, runs/006 |
| SLVT share | at most 25% | 0% at both levels (0 of 136,820 cells) | `make slvt-share`, runs/006 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.18%, top 0.94% (VDD) with each tile at 2.09 mW | runs/004, runs/006 |
| Power on the workload | | tile 2.09 mW, whole block 69.2 mW | runs/004, runs/006 |
| Scan shift, every chain | every flop on one chain | tile 8 chains, 2,061 flops; top 9 chains, 18,101 flops | `make scan-shift-tile scan-shift-top` |
| Four-state simulation | no control output unknown after reset | pass | `make fourstate` |
| Mutants, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 at the default draw; 27 and 18 at --seed 2; 27 and 18 at --seed 3 | signoff mutants, top |
| Mutants, tile | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 with the tile-level bench (15 of 20 on a rerun; 8 of 20 without it) | signoff mutants, tile |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 470 lines, 97.6% of 168 branches | signoff coverage, top |
| Coverage, tile | 90% lines and branches | 100% of 185 lines and 63 branches | signoff.csv |

## Closed and open

Closed:

- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`)
- the whole RTL at full size, frozen; a reference model, a self-checking top-level
  testbench (twelve runs) and a tile-level testbench for the stage enables
- the tile through placement, clock tree, routing, GDS and its views, signed off
- the top through its clock tree, routing and GDS on the tile's views, with its full
  sign-off run recorded (runs/006_top_route.rst)
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report (`make flat-timing`, `make port-insertion`,
  `make flat-timing-selftest`), the SLVT share (`make slvt-share`), the scan shift
  simulation (`make scan-shift-tile`, `make scan-shift-top`, `make scan-shift-selftest`)
  and the four-state simulation (`make fourstate`)

Open, each listed in `signoff/pending` with its figure:

- hold at FF at the top (-7.0 ps on scan-in paths), clock-pin slew at TT in the DWA
  gates' trees, signal slew on the scan enable tree, and the skew of 104.5 ps, which is
  set by the command registers of tables 2 to 7
- a run of `make signoff` in one piece from a clean checkout. Its build half (`make
  signoff-build`, synthesis to GDS at both levels) ran from a fresh clone at 4 threads
  and reached GDS at both levels in about three hours; the sign-off runs and own checks
  above were run on the 8-thread tile build and the top built on it, since runs repeat
  exactly only at a fixed thread count

Known weaknesses:

- The stock repair after global routing runs with `scan_enable` held at 0 by case
  analysis, so it skips that net, which is why its tree misses the slew limit.
- The trim of the top's clock tree (`flow/tieke_dcg/balance_tree.tcl`) only delays
  early groups. The latest group, the tables' command registers, sets the skew.
- Hold repair needs about 2,700 buffers at the top, most of them on SRAM inputs, and a
  margin above 12 ps runs out of buffers (RSZ-0060).
- At the top three mutants survive at the default draw, and none of them can be seen
  at the ports. Two keep a stage's run flag or clock gate open, which the top cannot
  show because every run ends with a zero flush and non-run samples carry only zero
  data. The third (`dcg_thermometer`, `count_low > 7` on a 4-bit value) is equivalent,
  since the comparison depends only on bit 3. A count sweep through every lane and
  slot was added anyway.
- The survivors at --seed 2 and 3 are of the same kinds, plus bridge enables whose
  command values are held stable by the register-port protocol and one outcome at
  `rst_csr_n` that the interface leaves open ("may or may not have taken effect").
- At the tile the control mutants reach 16 of 20 with the tile-level bench, and one of
  them (an equivalent stage-6 gate mutant) is set aside in some runs and survives in
  others, so the figure moves between 15 and 16 of 20. At a release only the design's
  own bench counts, which catches 8 of 20.
- The tile's latest clock pins arrive at 233.6 ps, 3.6 ps over its 230 ps share.
- Flat timing times shift mode with `scan_enable` held at the registers' SE pins, because
  OpenSTA passes no clock edge through a clock gate whose SE is held at 1.
- The block is about a third smaller than the 186,000-cell estimate at every
  accepted coefficient width (runs/001_size.rst).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls |
| `make tile-ci` | tile synthesis through placement, with the flow and floorplan checks |
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views` | one tile stage from its saved database |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final` | the same for the top |
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks |
| `make views` | GDS, LEF, Liberty at SS, TT (tile) and FF, netlist, SPEF and SDC of both levels in `build/views/` |
| `make flat-timing`, `port-insertion`, `slvt-share` | flat timing of both levels at SS and FF in both modes, the output-port register report, the SLVT count |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation through every chain |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `make fourstate` | the four-state simulation |

Build results go to `build/`, which the repository does not hold.
