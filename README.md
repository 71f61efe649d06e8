# Tieke-DCG

Tieke-DCG is a multiphase Cartesian RF-DAC code generator for ASAP7. Every cycle of a
1.2 GHz core clock it takes eight I/Q samples (9.6 GS/s) and drives 2,176 cell-code
lines of the DAC array beside it. Each of eight identical hardened tiles (`dcg_tile`)
is one polyphase lane: it finds the sector between two of sixteen phase vectors,
multiplies into the basis of those vectors with coefficients from a per-sector,
per-bin correction table, and sends rotated thermometer codes for data-weighted
averaging. The top (`tieke_dcg`) holds the input feeders, eight copies of the table
in `fakeram_256x64` macros, the DWA pointer logic and a request/acknowledge register
port on its own 250 MHz clock.

![Top of 2.0 with its spare islands outlined in red (runs/031)](runs/031_top_spares.png)

**Release 2.0 is commit f43c14a**, the 1.2 GHz grade of the block (`clk_core` at
833.3 ps), with the function of Release 1.4 and nothing else that the SoC or a bench can
see changed: the same outline, pins and pin order, ports, port budgets in picoseconds,
register map (`INFO` 0xDC600F50) and latency of 15 cycles, now 12.5 ns. Both levels are
signed off at that period. `make signoff` ran from a clean checkout of 19ce003, whose
design files f43c14a keeps, and rebuilt the layout of runs/031 byte for byte in 2 h 18
min (runs/032); its top sign-off failed only on `record`, because 19ce003 still held the
1.3 top's row, which f43c14a replaces. On that build `signoff run --release` passed from
a checkout of f43c14a at the tile (SIGNOFF PASS, 28 checks) and the top (30 checks) with
`signoff/pending` empty, and every own check passed: flat setup +21.9 ps and flat hold
+12.5 ps across both levels, no SLVT cell. To rebuild 2.0, check out f43c14a and run
`make signoff RELEASE_1_4_VIEWS=<1.4 build>/eco/views`; the hand-off views are then in
`build/views/`.

Release 1.4 stays the 1.125 GHz part. It is commit 89b297a, and `make signoff` on a
clean checkout of it rebuilds the 1.3 levels, makes its metal-only change on the 1.3 top
and signs off all three levels (runs/029); its hand-off views are then in
`build/eco/views/`. Release 1.3 is 9107135 (`make signoff RELEASE_1_2_VIEWS=<1.2
build>/eco/views`), 1.2 is cba48e1, 1.1 is a9ff2b9 and 1.0 is 1c96e4d, each rebuilt by
`make signoff` from a clean checkout of its commit (`DEVELOPERS.md`). The lock of 2.0
holds other limits and a newer bench, so an earlier release's `lock` check fails against
it; nothing else changes.

## What changes in 2.0

- Clock: `clk_core` at 833.3 ps in every mode's SDC and the views' SDC, on the one-period
  maximum delays of the reset and bridge crossings, and in both flows' synthesis period.
  Uncertainty, derates, corners, insertion and skew limits, port budgets and shift mode
  stay as absolute figures.
- Function: the register port fix of 1.4 is part of `rtl/` as ordinary logic, with 1.4's
  rule at power-up (a request held high through the power-up reset is performed once or
  refused). The ECO level `tieke_dcg_eco2` and its patches are retired; the splice route
  and timing stages, the spare report and the mask report stay for the next metal-only
  change.
- Top RTL (runs/030): the DWA prefix sums are registered in carry-save form at edge 11
  and resolved at edge 12, where the running pointer lags one group behind `group_total`,
  so the pointer loop stays a two-operand add of resolved values; the start pointers are
  feed-forward four-operand adds, and no sum is folded from 127 to 0, which the tile's
  rotator takes as no turn. Each table copy registers its read word beside its SRAM and
  the engine chooses among them by a select register of its own, one `clk_core` cycle
  later than in 1.4. Each table copy and each tile takes the core reset through a
  register of its own.
- Flow: the tile's hold margin is 16 ps (12 in 1.x) for the flat hold aim; the top is
  detail-routed only with at least +15 ps of setup after global route
  (`TOP_GATE_SETUP_PS`); `make top-classes` reports the worst setup of each class of top
  path, I/Q inputs as their own class.
- The tile's RTL and flow structure are those of 1.3; it is laid out again at the new
  period.

## Targets and measured figures

The 2.0 column is the development build of commit 19ce003 (tile runs/030, top runs/031),
which the release build of runs/032 reproduced byte for byte (DEF and netlists). The 1.4 column is the
release build of runs/029 (commit 89b297a).

