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

![Top of 1.2 with the ECO cells in red (runs/018)](runs/018_eco_top.png)

**Release 1.2 is commit cba48e1.** It adds a DWA bypass (`CTRL.DWA_OFF`), so that the SoC
can measure the DAC cells' static mismatch, and the register map's revision
(`INFO.REVISION` = 1). It is made as an ECO on the routed 1.1 top: the 1.1 RTL, SDCs,
bench and flow are unchanged, the RTL, model and bench changes are the patches in
`eco/`, and `flow/eco/` builds the change gate by gate on the final 1.1 database without
moving a 1.1 cell. `make signoff` from a clean checkout of cba48e1, with an empty build
folder and the committed settings (runs/022_release.rst, 2 h 55 min, exit status 0),
rebuilt the tile and the 1.1 top byte for byte, signed both off, made the ECO with the
netlist, DEF and views of the development build (runs/018), signed off
`tieke_dcg_eco1`, and every check of the project's own passed on the 1.1 and 1.2 layouts.
`signoff run --release` then passed at the tile, the top and `tieke_dcg_eco1` on that
build, with `signoff/pending` empty. Figures of 1.2 below come from runs/022 and equal
those of runs/018 and runs/021. The commit after cba48e1 adds only that run's record and
these documents, so a checkout of either builds the same 1.2.

