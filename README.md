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

![Routed top](runs/009_top_tile_hold.png)

**Release 1.0 is commit 1c96e4d.** `make signoff` from a clean checkout of that commit,
with an empty build folder and the committed settings (runs/010_release.rst, 3 h 14 min),
gave SIGNOFF PASS at the tile (`dcg_tile`, 28 checks) and at the top (`tieke_dcg`, 30
checks), and every check of the project's own passed. `signoff run --release` then passed
at both levels on that build, with `signoff/pending` empty. The clean build reproduced the
layouts of the development build byte for byte (netlists and DEF), so the picture and the
per-port insertion report of runs/009_top_tile_hold.rst stand for the release. The release
runs compared their figures with both rows of `runs/signoff.csv` (the top's recorded in
runs/009, the tile's in its own recorded run), and the `record` check passed. The RTL is
frozen (`doc/spec.rst`). Figures below come from the release run of commit 1c96e4d
(runs/010) unless another run is named beside them.

**Release 1.1 is in preparation.** It recovers power while streaming and holds the
outline, every pin, the port budgets, the latency and the timing of 1.0. Its layouts were
built on the development build of the flow of commit 3855013 and signed off there
(runs/012 for the tile, runs/013 for the top): SIGNOFF PASS at both levels, rows
recorded, every check of the project's own passing, and the block at 130.98 mW against
147.03 mW for 1.0 counted the same way (runs/011). The clean `make signoff` of the
release and `signoff run --release` have not been run yet. Its figures are in the second
table below, and its routed top is pictured in `runs/013_top_power.png`.

## Targets and measured figures

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +104.8 ps | runs/004_tile_route.rst, signoff.csv |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.8 ps | runs/004_tile_route.rst |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0 | +5.7 ps | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Hold, top, at FF (sign-off, tile views) | slack >= 0 | +1.5 ps, func and shift | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Flat timing, both levels, setup at SS | slack >= 0 | +5.7 ps (func), +624.7 ps (shift) | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Flat timing, both levels, hold | slack >= 0 | +0.5 ps at FF (func and shift) | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 491.8 ps at SS, 310.0 ps at FF | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 54.7 ps at SS, 46.3 ps at FF | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Insertion at every output-port register | report at SS and FF | cell_code 440.1 to 467.0 ps (SS), 263.7 to 294.2 ps (FF); by lane in `doc/integration.rst` | runs/009_port_insertion.csv |
| Clock-pin slew | at most 60 ps | 20.1 ps at TT at the top (sign-off); 29.9 ps at SS and 22.6 ps at FF over every flop and SRAM (flat timing of the rebuild of runs/011) | runs/009, runs/010, runs/011 |
| Signal slew at SS, top (sign-off) | at most 320 ps | passes; scan enable tree checked by `make top-scan-enable` | runs/009_top_tile_hold.rst, runs/010_release.rst |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | signoff bench, top (workload run) |
| Cells, tile and top | sign-off bound 30,000 and 12,500 synthesized cells | tile 14,897, top 8,442 synthesized (sign-off's synth_cells; the first synthesis of the top in runs/001 gave 6,144); 137,193 in the final netlists of all nine (runs/008) | signoff.csv, runs/001_size.rst |
| Die area | tile at most 3,970 um2, top at most 59,500 um2 | tile 3,964.6 um2, top 59,460.3 um2 (130.464 x 455.760 um) | runs/004, runs/003 |
| Tile shape, starting utilization | about 2:1, 52% | 1.95:1, 52.3% | runs/002_tile_place.rst |
| Outline | about 3.5:1, channels at most 12 um | 3.49:1, 11.09 um channels | runs/003_top_place.rst |
| Routing layers | tile M6, top M7, power M8 and M9 | tile M2 to M6, top M2 to M7, 0 overflow, 0 DRC beyond stock classes | runs/004, runs/008 |
| SLVT share | at most 25% | 0% at both levels (0 of 137,193 cells) | `make slvt-share`, runs/008 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.43% VDD, 0.47% VSS; top 1.17% VDD, 1.32% VSS with each tile at 13.52 mW | signoff.csv, runs/009 |
| Power on the workload | | tile 13.52 mW at full rate (its own bench); whole block 161.6 mW as released, with each tile so counted, or 147.0 mW counted as for 1.1 (SRAMs from their Liberty alone, the top over the streaming window) | runs/008, runs/011 |
| Scan shift, every chain | every flop on one chain | tile 8 chains, 2,061 flops; top 9 chains, 18,101 flops | `make scan-shift-tile scan-shift-top` |
| Four-state simulation | no control output unknown after reset | pass | `make fourstate` |
| Mutants, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in the release build's sign-off run; 27 and 18 at --seed 2 and at --seed 3 (earlier runs) | runs/010_release.rst |
| Mutants, tile (its own bench alone, as at a release) | 26 of 30, 14 of 20 in control | 30 of 30, 15 of 20 at the release draw; 30 and 16 in the plain run of the release build | runs/010_release.rst |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 470 lines, 97.6% of 168 branches | signoff coverage, top |
| Coverage, tile (its own bench) | 90% lines and branches | 100% of 185 lines and 63 branches | signoff coverage, tile |

## Release 1.1 in preparation

Figures of the layouts of runs/012 and runs/013 (flow of commit 3855013), against 1.0.

| Target | Limit | 1.0 | 1.1 | Run |
| --- | --- | --- | --- | --- |
| Power, tile, own workload | at most 12.0 mW | 13.52 mW | 11.835 mW | runs/012 |
| Power, whole block, streaming window | at most 132.3 mW | 147.03 mW (counted as for 1.1) | 130.98 mW (tiles 94.68, SRAMs 25.98, the top's own cells 10.32) | runs/011, runs/013 |
| Setup at SS, tile / top (sign-off) | slack >= 0 | +104.8 / +5.7 ps | +71.3 / +8.8 ps | runs/012, runs/013 |
| Hold at FF, tile / top (sign-off) | slack >= 0 | +8.8 / +1.5 ps | +8.9 / +11.5 ps | runs/012, runs/013 |
| Flat timing, setup at SS / hold at FF | slack >= 0 | +5.7 / +0.5 ps | +8.8 / +8.1 ps | runs/013 |
| Flat insertion at SS / FF | at most 595 ps | 491.8 / 310.0 ps | 440.6 / 259.9 ps | runs/013 |
| Flat skew at SS / FF | at most 100 ps | 54.7 / 46.3 ps | 65.1 / 46.8 ps | runs/013 |
| Clock-pin slew, sign-off at TT (top) / flat at SS / flat at FF | at most 60 ps | 20.1 / 29.9 / 22.6 ps | 23.3 / 54.2 / 36.6 ps | runs/013 |
| Insertion at the `cell_code` registers, mean at SS / FF | report | 450.4 / 276.5 ps | 414.0 / 230.7 ps | runs/009_port_insertion.csv, runs/013_port_insertion.csv |
| Outlines and every pin's position, layer and order | as in 1.0 | reference | identical (`make pin-check`) | signoff/pins |
| Static IR drop, top VDD / VSS | at most 2.0% | 1.17 / 1.32% | 1.03 / 1.15%, each SRAM at 3.20 to 3.38 mW from its Liberty (no change stops an SRAM's clock while streaming, so power.macro_mw adds nothing) | runs/013 |
| Latency, throughput | 15 cycles, 8 samples a cycle | 15, 8 | 15, 8 | signoff bench |
| SLVT share | at most 25% | 0% | 0% | `make slvt-share` |
| Scan shift, four-state simulation | pass | pass | pass | `make signoff-checks` |
| Mutants, top / tile | 85% and 70% in control | 27 of 30, 18 of 20 / 30 of 30, 15 of 20 | 27 of 30, 18 of 20 / 30 of 30, 17 of 20 | signoff mutants |
| Placed cells without fill, tile / top | | 15,236 / 15,383 | 14,494 / 13,800 | signoff placement |

## Closed and open

Closed:

- specification (`doc/spec.rst`, with the clock tree's structure and budget and the top
  grid), ports and registers (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`, with the clock
  tree review CT-1 to CT-11 and the clock leaf review CL-1 to CL-8)
- the whole RTL at full size, frozen; a reference model, a self-checking top-level
  testbench (twelve runs) and a self-checking tile testbench (nine runs), each of which
  meets the coverage and mutant bars on its own
- Release 1.0 (runs/010): `make signoff` in one piece from a clean checkout of 1c96e4d,
  SIGNOFF PASS at both levels with every own check passing, then `signoff run --release`
  passing at both levels, on the same layout as runs/009
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report and its summary by lane (`make
  flat-timing`, `make port-insertion`, `make port-summary`, their selftests), the SLVT
  share (`make slvt-share`), the scan enable tree timed in shift (`make
  top-scan-enable`, failing on the layout of runs/006), the scan shift simulation (`make
  scan-shift-tile`, `make scan-shift-top`, `make scan-shift-selftest`) and the four-state
  simulation (`make fourstate`). All pass on runs/009 and in the release run.
- each level is built at a thread count fixed in the committed files (tile 8, top 6);
  the clean clone rebuilt the recorded tile and the top of the development build exactly
- for 1.1: the power baseline of 1.0 counted with the new lock and its breakdown by part,
  class, unit and clock gate (`make power-breakdown`, runs/011), the register activity
  while streaming (`make register-activity`), hold pads by path (`make hold-classes`),
  the pin and outline check against 1.0 (`make pin-check`), and the clock-pin slew at SS
  and FF in flat timing; each of the checks is seen to fail on a bad input in its selftest
- for 1.1: the tile (runs/012) and the top (runs/013) signed off and recorded at
  130.98 mW, inside the 132.3 mW target

Open:

- Nothing is open against the specification's limits: `signoff/pending` is empty.
  Dynamic drop, and test patterns with their fault coverage, are not made.
- Release 1.1: the clean `make signoff` with an empty build folder, `signoff run
  --release` at both levels, and the integration notes' insertion figures for the 1.1
  layout have not been made. The flow of commit 3855013 makes the 1.1 layouts in one
  piece (`make top-eco` runs the second ECO round by itself), but only a clean run shows
  that it rebuilds them exactly. To rebuild 1.0, check out 1c96e4d: its limits counted
  each SRAM twice, so its lock check fails against today's lock, and nothing else
  changes.

Known weaknesses:

- The ECO stage routes the whole die again (about 25 to 47 minutes), because the router
  reworks every net over the old wires when asked to route only the changed ones. The
  reroute cost 27 to 35 ps of setup in runs/008 and 009, which threshold swaps in place
  recovered. In runs/013 it also sped up three unpadded SRAM write-data paths by 17 ps,
  so a second round with a 16 ps hold margin and a second reroute were needed; that
  round padded 480 paths, mostly scan paths.
- In 1.1 the block's insertion is about 36 ps earlier than in 1.0 at every output
  register, since the top no longer delays the tiles to its own registers. The port
  budgets count from the mean register arrival and are unchanged, but an SoC that
  balances its clock to 1.0's insertion must take the new figures. A delay of that size
  at the clock pin would restore 1.0's figures for a few hundredths of a mW.
- In 1.1 each tile's BUFx6f leaves drive up to 30 registers, and the clock-pin slew at SS
  is 54.2 ps against the 60 ps bound (29.9 ps in 1.0). Sign-off judges it at TT only
  (41.2 ps in the tile); flat timing judges it at SS and FF.
- The tile's flops are RVT in 1.1, a threshold swap made for dynamic power, which costs
  33 ps of the tile's setup slack at SS (runs/012).
- The balance uses placement estimates at SS. Routed, the top's own registers spread
  54.6 ps at SS and 37.2 ps at FF in flat timing in 1.1 (40.9 and 32.3 ps in 1.0).
- 1.0 only: the ECO repaired hold from the tiles' outputs with one early derate (0.86) on
  every tile output, the tree spent 233 BUFx12f as delay buffers, and the tile's flow read
  its SDC before its parasitics. 1.1 replaces each of these (runs/012, runs/013).
- At the top three mutants survive at the default draw, and none of them can be seen
  at the ports. Two keep a stage's run flag or clock gate open, which the top cannot
  show because every run ends with a zero flush and non-run samples carry only zero
  data. The third (`dcg_thermometer`, `count_low > 7` on a 4-bit value) is equivalent,
  since the comparison depends only on bit 3.
- The survivors at --seed 2 and 3 are of the same kinds, plus bridge enables whose
  command values are held stable by the register-port protocol and one outcome at
  `rst_csr_n` that the interface leaves open ("may or may not have taken effect").
- The tile's survivors (5 at the release draw and 4 in the plain run of runs/010; 3 at the
  default draw and 2 at --seed 2 in earlier runs) are stage run flags and gate enables
  that only reload unchanged values; no proof was run on them.
- Flat timing moves the scan enable's case analysis from the port to the registers' SE
  pins while it reads the SDC, so that the clock gates pass the clock in shift. It
  differs from sign-off there by construction; on runs/009 both pass hold at FF in
  shift.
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
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the same for the top; `top-eco` repairs the routed top, in a second round (`top-eco-again`) where the first leaves a hold miss |
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks (about 3.5 hours) |
| `make views` | GDS, LEF, Liberty at SS, TT (tile) and FF, netlist, SPEF and the SDC of each mode of both levels in `build/views/` |
| `make flat-timing`, `port-insertion`, `port-summary`, `slvt-share` | flat timing of both levels at SS and FF in both modes, the output-port register report and its summary by lane, the SLVT count |
| `make top-scan-enable` | the scan enable tree timed as a signal in shift on the routed top |
| `make top-grid-study` | the top grid's static drop at the tiles for M8 and M9 pitches, on the floorplan |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation through every chain |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `make fourstate` | the four-state simulation |
| `make power-breakdown` | sign-off's power of both levels by part, class or group, unit and clock gate, in `build/power/` |
| `make register-activity` | the share of register clock edges that load unchanged data in each level's workload run |
| `make pin-check` | outlines and every pin of both levels against the references of 1.0 in `signoff/pins` |
| `make hold-classes` | the hold pads of both final databases, counted by the kinds of pin at their paths' ends |

Build results go to `build/`, which the repository does not hold. `DEVELOPERS.md` gives
the build folder, the thread counts and the steps of a run from a clean checkout.
