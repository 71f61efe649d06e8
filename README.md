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

![Routed top of Release 1.1](runs/013_top_power.png)

**Release 1.1 is commit a9ff2b9.** `make signoff` from a clean checkout of that commit,
with an empty build folder and the committed settings (runs/014_release.rst, 1 h 53 min),
gave SIGNOFF PASS at the tile (`dcg_tile`, 28 checks) and at the top (`tieke_dcg`, 30
checks), and every check of the project's own passed. `signoff run --release` then passed
at both levels on that build, with `signoff/pending` empty. The clean build reproduced
the development layouts of runs/012 (tile) and runs/013 (top) byte for byte (final
netlists, DEFs and Liberty views), so their records, the picture above and the
per-port insertion table of runs/013 stand for the release. 1.1 draws 130.98 mW while
streaming, against 147.03 mW for 1.0 counted the same way, and keeps 1.0's RTL, bench,
SDCs, outline, pins, macro placement, port budgets and latency. Its clock lands earlier,
and the boundary timing of its Liberty views moved: `doc/integration.rst`, "Changes at
the boundary since 1.0". Figures below come from the release run of a9ff2b9 (runs/014)
unless another run is named.

**Release 1.0 is commit 1c96e4d** (runs/010, the layout of runs/009). To rebuild it, check
out 1c96e4d and run `make signoff`. Its own limits counted each SRAM twice (3 mW on top
of the 3.0 mW that its Liberty gives), so its lock check fails against today's lock, and
nothing else changes. Commit dbb03af holds 1.0's design and flow files with today's lock:
a clean `make signoff` of it rebuilt 1.0's layout byte for byte and passed every check but
`record`, whose row held 1.0's 161.6 mW (runs/011).

## What changed since 1.0

- Power is counted as the locked limits now say: each SRAM from its Liberty alone, and the
  top over the streaming window of its workload run. So counted, 1.0 draws 147.03 mW
  (runs/011) and 1.1 130.98 mW (tile 11.835 mW against 13.52 mW).
- Tile (runs/012): the clock tree of BUFx6f leaves, clusters of up to 30 registers within
  40 um and no dummy loads (tree 2.79 to 1.52 mW); hold padded with the kit's HB delay
  cells (826 to 228 pads); every scan flop RVT (5.13 to 4.96 mW); the flow reads its SDC
  after the parasitics, as the top's does.
- Top (runs/013): `clock_top_buffer` moved up the root tree by the top branch's lead, so
  the tiles' own insertion is the balance target; balance chains of BUFx2 and BUFx4f
  (194 cells, 0.60 mW, where 1.0 had 233 BUFx12f at 1.96 mW); BUFx6f tree; HB hold pads
  (3,033 to 1,628); the ECO repairs hold on the tiles' early FF view without a derate,
  and a second round with a 16 ps margin follows where the first leaves a miss.
- Views: the FF Liberty of both levels carries each output's arcs from its fastest path
  (1.0: from its slowest).
- Unchanged: `rtl/`, `constraints/`, the bench, the outline and every pin (`make
  pin-check`), the tiles' and SRAMs' placement, the port budgets, the latency of 15
  cycles, and the scan chains' lengths and inversions.
- Seen by the SoC: insertion at the `cell_code` registers 36.4 ps earlier at SS and
  45.8 ps at FF on average, and the Liberty boundary timing (`make view-compare`):
  `cell_code` clock to output -2.9 ps at SS and -45.1 ps at FF on average, I/Q setup
  requirements about 68 ps larger and hold requirements about 78 ps smaller at SS. No
  clock pin delay was added to restore 1.0's figures, since one delay cannot restore
  them at both corners and at both inputs and outputs (`doc/integration.rst`).

## Targets and measured figures

