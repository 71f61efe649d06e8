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

![Top of 1.3 with its spare islands outlined in red (runs/025)](runs/025_top_spares.png)

**Release 1.4 is commit 89b297a.** It fixes the register port's reset in the metal
layers of the 1.3 top: a request held high through `rst_csr_n` is answered once with
`csr_error` and no effect instead of being performed again, so the rule that `csr_req` be
low during `rst_csr_n` is gone, and `INFO.REVISION` reads 2. The core half of the bridge
also keeps its last answer through `rst_csr_n`, so that an answer taken during the reset's
synchronizer delay carries its data (in 1.3 such a read returned 0). The change rewires 19
of the top's 383 spare cells and 8 gates of the base, adds, removes, resizes and moves no
cell, and changes the masks of M1 to M4 and V1 to V3 only. It is signed off as the level
`tieke_dcg_eco2`. `make signoff` ran in one piece from a clean checkout of 89b297a
(2 h 04 min, exit 0; runs/029): it rebuilt the 1.3 tile and top byte for byte, made the
change, whose database, DEF and netlist equal those of runs/028 byte for byte, signed off
all three levels and ran every own check on 1.3 and on the ECO layout, all passing. On
that build `signoff run --release` passed at the tile, the top and `tieke_dcg_eco2` with
`signoff/pending` empty (SIGNOFF PASS at each level). The 1.4 figures below come from that
build. To rebuild 1.4, check out 89b297a and run `make signoff`; the hand-off views are in
`build/eco/views/`.

![Register port area of 1.4: spares used in red, rewired base cells in yellow, new wires by layer (runs/028)](runs/028_eco_port.png)

**Release 1.3 is commit 9107135.** It carries the 1.2 function in `rtl/` and lays both
levels out again with islands of spare cells, so that the next fix can be made in the
metal layers alone. Function, ports, pins, outlines, macro placement, port budgets and
latency are those of 1.2. `make signoff` ran in one piece from a clean checkout of
aade952, whose build files 9107135 keeps (2 h 47 min, exit 0; runs/026), and
`signoff run --release` passed at the tile and the top on that build with `signoff/pending`
empty: SIGNOFF PASS at both levels, every own check passing. The layouts are those of
runs/023 (tile) and runs/025 (top), which the release build reproduced, and the figures
below come from them. To rebuild 1.3, check out 9107135 and run `make signoff
RELEASE_1_2_VIEWS=<1.2 build>/eco/views` (`DEVELOPERS.md`). Setup (+12.2 ps) and hold
(+17.6 ps) at the top meet the base's aim of 10 ps; flat hold is +9.7 ps, on scan paths
inside the tiles, 0.3 ps under it (see Open).

**Release 1.2 is commit cba48e1.** It added the DWA bypass (`CTRL.DWA_OFF`) and the
register map's revision (`INFO.REVISION` = 1) as an ECO on the routed 1.1 top, signed off
as its own level `tieke_dcg_eco1` (runs/018 to runs/022). To rebuild it, check out
cba48e1 and run `make signoff`, which builds the 1.1 levels, makes the ECO on the 1.1 top
and signs off all three levels (2 h 55 min in runs/022). Its hand-off views are in that
build's `build/eco/views/`.

**Release 1.1 is commit a9ff2b9** (runs/014, 1 h 53 min) and **Release 1.0 is commit
1c96e4d** (runs/010, the layout of runs/009). Each rebuilds with `make signoff` from a
clean checkout of its commit. 1.0's own limits counted each SRAM twice, so its lock check
fails against today's lock and nothing else changes; commit dbb03af holds 1.0's design
and flow files with today's lock (runs/011).

## What changes in 1.4

- Register port: the `clk_csr` half of the bridge keeps the flag "`csr_req` seen low since
  this reset began" on two spare registers (`doc/spec.rst`, "Resets"), and refuses a
  request that was held through the reset with `csr_ack`, `csr_error` high and
  `csr_rdata` 0. The core half keeps its last answer through `rst_csr_n`. `doc/interface.rst`
  gives the outcome of `rst_csr_n` at every point of an access and at power-up. `INFO`
  reads 0xDC600F50.
