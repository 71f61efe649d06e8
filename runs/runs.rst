Runs
====

One row for each run that decided something. Slack figures are at SS for setup and at
FF for hold, in ps. Overflow is the global router's total. DRC counts markers outside
the classes that stock blocks also show.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis at COEF_WIDTH 13 to 16
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,777.7 to 1,914.6
     - 001_size.rst
   * - tile placement
     - tile
     - detailed placement
     - +189.8
     - 0
     - -10.2 (ideal clocks)
     - 0
     - 
     - 2,030.5
     - 002_tile_place.rst
   * - top placement on the tile's clock-tree abstract
     - top
     - detailed placement
     - +19.3
     - 0
     - -11.6 (ideal clocks)
     - 0
     - 
     - 1,491.8 of cells
     - 003_top_place.rst
   * - tile route, first sign-off run
     - tile
     - GDS, sign-off FAIL (electrical, mutants, record)
     - +93.7
     - 0
     - +9.0
     - 0
     - 0
     - 2,144.3
     - 004_tile_route.rst
   * - tile route after the scan-output fix, second sign-off run
     - tile
     - GDS, sign-off FAIL (mutants, record)
     - +104.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,165
     - 004_tile_route.rst
   * - top placement on the routed tile's views
     - top
     - detailed placement
     - +20.1
     - 0
     - -18.1 (ideal clocks)
     - 
     - 
     - 1,489.4 of cells
     - 005_top_place_routed_tile.rst
   * - tile sign-off with the tile-level bench, recorded
     - tile
     - SIGNOFF PASS
     - +104.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,148.7
     - 004_tile_route.rst, signoff.csv
   * - tile sign-off on the twelve-run bench
     - tile
     - SIGNOFF PASS, record within 2%
     - +104.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,148.7
     - signoff.csv
   * - top clock tree and route, first run, first full top sign-off
     - top
     - GDS, sign-off FAIL (netlist unreadable, clock slew, slew, slack)
     - -11.9
     - -31.8
     - -0.4
     - 0
     - 0
     - 1,824.8 of cells
     - 006_top_route.rst
   * - top clock tree and route with the sign-off fixes, second full top sign-off
     - top
     - GDS, sign-off FAIL (hold, clock slew, slew)
     - +0.5
     - 0
     - -7.0
     - 0
     - 0
     - 1,826.9 of cells
     - 006_top_route.rst
   * - tile sign-off rerun on eef68ca
     - tile
     - SIGNOFF PASS, record within 2%
     - +104.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,148.7
     - signoff.csv
   * - tile sign-off on its own bench (full-rate workload)
     - tile
     - SIGNOFF PASS, recorded
     - +104.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,148.7
     - signoff.csv
   * - top clock tree by design, scan enable tree, ECO, full top sign-off
     - top
     - GDS, sign-off FAIL (hold, clock slew, VSS drop)
     - +20.9
     - 0
     - -7.7
     - 0
     - 0
     - 1,886.4 of cells
     - 007_top_closure.rst
   * - make signoff from a clean checkout: port budgets after the parasitics, far clock leaves cut, M8 and M9 at 10.8 um
     - both
     - GDS, SIGNOFF PASS at both levels (top after a rerun of the mutants), flat hold -0.7 ps
     - +6.7
     - 0
     - +2.3
     - 0
     - 0
     - 1,886.6 of cells
     - 008_top_signoff.rst
   * - ECO repairs hold from the tiles' outputs with their data arcs derated early; swaps by threshold only
     - top
     - GDS, SIGNOFF PASS (recorded), every own check passes
     - +5.7
     - 0
     - +1.5
     - 0
     - 0
     - 1,892.3 of cells
     - 009_top_tile_hold.rst
   * - Release 1.0: make signoff from a clean checkout of 1c96e4d, then the release bars
     - both
     - GDS, SIGNOFF PASS at both levels and at --release, every own check passes
     - +5.7
     - 0
     - +1.5
     - 0
     - 0
     - 1,892.3 of cells
     - 010_release.rst
   * - Power baseline: a clean build of 1.0's design files counted with the 1.1 lock (147.026 mW)
     - both
     - GDS, tile SIGNOFF PASS, top fails only record (power as released), every own check passes
     - +5.7
     - 0
     - +1.5
     - 0
     - 0
     - 1,892.3 of cells
     - 011_power_baseline.rst
   * - Tile power, attempt 1: BUFx6f tree without dummy loads, hold padded with delay cells, SDC after parasitics (12.146 mW)
     - tile
     - GDS, sign-off passes but for record
     - +107.3
     - 0
     - +8.1
     - 0
     - 0
     - 2,098.1
     - 012_tile_power.rst
   * - Tile power, attempt 2: attempt 1 with RVT flops (11.835 mW)
     - tile
     - GDS, SIGNOFF PASS (recorded)
     - +71.3
     - 0
     - +8.9
     - 0
     - 0
     - 2,065.3
     - 012_tile_power.rst
   * - Top power: clock_top_buffer moved up the root tree, BUFx2 balance chains, BUFx6f tree, HB hold pads, two ECO rounds (130.982 mW)
     - top
     - GDS, SIGNOFF PASS (recorded), every own check passes
     - +8.8
     - 0
     - +11.5
     - 0
     - 0
     - 1,737.4 of cells
     - 013_top_power.rst
   * - Release 1.1: make signoff from a clean checkout of a9ff2b9, then --release at both levels (layouts of 012 and 013, byte-identical)
     - both
     - GDS, SIGNOFF PASS at both levels, every own check passes, release bars pass
     - +8.8
     - 0
     - +11.5
     - 0
     - 0
     - 1,737.4 of cells
     - 014_release.rst
   * - 1.2 ECO, first splice: held wiring untyped, no check of held wires against new cells (160 cells, 293 nets rerouted)
     - ECO
     - GDS; routing, DRC, LVS (12 shorts) and slew fail
     - +8.1
     - 0
     - +10.9
     - 0
     - 75 routing, 31 DRC
     - 
     - 015_eco_first_splice.rst
   * - 1.2 ECO, held nets over the new cells released, buffer on the DWA_OFF wire (161 cells, 350 nets)
     - ECO
     - GDS; routing and DRC fail (corner spacing, end of line)
     - +2.2
     - 0
     - +11.0
     - 0
     - 57 routing, 43 DRC
     - 
     - 016_eco_release.rst
   * - 1.2 ECO, router's DRC check after each session, held wiring untyped
     - ECO
     - splice route stopped in session 4 (58, then 42 new violations)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 017_eco_drc_loop.rst
   * - 1.2 ECO, held wiring as COREWIRE, DRC check after each session (161 cells, 361 nets rerouted)
     - ECO
     - GDS, SIGNOFF PASS (recorded), every own check passes
     - +2.2
     - 0
     - +10.8
     - 0
     - 0
     - 1,755.3 of cells
     - 018_eco.rst
   * - 1.2 ECO rebuilt from a clean clone of 286e1d2 on the 1.1 release build (netlist, DEF and views equal to 018's)
     - ECO
     - GDS, SIGNOFF PASS (record compared), every own check passes
     - +2.2
     - 0
     - +10.8
     - 0
     - 0
     - 1,755.3 of cells
     - 019_eco_rebuild.rst
   * - ECO repair stage (threshold swaps) on the 1.2 routed database at 0 ps margins, and three trials with raised margins
     - ECO
     - repair only; at 0 ps no swap and the database copied unchanged
     - +2.2 (+15.2 in the 15 ps trial)
     - 0
     - +10.8
     - 
     - 
     - 
     - 020_eco_repair.rst
   * - Release 1.2: make signoff of 1762c2e from a clean checkout (ECO killed for want of memory), then the ECO part of ddafd1d on that build, and the release bars at the three levels
     - tile, top, ECO
     - GDS, SIGNOFF PASS and release bars passing at the three levels; one-piece make signoff of ddafd1d open
     - +2.2
     - 0
     - +10.8
     - 0
     - 0
     - 1,755.3 of cells
     - 021_release.rst
   * - Release 1.2: make signoff of cba48e1 in one piece from a clean checkout (exit 0, 2 h 55 min), then the release bars at the three levels
     - tile, top, ECO
     - GDS, SIGNOFF PASS at the three levels with every own check passing, release bars passing
     - +2.2
     - 0
     - +10.8
     - 0
     - 0
     - 1,755.3 of cells
     - 022_release.rst
   * - 1.3 tile with six spare islands (second layout, spares' scan enable behind the port buffer)
     - tile
     - GDS, SIGNOFF PASS (28 checks), spare report and scan shift passing
     - +70.0
     - 0
     - +8.7
     - 0
     - 0
     - 2,081.3 of cells
     - 023_tile_spares.rst
   * - 1.3 top with eighteen spare islands on the tile of run 023, ECO stage at 16 ps hold and 14 ps setup
     - top
     - GDS; SIGNOFF FAIL (electrical: one ECO hold cell's net at 370 ps of slew; record against 1.2's row); flat timing failing on three empty clock buffers; every other own check passing
     - +9.4
     - 0
     - +2.1
     - 0
     - 0
     - 1,801.8 of cells
     - 024_top_spares.rst
   * - 1.3 top rebuilt from run 024's placement on the fixed flow: second ECO round at 22 ps kept, last threshold swap to the 10 ps aim
     - top
     - GDS; SIGNOFF OPEN (record only, against 1.1's row); every own check passing; flat hold +9.7 ps inside the tiles
     - +12.2
     - 0
     - +17.6
     - 0
     - 0
     - 1,863.2 of cells
     - 025_top_rebuilt.rst
   * - Release 1.3: make signoff of aade952 in one piece from a clean checkout (exit 0, 2 h 47 min), the top's row recorded, then the release bars at both levels
     - tile, top
     - GDS, SIGNOFF PASS at both levels in the release bars (tile 28, top 30 checks) with every own check passing
     - +12.2
     - 0
     - +17.6
     - 0
     - 0
     - 1,863.2 of cells
     - 026_release.rst
   * - Record: the 1.3 tile's row written by signoff run --record on the release build of run 026 (the layout of run 023); the retired ECO level's rows removed
     - tile
     - SIGNOFF PASS (27 checks, record not applicable while writing)
     - +70.0
     - 0
     - +8.7
     - 
     - 
     - 2,081.3 of cells
     - 026_tile_record.rst
   * - 1.4 metal-only change on the 1.3 top of run 026's build: 17 spares rewired, 26 nets spliced on M2-M4 with a keep-out beside the nets of the paths near the worst
     - ECO
     - GDS; SIGNOFF PASS of tieke_dcg_eco2 (30 checks, with --record); every own check on the ECO layout passing; 7 metal masks changed, no base layer
     - +12.2
     - 0
     - +17.6
     - 0
     - 0
     - 1,863.2 of cells (none added)
     - 027_eco_metal.rst
   * - 1.4 change again with the core half's answer kept through the port's reset (a held read cut at offset 2 returned 0 in run 027's RTL): 19 spares, 36 nets spliced on M2-M4
     - ECO
     - GDS; SIGNOFF PASS of tieke_dcg_eco2 (31 checks, record compared with run 027's row, then written again); every own check on the ECO layout passing
     - +12.2
     - 0
     - +16.2
     - 0
     - 0
     - 1,863.2 of cells (none added)
     - 028_eco_answer.rst
   * - Release 1.4: make signoff of 89b297a in one piece from a clean checkout (exit 0, 2 h 04 min; 1.3 rebuilt and the change's database equal to run 028's byte for byte), then the release bars at the tile, the top and tieke_dcg_eco2
     - tile, top, ECO
     - GDS; SIGNOFF PASS at all three levels in the release bars (tile 28, top 30, tieke_dcg_eco2 31 checks) with every own check passing
     - +12.2
     - 0
     - +16.2
     - 0
     - 0
     - 1,863.2 of cells (none added)
     - 029_release.rst
   * - Release 2.0 trial at 833.3 ps: the tile with its 1.3 RTL and a 16 ps hold margin
     - tile
     - GDS; SIGNOFF PASS (27 checks, record written)
     - +41.1
     - 0
     - +13.8
     - 0
     - 0
     - 2,098.8 of cells
     - 030_top_trial.rst
   * - Release 2.0 trial: the 1.4 RTL at 833.3 ps
     - top
     - global route (the DWA prefix and the table read-back fail)
     - -11.6
     - 
     - +10.5
     - 
     - 
     - 1,585.3 of cells at placement
     - 030_top_trial.rst
   * - Release 2.0, first and second RTL attempts (carry-save prefixes, read registers, no fold at the start pointers)
     - top
     - global route; the route gate stopped the second at +14.4 ps
     - +14.4
     - 0
     - +12.0
     - 0
     - 
     - 1,899.5 of cells at placement
     - 030_top_trial.rst
   * - Release 2.0, third attempt (engine's own read select, local and per-tile reset registers, no fold in the loop)
     - top
     - GDS; SIGNOFF PASS (29 checks, record written) and every own check
     - +21.9
     - 0
     - +14.5
     - 0
     - 0
     - 2,150.6 of cells
     - 031_top_closure.rst
   * - Release 2.0: make signoff of 19ce003 in one piece from a clean checkout (2 h 18 min; runs/031's layout byte for byte, top record failing against 19ce003's 1.3 row), then the release bars from f43c14a
     - tile, top
     - GDS; SIGNOFF PASS in the release bars (tile 28, top 30 checks) with every own check passing
     - +21.9
     - 0
     - +14.5
     - 0
     - 0
     - 2,150.6 of cells
     - 032_release.rst
   * - The top's mutant proofs against sign-off's CPU limit of 20 s (mutant 28 equivalent, proved in one run and cut in another)
     - top
     - mutants; a 'tool:' row and an own SAT proof of mutant 28
     - 
     - 
     - 
     - 
     - 
     - 
     - 033_mutant_proofs.rst