| Target | Limit | 2.0 (f43c14a, runs/030 to 032) | 1.4 (89b297a, runs/029) |
| --- | --- | --- | --- |
| Core clock | 2.0: 833.3 ps; 1.4: 888.8 ps | 833.3 ps in every mode's SDC | 888.8 ps |
| Power, tile, own workload | 2.0: at most 13.0 mW (our budget 12.75 mW); 1.4: 12.0 mW | 12.622 mW | 11.843 mW |
| Power, whole block, streaming window | 2.0: at most 143.2 mW; 1.4: 132.3 mW | 139.60 mW (tiles 100.98, SRAMs 27.34, top cells 11.27) | 131.33 mW |
| Tile, setup at SS (sign-off) | slack >= 0 | +41.1 ps | +70.0 ps |
| Tile, hold at FF (sign-off) | slack >= 0 | +13.8 ps | +8.7 ps |
| Top, setup at SS (sign-off, tile views) | slack >= 0, aim +10 ps | +21.9 ps (func), +555.9 ps (shift) | +12.2 ps (func), +611.3 ps (shift) |
| Top, hold at FF (sign-off, tile views) | slack >= 0, aim +10 ps | +14.5 ps (func and shift) | +16.2 ps (func and shift) |
| Top, global-route setup at SS before detailed routing | at least +15 ps (our route gate) | +27.6 ps (routed before repair -0.1 ps) | +15.1 ps (1.3, runs/025) |
| Flat timing, both levels, setup at SS | slack >= 0, aim +10 ps | +21.9 ps (func), +555.9 ps (shift) | +12.2 ps (func), +611.3 ps (shift) |
| Flat timing, both levels, hold at FF | slack >= 0, aim +10 ps | +12.5 ps (func and shift) | +9.7 ps (func and shift) |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 434.6 ps at SS, 245.2 ps at FF | 431.0 ps at SS, 243.8 ps at FF |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 76.2 ps at SS, 45.1 ps at FF | 91.3 ps at SS, 45.5 ps at FF |
| Insertion at every output-port register | report at SS and FF | `cell_code` 380.7 to 417.3 ps (SS), 211.4 to 235.8 ps (FF) | `cell_code` 377.1 to 405.3 ps (SS), 211.9 to 230.9 ps (FF) |
| Clock-pin slew | at most 60 ps | sign-off at TT: top 29.6 ps, tile 36.9 ps; flat: 50.7 ps at SS, 31.1 ps at FF | sign-off at TT: top 22.0 ps, tile 42.1 ps; flat: 54.1 ps at SS, 37.3 ps at FF |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run (12.5 ns) | 15 (13.3 ns) |
| Throughput | 8 samples per cycle | 8 | 8 |
| Cells, top | sign-off bound 12,500 synthesized cells | 10,538 synthesized; 15,978 placed without fill | 8,585 synthesized; 14,879 placed |
| Spare cells | every register within 30 um of an island of its domain | tile 126 cells, 25.5 um; top 383 cells, 27.3 um (`clk_core`), 15.5 um (`clk_csr`) | 19 used, 364 left |
| Die area | top at most 59,500 um2 | 59,460.3 um2 (130.464 x 455.760 um) | the same |
| Outlines and every pin's position, layer and order | as in 1.0 | identical (`make pin-check`) | identical |
| Routing layers | tile M6, top M7, power M8 and M9 | the same; sign-off's `drc`, `routing` and `electrical` pass | the same |
| SLVT share | at most 25% | 0% at both levels | 0% |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.45%; top 1.10% VDD, 1.23% VSS | tile 0.41%; top 1.03% VDD, 1.15% VSS |
| Scan shift, every chain | every flop on one chain | 9 chains, 18,901 scan flops at the top, every tile chain | 9 chains, 18,248 flops |
| Four-state simulation | no control output unknown after reset | RTL and final netlists: pass | patched RTL and ECO netlist: pass |
| Mutants, top bench | 85% of all, 70% in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 |
| Mutants, tile bench | 85% of all, 70% in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 497 lines, 97.7% of 175 branches | 100% of 483 lines, 97.7% of 175 branches |

Sign-off's record (`runs/signoff.csv`) holds the 2.0 rows of both levels, written by
`signoff run --record` on the development builds of runs/030 (tile) and runs/031 (top).


## Closed and open

Closed:

- Release 2.0 (runs/032): the release build from a clean checkout of 19ce003 and
  SIGNOFF PASS in the release bars at the tile (28 checks) and the top (30 checks) from
  f43c14a with `signoff/pending` empty