**Release 1.1 is commit a9ff2b9.** `make signoff` from a clean checkout of that commit,
with an empty build folder and the committed settings (runs/014_release.rst, 1 h 53 min),
gave SIGNOFF PASS at the tile (`dcg_tile`, 28 checks) and at the top (`tieke_dcg`, 30
checks), and every check of the project's own passed. `signoff run --release` then passed
at both levels on that build, with `signoff/pending` empty. 1.1 draws 130.98 mW while
streaming, against 147.03 mW for 1.0 counted the same way. To rebuild 1.1, check out
a9ff2b9 and run `make signoff`; a checkout of this commit rebuilds the same 1.1 layouts
(held to the release's digests by `make eco-base-check`) before it makes the ECO.

**Release 1.0 is commit 1c96e4d** (runs/010, the layout of runs/009). To rebuild it, check
out 1c96e4d and run `make signoff`. Its own limits counted each SRAM twice (3 mW on top
of the 3.0 mW that its Liberty gives), so its lock check fails against today's lock, and
nothing else changes. Commit dbb03af holds 1.0's design and flow files with today's lock:
a clean `make signoff` of it rebuilt 1.0's layout byte for byte and passed every check but
`record`, whose row held 1.0's 161.6 mW (runs/011).

## What changes in 1.2

- Function: `CTRL` bit 1 `DWA_OFF` (reset 0) starts every lane at cell 0 in both slots,
  so each unary code is the plain thermometer code, while the running pointers advance as
  before. It takes effect from the same sample group as `MUTE`. `INFO` bits 7:5 read 1.
  Latency, throughput, ports, pins and port budgets are unchanged (`doc/interface.rst`,
  `doc/spec.rst`, "DWA bypass").
- Layout: 161 cells added to the 1.1 top (13 registers, 112 force gates at the start
  registers' D pins, the flag pipeline's gates, the fan-out buffers and the `CTRL` logic),
  none moved, removed or resized; 361 of 17,236 nets routed again, in a scratch session
  with every other net held as fixed wiring and spliced back (`flow/eco/README.md`).
- Seen by the SoC: `INFO.REVISION`, two scan chains longer (chain 4 by 12, chain 6 by 1,
  which no longer inverts), and boundary timing within 6.2 ps of 1.1's
  (`doc/integration.rst`, "Changes at the boundary since 1.1").

## What changed from 1.0 to 1.1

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

The 1.2 column is the ECO level `tieke_dcg_eco1` in the release build of runs/022, whose
figures equal those of the development build (runs/018) and of runs/021; the tile is
1.1's and its rows repeat 1.1's figures. The 1.1 column is the release run of a9ff2b9
(runs/014).

| Target | Limit | 1.2 (cba48e1, runs/022) | 1.1 (a9ff2b9) |
| --- | --- | --- | --- |
| Power, tile, own workload | at most 12.0 mW | 11.835 mW (tile unchanged) | 11.835 mW |
| Power, whole block, streaming window | at most 132.3 mW | 131.05 mW | 130.98 mW |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +71.3 ps (tile unchanged) | +71.3 ps |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.9 ps (tile unchanged) | +8.9 ps |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0 | +2.2 ps | +8.8 ps |
| Hold, top, at FF (sign-off, tile views) | slack >= 0 | +10.8 ps (func and shift) | +11.5 ps (func), +14.9 ps (shift) |
| Flat timing, both levels, setup at SS | slack >= 0 | +2.2 ps (func), +624.6 ps (shift) | +8.8 ps, +625.1 ps |
| Flat timing, both levels, hold at FF | slack >= 0 | +7.4 ps (func and shift) | +8.1 ps |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 436.9 ps at SS, 257.6 ps at FF | 440.6 ps, 259.9 ps |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 61.4 ps at SS, 44.5 ps at FF | 65.1 ps, 46.8 ps |
| Insertion at every output-port register | report at SS and FF | `cell_code` 401.2 to 425.1 ps (SS), 220.8 to 241.1 ps (FF) | 401.2 to 428.8 ps, 220.8 to 243.6 ps |
| Clock-pin slew | at most 60 ps | sign-off at TT: top 23.3 ps; flat: 54.2 ps at SS, 36.6 ps at FF (tile registers) | the same |
| Signal slew at SS, top (sign-off) | at most 320 ps | passes; scan enable tree passes `make eco-scan-enable` | passes |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | 15 |
| Throughput | 8 samples per cycle | 8 | 8 |
| Cells, top | sign-off bound 12,500 synthesized cells | 8,413 synthesized (patched RTL); placed without fill 13,961 | 8,442; 13,800 |
| ECO: cells moved, added, removed, resized | moved 0; added at most 187 (the logic difference) | 0; 161; 0; 0 | |
| ECO: nets rerouted | at most 380 (the patch's nets and what the router must move) | 361 of 17,236 | |
| ECO: pins, outline, placement, clock tree of 1.1 kept | sign-off `frozen` | 0 changes (13 new clock sinks excepted) | |
| Die area | top at most 59,500 um2 | 59,460.3 um2 (130.464 x 455.760 um) | the same |
| Outlines and every pin's position, layer and order | as in 1.0 | identical (`make eco-pin-check`) | identical |
| Routing layers | top M7, power M8 and M9 | M2 to M7; sign-off's `drc` passes | the same |
| SLVT share | at most 25% | 0% (0 of 129,913 cells without fill) | 0% |
| Static IR drop | top 2.0% | 1.03% VDD, 1.15% VSS | 1.03%, 1.15% |
| Scan shift, every chain | every flop on one chain | 9 chains, 18,114 flops (chain 4: 2,268, chain 6: 2,256) | 18,101 flops |
| Four-state simulation | no control output unknown after reset | pass on the patched RTL | pass |
| Mutants, top bench | 85% of all, 70% in control | 26 of 30, 18 of 20 (patched bench and RTL) | 27 of 30, 18 of 20 |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 476 lines, 97.7% of 172 branches | 100% of 470, 97.6% of 168 |

## Closed and open

Closed:

- Release 1.2 (runs/022): `make signoff` in one piece from a clean checkout of cba48e1
  with an empty build folder, exit status 0 in 2 h 55 min: the 1.1 levels rebuilt with
  the final netlists and DEFs of the 1.1 release, SIGNOFF PASS at the tile, the top and
  `tieke_dcg_eco1`, all nine own checks of 1.1 and all ten ECO checks passing, the ECO's
  netlist, DEF and views equal to the development build's; then `signoff run --release`
  passing at the three levels on that build
- 1.2 in the build of runs/021, from two commits (the 1.1 levels from `make signoff` of
  1762c2e, the ECO from the ECO part of ddafd1d): the same results
- 1.2 in the development build (runs/018): the DWA bypass specified (`doc/spec.rst`,
  `doc/interface.rst`), reviewed (rows ECO-1 to ECO-10 of `doc/design_review.rst`),
  patched (`eco/`: RTL, model and bench, the bench written from the specification), and
  built on the final 1.1 top by `flow/eco/` with no 1.1 cell moved; `tieke_dcg_eco1`
  passes sign-off, with its bench meeting the coverage and mutant bars on the patched RTL
  and `equiv` proving the ECO netlist against the patched RTL's synthesis; every own
  check passes on the ECO layout (`make eco-checks`, with `make eco-base-check`, whose
  selftest fails on an altered and on a missing file); a clean clone rebuilt the ECO on
  the 1.1 release build in 21 minutes with the same netlist, DEF and views and passed
  sign-off with the record compared (runs/019)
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

- The ECO's whole-die DRC check takes about 21.5 GB. Beside the top's sign-off and checks
  it was killed for want of memory (runs/021), so `make signoff` now runs the ECO on its
  own (25 minutes in runs/022); the machine's used memory then peaked at 22.4 GB, and at
  25.5 GB during the ECO level's sign-off beside its checks.
- The block holds no spare cells, so any later fix needs new cells in the base layers,
  as the 1.2 ECO did.
- The ECO cost 6.6 ps of setup at SS: the worst path (`u_csr_regs.table_addr[8]` to
  `u_table_engine.fetched_word[0]`) went from +18.2 to +2.2 ps, though none of its nets
  was routed again, and we take the cause to be coupling from rerouted wires beside it.
  The margin left is 2.2 ps in sign-off and in flat timing.
- The scratch router keeps corner spacing and end-of-line rules only between the nets it
  routes, not against the held wiring, so the ECO's route runs the router's checker over
  the whole die after each session and routes the nets it names again (three sessions
  in runs/018). The repair stage after the splice has only same-footprint threshold
  swaps: a hold miss on a path with no LVT cell needs a new buffer and another splice
  session, which the script does not make, so such a miss stops the ECO (runs/020).
- At the ECO level the bench catches 26 of the 30 mutants drawn over all modules, exactly
  the bar. None of the 50 drawn mutants lies in the 1.2 logic; the six survivors are 1.1
  logic of the kinds listed below. Draws at --seed 1 and 2 pass too (28 and 27 of 30,
  16 and 18 of 20).
- The interface now states three limits of the 1.1 register port that the 1.2 review
  found (ECO-4, ECO-6, ECO-7): a request near the end of core reset may be performed,
  `csr_req` must be low during `rst_csr_n`, and the first access after `rst_csr_n` needs
  `clk_csr` no faster than 300 ps. The RTL is as in 1.1, and the bench does not reach
  these cases.
- 1.1's clock lands earlier than 1.0's (`cell_code` registers 36.4 ps at SS, 45.8 ps at FF
  on average), and the Liberty boundary timing moved with it. The port budgets are held,
  but an SoC balanced or timed on 1.0's figures must take 1.1's (`doc/integration.rst`).
- Each tile's BUFx6f leaves drive up to 30 registers, and the clock-pin slew at SS is
  54.2 ps against the 60 ps bound (29.9 ps in 1.0). Sign-off judges it at TT only
  (41.2 ps in the tile); flat timing judges it at SS and FF.
- The tile's flops are RVT in 1.1, a threshold swap made for dynamic power, which costs
  33 ps of the tile's setup slack at SS (runs/012).
- The 1.1 flow's own ECO stage routes the whole die again (about 25 minutes a round),
  because the router reworks every net over the old wires when asked to route only the
  changed ones. In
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
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks, then the 1.2 ECO, its views, its sign-off and its own checks (2 h 55 min on 15 cores in runs/022) |
| `make eco-sources`, `eco-synth`, `eco-diff`, `eco-patch`, `eco-route`, `eco-repair`, `eco-timing`, `eco-final`, `eco-views` | the 1.2 ECO stages on the final 1.1 top (`flow/eco/README.md`) |
| `make eco-checks`, `eco-base-check`, `eco-image` | the own checks on the ECO layout, the 1.1 base against the release's digests, the picture with the ECO cells marked |
| `signoff run signoff/tieke_dcg_eco1.toml` | the ECO level's full sign-off |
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