- The RTL, testbench and four-state testbench change by patches in `eco/`, applied to
  copies; `rtl/`, `model/`, `tb/` and `constraints/` are 1.3's. The change itself is
  `eco/spare_patch.txt`, a hand-written list of spares and connections (flag 9 cells,
  error answer 7, `INFO` 2, the core half's answer gate 1), routed by the splice route of `flow/eco/` on M2 to M4 with
  every other net held and a track kept clear beside the nets of the paths within 20 ps
  of the worst (`DEVELOPERS.md`, "Release 1.4").
- Masks: M1 (via landings only), V1, M2, V2, M3, V3 and M4 differ from 1.3 (`make
  mask-report`, 7.70 um2 of XOR); no base layer differs.
- Seen by the SoC: clock to output grows by 129.2 ps on `csr_error`, 59.1 ps on `csr_ack`
  and 46.8 ps on `scan_out[8]` at SS, and `csr_req`'s setup requirement by 27.0 ps; every
  other boundary figure moved by 1.1 ps at most (`doc/integration.rst`).

## What changes in 1.3

- Spare cells. Islands of 21 cells (a register pair with reset gates and a clock gate,
  nine logic gates, two inverters, a buffer, two hold delay cells, two ties), six in
  the tile on a grid of 3 by 2 and eighteen at the top in the west strip, placed by
  query from the registers that they serve (`doc/spec.rst`, "Spare cells"). Every
  register lies within 30 um of an island of its own clock domain. The spare registers
  reset to 0 and their gates are closed after reset, so they draw no clock power.
  `make spare-report` checks them on both routed databases, and `doc/integration.rst`
  lists the islands and how a metal-only change uses them.
- RTL: the 1.2 patches are part of `rtl/`, `model/` and the top testbench; the ECO level
  and its patch scripts are retired, and the splice route and timing stages stay in
  `flow/eco/` for the metal-only change.
- Flow: the top's ECO stage repairs hold to 16 ps and setup to 14 ps, for the base's aim
  of 10 ps at the top and in flat timing, and repairs the nets again after its hold
  cells; a second round with a 22 ps hold margin runs wherever the first leaves hold
  under 10 ps, and is kept only if it ends better; a last threshold swap in place takes
  setup under 10 ps to 12 ps without moving a wire (runs/025). The balance step removes
  clock buffers that it leaves without load. The tile's flow is 1.1's apart from the
  spares.
- Checks: the four-state simulation runs on the final netlists with every spare register
  and gate watched (`make fourstate-netlist`), and `make signoff` also runs the pin
  check, the power breakdown, the spare report and the boundary comparison with 1.2.
- Seen by the SoC: the same pins, outline and port budgets (`make pin-check`). On the
  layout of runs/025 the `cell_code` registers are clocked about 22 ps earlier at SS and
  10 ps at FF than in 1.2, and the Liberty `cell_code` clock to output is 18.3 ps earlier
  at SS on average. The ECO's hold cells on the inputs raise the I/Q setup requirement by
  31.5 ps (`iq_i`) and 41.6 ps (`iq_q`) on average at SS, up to 151.7 ps on one pin, and
  `csr_req`'s from 165.6 to 306.5 ps, with hold requirements lower by as much
  (`runs/025_views_ss.rst`, `runs/025_views_ff.rst`); every input meets the SDC's port
  budget in sign-off.

## What changed in 1.2

- `CTRL` bit 1 `DWA_OFF` (reset 0) starts every lane at cell 0 in both slots, so each
  unary code is the plain thermometer code, while the running pointers advance as
  before. It takes effect from the same sample group as `MUTE`. `INFO` bits 7:5 read 1.
- Made as an ECO on the routed 1.1 top: 161 cells added, none moved, 361 of 17,236 nets
  routed again with every other net held as fixed wiring (runs/018).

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

The 1.4 column is the release build of runs/029 (commit 89b297a), whose 1.4 layout is
that of runs/028 byte for byte: the 1.3 top rebuilt with the change made on it. The 1.3
column is the layouts of runs/023 (tile) and runs/025 (top), which the release build of
runs/026 reproduced.

| Target | Limit | 1.4 (89b297a, runs/028 and 029) | 1.3 (9107135, runs/025 and 026) |
| --- | --- | --- | --- |
| Metal-only change | no cell added, removed, resized or moved; nets rerouted at most 72 | 0 of each; 36 nets rerouted | not applicable |
| Masks changed against 1.3 | metal and via layers only | M1, V1, M2, V2, M3, V3, M4 | not applicable |
| Power, tile, own workload | at most 12.0 mW | 11.843 mW (1.3 tile) | 11.843 mW |
| Power, whole block, streaming window | at most 132.3 mW | 131.33 mW | 131.33 mW |
| Core clock, tile, setup at SS (sign-off) | 888.8 ps, slack >= 0 | +70.0 ps (1.3 tile) | +70.0 ps |
| Hold, tile, at FF (sign-off) | slack >= 0 | +8.7 ps (1.3 tile) | +8.7 ps |
| Core clock, top, setup at SS (sign-off, tile views) | slack >= 0, aim +10 ps | +12.2 ps (func), +611.3 ps (shift) | +12.2 ps (func), +617.9 ps (shift) |
| Hold, top, at FF (sign-off, tile views) | slack >= 0, aim +10 ps | +16.2 ps (func and shift), a used spare register | +17.6 ps (func and shift) |
| Flat timing, both levels, setup at SS | slack >= 0, aim +10 ps | +12.2 ps (func), +611.3 ps (shift) | +12.2 ps (func), +617.9 ps (shift) |
| Flat timing, both levels, hold at FF | slack >= 0, aim +10 ps | +9.7 ps (func and shift), a scan path inside each tile | +9.7 ps (func and shift), a scan path inside each tile |
| Clock insertion, pin to every flop and SRAM (flat) | at most 595 ps | 431.0 ps at SS, 243.8 ps at FF | 431.0 ps at SS, 243.8 ps at FF |
| Clock skew over every flop and SRAM (flat) | at most 100 ps | 91.3 ps at SS, 45.5 ps at FF | 91.3 ps at SS, 45.5 ps at FF |
| Insertion at every output-port register | report at SS and FF | `cell_code` 377.1 to 405.3 ps (SS), 211.9 to 230.9 ps (FF) | `cell_code` 377.1 to 405.3 ps (SS), 211.9 to 230.9 ps (FF) |
| Clock-pin slew | at most 60 ps | sign-off at TT: top 22.0 ps, tile 42.1 ps; flat: 54.1 ps at SS, 37.3 ps at FF | sign-off at TT: top 22.0 ps, tile 42.1 ps; flat: 54.1 ps at SS, 37.3 ps at FF |
| Latency, I/Q port to cell-code port | at most 20 cycles, fixed | 15 in every bench run | 15 in every bench run |
| Throughput | 8 samples per cycle | 8 | 8 |
| Cells, top | sign-off bound 12,500 synthesized cells | 8,585 synthesized (patched RTL); 14,879 placed, none added, removed, resized or moved | 8,413 synthesized; 14,879 placed without fill |
| Spare cells | every register within 30 um of an island of its domain | 19 used (15 of the register-port island, 2 of `lane1feed`, 1 each of `lane0feed` and `lane0dwa`), 364 left; every register within 30 um of an island of its domain | tile 126 cells, 26.5 um; top 383 cells, 28.6 um (`clk_core`), 15.6 um (`clk_csr`) |
| Die area | top at most 59,500 um2 | the same | 59,460.3 um2 (130.464 x 455.760 um) |
| Outlines and every pin's position, layer and order | as in 1.0 | identical (`make pin-check`) | identical (`make pin-check`) |
| Routing layers | top M7, power M8 and M9 | the same; the change routes 36 nets on M2 to M4; `drc` and `electrical` pass (worst slew 292.4 ps) | M2 to M7; sign-off's `drc` and `electrical` pass (worst slew 292.4 ps against 320 ps) |
| SLVT share | at most 25% | 0% | 0% (0 of 131,831 cells without fill) |
| Static IR drop | tile 1.0%, top 2.0% | 1.03% VDD, 1.15% VSS (top) | tile 0.41%; top 1.03% VDD, 1.15% VSS |
| Scan shift, every chain | every flop on one chain | 9 chains, 18,248 flops, chains and lengths as in 1.3 | 9 chains, 18,248 flops, spares included |
| Four-state simulation | no control output unknown after reset | patched RTL: pass; ECO netlist with `csr_req` high and low through `rst_csr_n`: pass | RTL: pass; final netlists with every spare watched: pass |
| Mutants, top bench | 85% of all, 70% in control | 27 of 30, 18 of 20 (patched RTL and bench) | 26 of 30, 18 of 20 |
| Mutants, tile bench | 85% of all, 70% in control | 30 of 30, 17 of 20 (1.3) | 30 of 30, 17 of 20 |
| Coverage, whole RTL (top bench) | 90% lines and branches | 100% of 483 lines, 97.7% of 175 branches | 100% of 476 lines, 97.7% of 172 branches |

Shift-mode setup at SS is 6.6 ps lower in 1.4 than in 1.3, on the same crossing path from
`u_bridge_core.acknowledge_level` to the `clk_csr` synchronizer: that net is not rerouted,
but its extracted load rose from 11.0 to 11.7 fF. Until runs/029 the 1.4 column gave 1.3's
+617.9 ps there in error; the figure of runs/028's layout was +611.3 ps too.

Sign-off's record (`runs/signoff.csv`) holds the 1.3 rows of both levels and the 1.4 row
of `tieke_dcg_eco2` (written on runs/028's layout, which runs/029 rebuilt). The tile's
row was written by `signoff run --record` on the release build of runs/026, whose tile
is the layout of runs/023 (runs/026_tile_record.rst), and the top's on the layout of
runs/025.
The rows of the retired ECO level `tieke_dcg_eco1` were removed, since the record has no
place for a note; they stay in Release 1.2's commit cba48e1.

## Closed and open

Closed:

- Release 1.4 (runs/029): `make signoff` in one piece from a clean checkout of 89b297a
  (1.3 rebuilt byte for byte, the change made with the database of runs/028 byte for
  byte, three levels signed off, every own check passing), and SIGNOFF PASS at the tile,
  the top and `tieke_dcg_eco2` in the release bars with `signoff/pending` empty
- The register port's reset fix of 1.4 (runs/028): the metal-only
  change with 19 spares and no new cell, `tieke_dcg_eco2` passing every sign-off check
  (`frozen` with the base layers, `equiv` against the patched RTL's synthesis and `rtl`
  included) with its record row written on runs/028's build, and every own check on the ECO
  layout passing: four-state simulation of the patched RTL and of the ECO netlist with
  `csr_req` high and low through `rst_csr_n`, chains, scan enable, flat timing, port
  insertion, SLVT, scan shift, pins, the boundary against 1.3, the mask report, the spare
  report with the used spares and the power breakdown; the patched bench meets the
  coverage and mutant bars (review rows MF-1 to MF-5 in `doc/design_review.rst`)
- the mask report (`make mask-report`), whose selftest fails on a moved cell, on a layer
  that the layer map does not name and on unreadable input, and runs in CI
- Release 1.3 (runs/026): `make signoff` in one piece from a clean checkout, SIGNOFF
  PASS at both levels in the release bars with every own check passing; the 1.2 function
  in `rtl/`, `model/` and the top bench as locked; the ECO level retired; spare islands at both levels (`doc/spec.rst`, "Spare
  cells", review rows SP-1 to SP-5 in `doc/design_review.rst`); the tile signed off with
  its spares (runs/023) and the top with its spares (runs/025)
- the spare report (`make spare-report`), whose selftest fails on a spare with a changed
  master, a loaded output, an input on a signal net and a missing island, and runs in CI;
  the spare flops' chain places (`make spare-chains`); the four-state simulation of the
  final netlists with every spare register and gate watched (`make fourstate-netlist`),
  whose selftest fails on a spare gate's enable tied high and on a spare flop with an
  undriven D
- Release 1.2 (runs/022), Release 1.1 (runs/014) and Release 1.0 (runs/010): `make
  signoff` in one piece from a clean checkout of each release commit, SIGNOFF PASS at
  every level with every own check passing, and `signoff run --release` passing
- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration
  notes (`doc/integration.rst`, with the spare islands and how a metal-only change uses
  them) and the review table (`doc/design_review.rst`)
- the whole RTL at full size; a reference model, a self-checking top-level testbench
  (twelve runs) and a self-checking tile testbench (nine runs), each of which meets the
  coverage and mutant bars on its own
- the project's own checks, each seen to fail on a bad input: flat timing across both
  levels with the output-port register report, clock-pin slew at SS and FF, the SLVT
  share, the scan enable tree, the scan shift simulation, the four-state simulations,
  the pin check against 1.0, the power breakdown, the boundary comparison of Liberty views
  and the spare report
- each level is built at a thread count fixed in the committed files (tile 8, top 6)

Open:

- A request held high through the power-up reset is performed once or refused, as the
  flag's power-up value decides, since the flag has no reset term. In four-state
  simulation the flag stays unknown in that case, so the four-state runs hold `csr_req`
  low at power-up and test it high and low through later resets.
- The base's aim of 10 ps of setup and hold is met at the top (+12.2 and +17.6 ps in 1.3,
  +12.2 and +16.2 ps in 1.4) and for setup in flat timing (+12.2 ps), and missed for hold
  in flat timing by 0.3 ps: the worst flat hold paths (+9.7 ps) are scan shift paths between sector registers inside
  each tile, which the tile's own sign-off reads at +8.7 ps (runs/023). Meeting it means
  laying out the tile again with a larger hold margin, which moves every top figure.
- Dynamic drop, and test patterns with their fault coverage, are not made.

Known weaknesses:

- The spares serve small changes only. An island holds 21 cells, so a change that needs
  more cells near one place (the 112 force gates of 1.2 would) or a threshold swap cannot
  be made in the metal layers alone.
- A metal-only change repairs timing by wiring spare buffers and delay cells into a path
  with the splice route of `flow/eco/`. That wiring is not scripted yet; the splice route
  and the timing stage are.
- The two lane 2 islands of the top lie 4.4 um apart, since both clusters of the band
  found their clear spots side by side. The top's farthest `clk_core` register is 28.6 um
  from an island against the rule's 30 um.
- The balance step gives each spare clock gate a delay of its own, as it does every gate,
  so the spare gates sit at the tree's target arrival and a spare register can join a
  path without a new clock skew.
- The top's ECO stage routes the whole die again (about 25 minutes a round), because the
  router reworks every net over the old wires. Each reroute moves untouched paths by
  more than 10 ps: in runs/024 hold on a scan input fell from above the 16 ps margin to
  +2.1 ps, and in runs/025 the second round's reroute took setup 32 ps under its margin
  (-18.2 ps) while hold ended at +17.6 ps. Threshold swaps in place brought setup to
  +12.2 ps; a metal-only change on 1.3 cannot use them.
- The second ECO round's hold cells (2,144 hold cells at the top against 1,541 in
  runs/024) sit partly on the inputs, so the I/Q inputs' setup requirement in the
  Liberty views is up to 151.7 ps larger than in 1.2 and `csr_req`'s 141 ps larger at SS.
  The port budgets of the SDC still hold.
- Flat skew at SS is 91.3 ps against the 100 ps limit (77.9 ps in runs/024): a top
  register of the DWA slot a at 339.7 ps against a tile spare register at 431.0 ps.
- The interface states two limits of the register port that the 1.2 review found (ECO-4,
  ECO-7): a request near the end of core reset may be performed, and the first access
  after `rst_csr_n` needs `clk_csr` no faster than 300 ps. ECO-6 (`csr_req` low during
  `rst_csr_n`) is fixed in 1.4. The register-port island has its `clk_core` register
  pair, an XOR2, a buffer and two delay cells left, and the `lane0feed` island 17 um away
  11 free logic cells, for the next fix there.
- In 1.4 `scan_out[8]` follows the flag in functional operation, where it is undefined,
  since the flag is the last register of chain 8.
- The 1.4 bench reaches `rst_csr_n` at every offset of writes and `INFO` reads with
  `clk_csr` at 4.0 ns only; the 300 ps bound on `clk_csr` after a reset, a request held
  through `rst_core_n` alone and the `clk_csr` half leaving reset while the core half's
  acknowledge is still high are not reached (four branches of the bridge RTL stay
  uncovered). A write cut at offsets 0 to 2 may or may not take effect, and the bench
  accepts both. The power-up case with `csr_req` high saw only the refused outcome in the
  RTL bench; gatesim's random and all-ones starts run it on the netlists.
- The fault that 1.4 mends in the core half (a read cut by `rst_csr_n` just after the core
  half answered returned 0 without `csr_error`) is in 1.2 and 1.3 too; their interfaces
  did not state it.
- Each tile's BUFx6f leaves drive up to 30 registers, and the clock-pin slew at SS is
  54.1 ps against the 60 ps bound in flat timing. Sign-off judges it at TT only.
- The tile's flops are RVT, a threshold swap made for dynamic power, which costs 33 ps
  of the tile's setup slack at SS (runs/012). The spare flops stay LVT.
- The balance uses placement estimates at SS.
- The top's port buffers draw about 3.3 mW, most of it switching the SDC's 10 fF output
  loads; they were left as they are.
- Mutants: at the top the survivors keep a stage's run flag or clock gate open, which the
  top cannot show because every run ends with a zero flush, or are equivalent; the tile's
  survivors are stage run flags and gate enables that only reload unchanged values. No
  proof was run on them. The count depends on how many proofs finish in their time: the
  tile's bench caught 15 of 20 control mutants in one run of runs/023 and 17 of 20 in
  another, on the same RTL and bench.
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
| `make signoff` | both 1.3 levels from synthesis to GDS, their views, both sign-off runs and the project's own checks, then the 1.4 change on the top, the sign-off of `tieke_dcg_eco2` and the own checks on its layout |
| `make eco-sources`, `eco-synth`, `eco-patch`, `eco-critical`, `eco-splice`, `eco-splice-timing`, `eco-final`, `eco-views`, `eco-image` | the stages of the 1.4 change (`DEVELOPERS.md`) |
| `make eco-checks`, `eco-late-checks` | the own checks on the ECO layout |
| `make mask-report`, `mask-report-selftest` | the 1.3 and 1.4 GDS compared layer by layer, and its selftest |
| `make spare-report-eco`, `fourstate-netlist-eco` | the spare report and the four-state run on the ECO database and netlist |
| `make views` | GDS, LEF, Liberty at SS, TT (tile) and FF, netlist, SPEF and the SDC of each mode of both levels in `build/views/` |
| `make spare-report`, `spare-report-selftest`, `spare-chains` | the spare islands on both final databases, the report's selftest, the spare flops' chain places |
| `make tile-spare-image`, `top-spare-image` | the level with its spare islands outlined |
| `make eco-route`, `eco-timing` | the splice route and timing of a metal-only change on the routed top (`flow/eco/README.md`) |
| `make flat-timing`, `port-insertion`, `port-summary`, `slvt-share` | flat timing of both levels at SS and FF in both modes, the output-port register report and its summary by lane, the SLVT count |
| `make top-scan-enable` | the scan enable tree timed as a signal in shift on the routed top |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation through every chain |
| `make fourstate`, `fourstate-netlist` | the four-state simulation on the RTL and on the final netlists |
| `signoff run signoff/dcg_tile.toml` | the tile's full sign-off |
| `signoff run signoff/tieke_dcg.toml --only lock,design,bench` | the testbench under sign-off |
| `make power-breakdown` | sign-off's power of both levels by part, class or group, unit and clock gate, in `build/power/` |
| `make register-activity` | the share of register clock edges that load unchanged data in each level's workload run |
| `make pin-check` | outlines and every pin of both levels against the references of 1.0 in `signoff/pins` |
| `make hold-classes` | the hold pads of both final databases, counted by the kinds of pin at their paths' ends |
| `make view-compare OLD_VIEWS=...` | the top's Liberty views at SS and FF against an earlier release's views, by port group, in `build/view_compare/` |
| `make top-grid-study` | the top grid's static drop at the tiles for M8 and M9 pitches, on the floorplan |

Build results go to `build/`, which the repository does not hold. `DEVELOPERS.md` gives
the build folder, the thread counts and the steps of a run from a clean checkout.
