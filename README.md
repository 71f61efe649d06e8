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

![Routed top](runs/007_top_closure.png)

The block is **not signed off**. Both levels are routed to GDS. The tile (`dcg_tile`)
passes `signoff run signoff/dcg_tile.toml` in full on its own testbench (SIGNOFF PASS,
27 checks, recorded in `runs/signoff.csv`). The top (`tieke_dcg`) was rebuilt from
placement with a clock tree designed in two balanced branches, a scan enable tree by
band and a scripted ECO stage, and ran `signoff run signoff/tieke_dcg.toml --record` in
full on commit 4db5c84 (SIGNOFF FAIL): setup, signal slew, DRC, LVS, equivalence and
every other check pass except hold at FF on 49 I/Q inputs (-7.7 ps), clock-pin slew at
TT on 14 pins (61.2 ps against 60 ps) and static drop on VSS (2.04% against 2.0%, with
each tile at the 13.52 mW of its full-rate workload); two pending rows that had nothing
left to fail were removed after it. The project's flat timing meets skew (69.8 ps at SS)
and insertion (484.1 ps) and misses hold. The RTL is frozen (`doc/spec.rst`). Figures
below come from commit 4db5c84 (top, runs/007) and the runs named beside them.

## Targets and measured figures

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +104.8 ps | runs/004_tile_route.rst, signoff.csv |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.8 ps | runs/004_tile_route.rst |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0 | +20.9 ps | runs/007_top_closure.rst |
| Hold, top, at FF (sign-off, tile views) | slack >= 0 | **-7.7 ps**, 49 of 4,827 endpoints (I/Q inputs of lanes 5 to 7) | runs/007_top_closure.rst |
| Flat timing, both levels, setup at SS | slack >= 0 | +20.9 ps (func), +609.4 ps (shift) | runs/007_top_closure.rst |
| Flat timing, both levels, hold | slack >= 0 | **-5.1 ps** at FF (func); **-19.0 ps** (SS) and **-21.8 ps** (FF) in shift on clk_csr inputs | runs/007_top_closure.rst |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 484.1 ps at SS, 310.5 ps at FF | runs/007_top_closure.rst |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 69.8 ps at SS, 50.3 ps at FF | runs/007_top_closure.rst |
| Insertion at every output-port register | report at SS and FF | cell_code 436.6 to 457.0 ps (SS), 260.7 to 286.1 ps (FF); by lane in `doc/integration.rst` | runs/007_port_insertion.csv |
| Clock-pin slew at TT, top (sign-off) | at most 60 ps | **61.2 ps**, 14 of 1,613 pins | runs/007_top_closure.rst |
| Signal slew at SS, top (sign-off) | at most 320 ps | passes; scan enable tree 163.9 ps (`make top-scan-enable`) | runs/007_top_closure.rst |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | signoff bench, top (workload run) |
| Cells, tile and top | plan from the first synthesis: tile 14,897, top 6,144 (sign-off bound 30,000 and 12,500) | tile 14,897, top 6,144 synthesized; 137,247 in the final netlists of all nine | runs/001_size.rst |
| Die area | tile at most 3,970 um2, top at most 59,500 um2 | tile 3,964.6 um2, top 59,460.3 um2 (130.464 x 455.760 um) | runs/004, runs/003 |
| Tile shape, starting utilization | about 2:1, 52% | 1.95:1, 52.3% | runs/002_tile_place.rst |
| Outline | about 3.5:1, channels at most 12 um | 3.49:1, 11.09 um channels | runs/003_top_place.rst |
| Routing layers | tile M6, top M7, power M8 and M9 | tile M2 to M6, top M2 to M7, 0 overflow, 0 DRC beyond stock classes | runs/004, runs/007 |
| SLVT share | at most 25% | 0% at both levels (0 of 137,247 cells) | `make slvt-share`, runs/007 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.43% VDD, 0.47% VSS; top 1.84% VDD, **2.04% VSS** with each tile at 13.52 mW | signoff.csv, runs/007 |
| Power on the workload | | tile 13.52 mW at full rate (its own bench), whole block 162 mW with each tile so counted | signoff.csv, runs/007 |
| Scan shift, every chain | every flop on one chain | tile 8 chains, 2,061 flops; top 9 chains, 18,101 flops | `make scan-shift-tile scan-shift-top` |
| Four-state simulation | no control output unknown after reset | pass | `make fourstate` |
| Mutants, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 at the default draw; 27 and 18 at --seed 2; 27 and 18 at --seed 3 | signoff mutants, top |
| Mutants, tile (its own bench alone, as at a release) | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 at the default draw; 30 and 18 at --seed 2 | signoff mutants, tile |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 470 lines, 97.6% of 168 branches | signoff coverage, top |
| Coverage, tile (its own bench) | 90% lines and branches | 100% of 185 lines and 63 branches | signoff coverage, tile |