- the closure at 833.3 ps (runs/030, runs/031): SIGNOFF PASS at `dcg_tile` and
  `tieke_dcg` on the development build of 19ce003, with both record rows written; every own check passing (four-state simulation of the
  RTL and the final netlists, chains, scan enable, flat timing, port insertion, SLVT, scan
  shift, pins against 1.0, the boundary against 1.4, the spare report and the power
  breakdown); the base's aim of 10 ps met at the top and in flat timing, hold included
- the top's RTL for the shorter cycle in three attempts, each read at global route, with
  the route gate of +15 ps holding the second back (runs/030); review rows 2.0-1 to 2.0-5
  in `doc/design_review.rst`
- the 1.4 function in `rtl/` (the register port fix, `INFO` 0xDC600F50); the locked 1.4
  bench passes at both levels at 0.8333 ns, with the coverage and mutant bars met on the
  2.0 RTL; `tieke_dcg_eco2` and its patches retired, the splice route, timing, spare
  report and mask report kept for the next metal-only change
- Release 1.4 (runs/029), 1.3 (runs/026), 1.2 (runs/022), 1.1 (runs/014) and 1.0
  (runs/010): `make signoff` in one piece from a clean checkout of each release commit and
  the release bars passing, as recorded in their runs
- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration
  notes (`doc/integration.rst`, with what the SoC sees against 1.4) and the review table
  (`doc/design_review.rst`)
- the whole RTL at full size; a reference model, a self-checking top-level testbench
  (twelve runs) and a self-checking tile testbench (nine runs), each of which meets the
  coverage and mutant bars on its own
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report, clock-pin slew at SS and FF, the SLVT
  share, the scan enable tree, the scan shift simulation, the four-state simulations,
  the pin check against 1.0, the power breakdown, the boundary comparison of Liberty
  views, the spare report, the mask report and the thermometer line proof
- each level is built at a thread count fixed in the committed files (tile 8, top 6)

Open:

- `make signoff` has not run in one piece on a clean checkout of f43c14a itself, where
  the top's record is compared (runs/032 ran it on 19ce003, whose design files are the
  same).
- A request held high through the power-up reset is performed once or refused, as the
  flag's power-up value decides, since the flag has no reset term (review row 2.0-5). In
  four-state simulation the flag stays unknown in that case, so the four-state runs hold
  `csr_req` low at power-up and test it high and low through later resets.
- Dynamic drop, and test patterns with their fault coverage, are not made.
- `signoff/pending` holds one row, `tieke_dcg:mutants:all`, a 'tool:' row. Sign-off
  runs each mutant's proof under a CPU limit of 20 s whatever `patience` says (seen at
  patience 4 and 8), although its help says that patience multiplies every time-out.
  The proof of the top's mutant 28 (line 7 of a thermometer with `count_low[0]` held at
  0) took 12.6 s of CPU in one run and reached the limit in another on the same machine
  (runs/033), and it did not finish in the CI run of 8aaed57 either. The draw over all
  modules then catches 25 of 30 against the bar of 26. Where the proof finishes, the
  mutant is replaced and 26 are caught. `make thermometer-proof`
  stands in: it proves with Yosys's SAT solver that the change leaves every line of
  `dcg_thermometer` as it was, and its selftest sees the same change on line 6 fail. A
  release allows no open row, so the release run needs the row removed and the proof
  finished.

Known weaknesses:

- Routing costs the top about 28 ps of setup (+27.6 ps at global route, -0.1 ps routed in
  runs/031, 27.3 ps in 1.3), and the ECO stage routes the whole die again (about 25
  minutes a round), which moves untouched paths by more than 10 ps.
- The start pointers and the running pointer may be 127, the second code of zero, which
  the tile's rotator takes as no turn. The tile's own bench never drives 127; the top
  bench does, and compares every cell code with the model.
- The table copies' read registers draw 0.45 mW although they are clocked only by engine
  reads, because their synchronous reset gates sit on the SRAM outputs, which switch with
  every tile read.
- The top has 2,150.6 um2 of cells against 1,863.2 in 1.4 (10,538 synthesized cells
  against 8,585): the 512 read registers with their reset gates, the edge-11 carry rows
  and the four-operand start adds.
- Mutants: at the top the survivors keep a stage's run flag or clock gate open, which the
  top cannot show because every run ends with a zero flush, or invert bit 2 of
  `read_select` at the register's output. That output also feeds the register's own
  hold path, so the bit flips on each of the three edges between the command and the
  fetch, and the fetch still takes the copy that `TABLE_ADDR[10:8]` names. The tile's
  survivors are stage run flags and gate enables that only reload unchanged values. No
  proof of our own was run on these, and the top meets its bar over all modules with no
  margin (see the 'tool:' row above).