| Target | Limit | 1.1 (a9ff2b9) | 1.0 (1c96e4d) | Run of the 1.1 figure |
| --- | --- | --- | --- | --- |
| Power, tile, own workload | at most 12.0 mW | 11.835 mW | 13.52 mW | runs/012, runs/014 |
| Power, whole block, streaming window | at most 132.3 mW | 130.98 mW (tiles 94.68, SRAMs 25.98, the top's own cells 10.32) | 147.03 mW counted as for 1.1 (runs/011); 161.6 mW as released | runs/013, runs/014 |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +71.3 ps | +104.8 ps | runs/012, runs/014 |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.9 ps | +8.8 ps | runs/012, runs/014 |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0 | +8.8 ps | +5.7 ps | runs/013, runs/014 |
| Hold, top, at FF (sign-off, tile views) | slack >= 0 | +11.5 ps (func), +14.9 ps (shift) | +1.5 ps | runs/013, runs/014 |
| Flat timing, both levels, setup at SS | slack >= 0 | +8.8 ps (func), +625.1 ps (shift) | +5.7 ps, +624.7 ps | runs/014 |
| Flat timing, both levels, hold at FF | slack >= 0 | +8.1 ps (func and shift) | +0.5 ps | runs/014 |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 440.6 ps at SS, 259.9 ps at FF | 491.8 ps, 310.0 ps | runs/014 |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 65.1 ps at SS, 46.8 ps at FF | 54.7 ps, 46.3 ps | runs/014 |
| Insertion at every output-port register | report at SS and FF | `cell_code` 401.2 to 428.8 ps (SS), 220.8 to 243.6 ps (FF); by lane in `doc/integration.rst` | 440.1 to 467.0 ps, 263.7 to 294.2 ps | runs/013_port_insertion.csv |
| Clock-pin slew | at most 60 ps | sign-off at TT: tile 41.2 ps, top 23.3 ps; flat: 54.2 ps at SS, 36.6 ps at FF (tile registers) | 24.2, 20.1 ps; 29.9, 22.6 ps | runs/014 |
| Signal slew at SS, top (sign-off) | at most 320 ps | passes; scan enable tree checked by `make top-scan-enable` | passes | runs/014 |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | 15 | signoff bench, top |
| Throughput | 8 samples per cycle | 8 | 8 | signoff bench, top (workload run) |
| Cells, tile and top | sign-off bound 30,000 and 12,500 synthesized cells | tile 14,897, top 8,442 synthesized (sign-off's synth_cells); placed without fill 14,494 and 13,800 | the same synthesized; placed 15,236 and 15,383 | runs/014, `make slvt-share` |
| Die area | tile at most 3,970 um2, top at most 59,500 um2 | tile 3,964.6 um2, top 59,460.3 um2 (130.464 x 455.760 um) | the same | runs/004, runs/003 |
| Tile shape, starting utilization | about 2:1, 52% | 1.95:1, 52.3% | the same | runs/002_tile_place.rst |
| Outline | about 3.5:1, channels at most 12 um | 3.49:1, 11.09 um channels | the same | runs/003_top_place.rst |
| Outlines and every pin's position, layer and order | as in 1.0 | identical (`make pin-check`) | reference | signoff/pins, runs/014 |
| Routing layers | tile M6, top M7, power M8 and M9 | tile M2 to M6, top M2 to M7; sign-off's `drc` passes on the windows it draws (tile 36 of 45, top 129 of 644), with markers of the stock classes not judged | the same | runs/014 |
| SLVT share | at most 25% | 0% at both levels (0 of 129,752 cells without fill) | 0% | `make slvt-share`, runs/014 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.38% VDD, 0.41% VSS; top 1.03% VDD, 1.15% VSS, each SRAM at its Liberty power (3.20 to 3.38 mW) | tile 0.43, 0.47%; top 1.17, 1.32% | runs/014 |
| Scan shift, every chain | every flop on one chain | tile 8 chains, 2,061 flops; top 9 chains, 18,101 flops | the same | `make scan-shift-tile scan-shift-top`, runs/014 |
| Four-state simulation | no control output unknown after reset | pass | pass | `make fourstate`, runs/014 |
| Mutants, top bench | 85% of all, 70% in control | 27 of 30, 18 of 20 at the release draw and in the plain run | 27 of 30, 18 of 20 | runs/014 |
| Mutants, tile (its own bench alone) | 85% of all, 70% in control | 30 of 30, 17 of 20 at the release draw and in the plain run | 30 of 30, 15 of 20 at the release draw | runs/014 |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 470 lines, 97.6% of 168 branches | the same | signoff coverage, top |
| Coverage, tile (its own bench) | 90% lines and branches | 100% of 185 lines and 63 branches | the same | signoff coverage, tile |

## Closed and open

Closed:

- specification (`doc/spec.rst`, with the clock tree's structure and budget and the top
  grid), ports and registers (`doc/interface.rst`), integration notes
  (`doc/integration.rst`, with the changes at the boundary since 1.0) and the review table
  (`doc/design_review.rst`, with the clock tree review CT-1 to CT-11 and the clock leaf
  review CL-1 to CL-8)
- the whole RTL at full size, frozen; a reference model, a self-checking top-level
  testbench (twelve runs) and a self-checking tile testbench (nine runs), each of which
  meets the coverage and mutant bars on its own
- Release 1.1 (runs/014): `make signoff` in one piece from a clean checkout of a9ff2b9,
  SIGNOFF PASS at both levels with every own check passing, then `signoff run --release`
  passing at both levels, on the layouts of runs/012 and runs/013; the block at 130.98 mW
  and the tile at 11.835 mW, inside the 132.3 and 12.0 mW targets
- Release 1.0 (runs/010): the same on a clean checkout of 1c96e4d, on the layout of
  runs/009
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report and its summary by lane (`make
  flat-timing`, `make port-insertion`, `make port-summary`, their selftests), the SLVT
  share (`make slvt-share`), the scan enable tree timed in shift (`make
  top-scan-enable`, failing on the layout of runs/006), the scan shift simulation (`make
  scan-shift-tile`, `make scan-shift-top`, `make scan-shift-selftest`) and the four-state
  simulation (`make fourstate`). All pass in the release run of 1.1.
- for 1.1: the power breakdown by part, class, unit and clock gate (`make
  power-breakdown`, runs/011), the register activity while streaming (`make
  register-activity`), hold pads by path (`make hold-classes`), the pin and outline check
  against 1.0 (`make pin-check`), the clock-pin slew at SS and FF in flat timing, and the
  boundary timing of the Liberty views against 1.0 (`make view-compare`); each check is
  seen to fail on a bad input in its selftest
- each level is built at a thread count fixed in the committed files (tile 8, top 6);
  the clean clones of both releases rebuilt the layouts of the development builds exactly

Open:

- Nothing is open against the specification's limits: `signoff/pending` is empty.
  Dynamic drop, and test patterns with their fault coverage, are not made.

Known weaknesses:

- 1.1's clock lands earlier than 1.0's (`cell_code` registers 36.4 ps at SS, 45.8 ps at FF
  on average), and the Liberty boundary timing moved with it. The port budgets are held,
  but an SoC balanced or timed on 1.0's figures must take 1.1's (`doc/integration.rst`).
- Each tile's BUFx6f leaves drive up to 30 registers, and the clock-pin slew at SS is
  54.2 ps against the 60 ps bound (29.9 ps in 1.0). Sign-off judges it at TT only
  (41.2 ps in the tile); flat timing judges it at SS and FF.
- The tile's flops are RVT in 1.1, a threshold swap made for dynamic power, which costs
  33 ps of the tile's setup slack at SS (runs/012).
- The ECO stage routes the whole die again (about 25 minutes a round), because the router
  reworks every net over the old wires when asked to route only the changed ones. In
  runs/013 and the release run the first round's reroute sped up three unpadded SRAM
  write-data paths by 17 ps, so a second round with a 16 ps hold margin and a second
  reroute follow; that round adds 480 hold pads, mostly on scan paths.
- The balance uses placement estimates at SS. Routed, the top's own registers spread
  54.6 ps at SS and 37.2 ps at FF in flat timing (40.9 and 32.3 ps in 1.0).
- The top's port buffers draw 3.33 mW, 2.65 mW of it switching the SDC's 10 fF output
  loads; they were left as they are.
- At the top three mutants survive at the default draw, and none of them can be seen
  at the ports. Two keep a stage's run flag or clock gate open, which the top cannot
  show because every run ends with a zero flush and non-run samples carry only zero
  data. The third (`dcg_thermometer`, `count_low > 7` on a 4-bit value) is equivalent,
  since the comparison depends only on bit 3.
- The survivors at --seed 2 and 3 are of the same kinds, plus bridge enables whose
  command values are held stable by the register-port protocol and one outcome at
  `rst_csr_n` that the interface leaves open ("may or may not have taken effect").
- The tile's survivors (3 of 20 control mutants in 1.1's release draw and plain run; 5
  and 4 in 1.0's) are stage run flags and gate enables that only reload unchanged
  values; no proof was run on them.
- Flat timing moves the scan enable's case analysis from the port to the registers' SE
  pins while it reads the SDC, so that the clock gates pass the clock in shift. It
  differs from sign-off there by construction; on the 1.1 layout both pass hold at FF
  in shift.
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
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks (1 h 53 min for 1.1 in runs/014, 3 h 14 min for 1.0 in runs/010) |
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
| `make view-compare OLD_VIEWS=...` | the top's Liberty views at SS and FF against an earlier release's views, by port group, in `build/view_compare/` |

Build results go to `build/`, which the repository does not hold. `DEVELOPERS.md` gives
the build folder, the thread counts and the steps of a run from a clean checkout.