## Closed and open

Closed:

- specification (`doc/spec.rst`, with the clock tree's structure and budget), ports and
  registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
  review table (`doc/design_review.rst`, with the clock tree review CT-1 to CT-11)
- the whole RTL at full size, frozen; a reference model, a self-checking top-level
  testbench (twelve runs) and a self-checking tile testbench (nine runs), each of which
  meets the coverage and mutant bars on its own
- the tile through placement, clock tree, routing, GDS and its views, signed off and
  recorded
- the top through its clock tree, routing, ECO and GDS on the tile's views, with its
  full sign-off run recorded (runs/007_top_closure.rst): flat skew 69.8 ps at SS,
  setup +20.9 ps, signal slew, parasitics, DRC and LVS pass
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report and its summary by lane (`make
  flat-timing`, `make port-insertion`, `make port-summary`, their selftests), the SLVT
  share (`make slvt-share`), the scan enable tree timed in shift (`make
  top-scan-enable`, failing on the layout of runs/006), the scan shift simulation (`make
  scan-shift-tile`, `make scan-shift-top`, `make scan-shift-selftest`) and the four-state
  simulation (`make fourstate`)
- each level is built at a thread count fixed in the committed files (tile 8, top 6),
  and the top defaults to the routed tile's views

Open, each listed in `signoff/pending` with its figure:

- hold at FF on 49 I/Q inputs of lanes 5 to 7 (-7.7 ps). The top's groups were balanced
  at SS, and at FF the DWA registers, which set the mean arrival that the input budgets
  count from, are clocked up to 67 ps before those feeders. The flow's hold repair, with
  both corners loaded, took another reference than sign-off's FF session.
- clock-pin slew at TT on 14 DWA count registers (61.2 ps)
- static drop on VSS at the top (2.04%), since each tile now counts with the 13.52 mW of
  its full-rate workload
- flat hold, in func on the same inputs and in shift on `clk_csr` inputs (-21.8 ps)
- a run of `make signoff` in one piece from a clean checkout. The figures above come
  from the tile's 8-thread build and a top rebuilt from placement at the committed
  settings, not from one run from synthesis.

Known weaknesses:

- The ECO stage routes the whole die again (46 minutes), because the router reworks every
  net over the old wires when asked to route only the changed ones. The reroute moved
  setup by 6 ps, which threshold swaps in place repair.
- The top tree spends 234 BUFx12f as delay buffers and 2,779 hold buffers.
- The balance uses placement estimates at SS and put every top group within 12 ps of its
  target. Routed, the top's own registers spread 69.8 ps at SS (latest `u_feeder_6`,
  earliest the DWA prefix group), and at FF the groups do not keep their order.
- At the top three mutants survive at the default draw, and none of them can be seen
  at the ports. Two keep a stage's run flag or clock gate open, which the top cannot
  show because every run ends with a zero flush and non-run samples carry only zero
  data. The third (`dcg_thermometer`, `count_low > 7` on a 4-bit value) is equivalent,
  since the comparison depends only on bit 3.
- The survivors at --seed 2 and 3 are of the same kinds, plus bridge enables whose
  command values are held stable by the register-port protocol and one outcome at
  `rst_csr_n` that the interface leaves open ("may or may not have taken effect").
- The tile's survivors (3 at the default draw, 2 at --seed 2) are stage run flags and
  gate enables that only reload unchanged values; no proof was run on them.
- Flat timing times shift mode with `scan_enable` held at the registers' SE pins, and
  finds hold misses on `clk_csr` inputs in shift that sign-off's shift run does not
  show; the difference was not traced.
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
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the same for the top; `top-eco` repairs the routed top |
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks |
| `make views` | GDS, LEF, Liberty at SS, TT (tile) and FF, netlist, SPEF and the SDC of each mode of both levels in `build/views/` |
| `make flat-timing`, `port-insertion`, `port-summary`, `slvt-share` | flat timing of both levels at SS and FF in both modes, the output-port register report and its summary by lane, the SLVT count |
| `make top-scan-enable` | the scan enable tree timed as a signal in shift on the routed top |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation through every chain |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `make fourstate` | the four-state simulation |

Build results go to `build/`, which the repository does not hold.