- The spares serve small changes only. An island holds 21 cells, so a change that needs
  more cells near one place or a threshold swap cannot be made in the metal layers
  alone, and wiring spare buffers and delay cells into a path is not scripted yet.
- The top's farthest `clk_core` register is 27.3 um from an island against the rule's
  30 um, and each tile's reset register is placed in the west strip by the global
  placement hook, since the placer puts it beside the tile's pin, away from every island.
- The interface states two limits of the register port that the 1.2 review found (ECO-4,
  ECO-7): a request near the end of core reset may be performed, and the first access
  after `rst_csr_n` needs `clk_csr` no faster than 300 ps, together with a `rst_csr_n` of
  at least 6 `clk_csr` cycles and 8 `clk_core` cycles. The bench reaches `rst_csr_n`
  at every offset with `clk_csr` at 4.0 ns only, and four branches of the bridge stay
  uncovered.
- `scan_out[8]` follows the register port's flag in functional operation, where it is
  undefined, since the flag is the last register of chain 8.
- Each tile's BUFx6f leaves drive up to 30 registers, and the clock-pin slew at SS is
  50.7 ps against the 60 ps bound in flat timing. Sign-off judges it at TT only.
- The tile's flops are RVT, a threshold swap made for dynamic power (runs/012). The
  clock balance uses placement estimates at SS.
- The top's port buffers draw about 3.6 mW, most of it switching the SDC's 10 fF output
  loads; they were left as they are.
- Flat timing moves the scan enable's case analysis from the port to the registers' SE
  pins while it reads the SDC, so that the clock gates pass the clock in shift. It
  differs from sign-off there by construction.
- The block is about a third smaller than the 186,000-cell estimate at every accepted
  coefficient width (runs/001_size.rst).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls |
| `make tile-ci` | tile synthesis through placement, with the flow and floorplan checks |
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-views` | one tile stage from its saved database |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the same for the top; `top-eco` repairs the routed top, in a second round (`top-eco-again`) where the first leaves a hold miss |
| `make signoff` | both levels from synthesis to GDS, their views, both sign-off runs and the project's own checks; with `RELEASE_1_4_VIEWS=<1.4 build>/eco/views` also the boundary against 1.4 |
| `make top-classes CLASS_STAGE=place`, `grt`, `grt_repaired` | the worst setup of each class of top path (DWA stages, table read-back, lane table path, I/Q inputs, cell codes) |
| `make mask-report MASK_OLD_GDS=... MASK_NEW_GDS=...`, `mask-report-selftest` | two GDS of the top compared layer by layer for a metal-only change, and its selftest |
| `make views` | GDS, LEF, Liberty at SS, TT (tile) and FF, netlist, SPEF and the SDC of each mode of both levels in `build/views/` |
| `make spare-report`, `spare-report-selftest`, `spare-chains` | the spare islands on both final databases, the report's selftest, the spare flops' chain places |
| `make tile-spare-image`, `top-spare-image` | the level with its spare islands outlined |
| `make eco-near-nets`, `eco-route`, `eco-timing` | the held nets near a metal-only change, its splice route and its timing on the routed top (`flow/eco/README.md`) |
| `make flat-timing`, `port-insertion`, `port-summary`, `slvt-share` | flat timing of both levels at SS and FF in both modes, the output-port register report and its summary by lane, the SLVT count |
| `make top-scan-enable` | the scan enable tree timed as a signal in shift on the routed top |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation through every chain |
| `make fourstate`, `fourstate-netlist` | the four-state simulation on the RTL and on the final netlists |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `make power-breakdown` | sign-off's power of both levels by part, class or group, unit and clock gate, in `build/power/` |
| `make register-activity` | the share of register clock edges that load unchanged data in each level's workload run |
| `make thermometer-proof`, `thermometer-proof-selftest` | the proof that stands in for the top's mutant 28 (line 7 of a thermometer with `count_low[0]` held at 0), and its selftest on line 6 |
| `make pin-check` | outlines and every pin of both levels against the references of 1.0 in `signoff/pins` |
| `make hold-classes` | the hold pads of both final databases, counted by the kinds of pin at their paths' ends |
| `make view-compare OLD_VIEWS=...` | the top's Liberty views at SS and FF against an earlier release's views, by port group, in `build/view_compare/` |
| `make top-grid-study` | the top grid's static drop at the tiles for M8 and M9 pitches, on the floorplan |

Build results go to `build/`, which the repository does not hold. `DEVELOPERS.md` gives
the build folder, the thread counts and the steps of a run from a clean checkout.
