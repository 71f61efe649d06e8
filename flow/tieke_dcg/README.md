# Top-level flow of tieke_dcg

The top places the eight hardened tiles in one column on the east side and the eight
table SRAMs against the west core edge. The top logic (feeders, table muxes, DWA pointers,
register port) fills the band between the SRAM pins and the tile pins. The flow is the
stock ORFS flow on ASAP7 with the hooks in this folder, and its make rules are in `top.mk`.

## Floorplan

Every size is derived from the tile and SRAM masters when the floorplan runs
(`outline.tcl`, with the shared figures in `plan.tcl`), so a new tile abstract moves the
whole plan. With the current tile abstract the figures are:

| Item | Derivation | Value |
|------|------------|-------|
| Tile | abstract LEF | 87.972 x 45.066 um |
| SRAM (`fakeram_256x64`) | kit LEF | 16.720 x 42.000 um |
| Tile pitch | 45.066 + 10 um, rounded up to 2.16 um | 56.16 um |
| Channel between tiles | pitch less tile height | 11.09 um |
| Column | 8 tiles and 7 channels | 438.19 um |
| Die height | 1.08 margin, 5 um south band, column, 10 um north band, 1.08 margin, on 2.16 um | 455.760 um |
| Die width | height / 3.5, on 0.432 um | 130.464 um |
| East strip | tile east edge to die edge | 5.3 um |
| Logic band | die less margins, tile, east strip and SRAM | 18.61 um |
| Top logic after synthesis | 1114.5 um2 | 13% of the band |

Tile rows are snapped to 2.16 um because that is the common pitch of the rows (0.27 um) and
the M4 tracks (0.048 um). Every tile pin therefore lies on a top-level track, and each
`cell_code` pin can sit exactly level with the tile pin that drives it. The die widens
only if the synthesized logic would fill more than half of the band.

- Tiles `u_tile_0` to `u_tile_7` are R0, tile 0 at the north.
- Each SRAM is MY, so its pins (all on one edge in the kit's view) face its tile. It is
  centred beside its tile and flush with the west core edge.
- Macro rows are cut 1 um around every macro (`MACRO_ROWS_HALO_X/Y`).

## Pins

| Ports | Edge | Placement |
|-------|------|-----------|
| `iq_i`, `iq_q` of lane l | west | spread over the north half of tile l, beside the tile's own sample pins |
| `clk_core` | west | die mid height |
| `cell_code[2175:0]` | east | lane l bit b level with `u_tile_l/cell_code[b]`, so in index order from north to south |
| `scan_in[7:0]` | north | above `u_tile_0/scan_in[k]` |
| `clk_csr`, `rst_*`, `csr_*`, `scan_in[8]`, `scan_mode`, `scan_enable` | north | spread over the west strip |
| `scan_out[8:0]` | south | spread over the west strip |

East and west pins are on M4, north and south pins on M5.

## Power grid

The core grid has M1 and M2 rails, M5 and M6 straps at 5.4 um as in the tile, M7 straps
at 10.8 um and M8 and M9 straps (1.6 um wide) at 21.6 um over the whole die. The supply
pins are the M9 straps. The M5 and M6 straps are cut around the tiles. The M7 straps cross
every tile's M6 supply pins, and a macro grid joins them there. A second macro grid joins
the SRAMs' M4 supply bars to the M5 straps that cross them.

- The M5 offset is computed so that one VDD and VSS pair falls in the east strip. The rows
  there are only about 3 um wide and would otherwise have no strap.
- V6 (M6 to M7) and V8 (M8 to M9) are drawn with a cut pitch of 0.078 um and 0.114 um,
  because the default arrays break the via spacing rules.
- `layer_rc.tcl` gives M8 and M9 their resistance for the final report, since the
  platform leaves them without one.

## Tile views

`make top-views` abstracts the newest tile database (`6_final`, `5_route`, `4_cts` or
`3_place`, in that order) into `build/flow_top/tile_views/`: the LEF and one Liberty
view per corner, each written in an OpenROAD session with only that corner loaded. The
tile's SDC is read without `set_driving_cell`, because write_timing_model would add the
clock port's driving cell to every arc.

A placed tile has no clock tree, and write_timing_model still reports the delay of its
unbuffered clock net as the insertion delay. The top then removes that delay from every
arc. For such a database the clock tree paths of the view are set to zero, which matches
the ideal clock that the arcs were timed with. A view from `4_cts` or later keeps the
tile's propagated insertion delay.

## Synthesis and scan

Synthesis follows the tile (CORNER WC, LVT and RVT, no ABC pass, no adder map). The tile
and the SRAM come in as Liberty cells, so the tile's RTL is not listed: with it, its
localparams reach the blackbox as parameters and elaboration stops.

Every flop is swapped to its SDFH twin after the floorplan (`post_floorplan.tcl`, using
`flow/common/scan.tcl`). Destroying the flops empties every SDC exception that names
them, so the canonical SDC is read again after the swap. After global placement
(`post_global_place.tcl`) the chains are stitched:

- chains 0 to 7 leave tile 7 and take every eighth `clk_core` register counted from the
  south, running north and back, so each chain ends near its `scan_out` pin
- chain 8 holds the 80 `clk_csr` registers, from `scan_in[8]` southwards
- a chain never ends on the first stage of a synchronizer

`make top-check` traces every chain from its `scan_out` pin back to its `scan_in` pin,
through the tiles in order, and fails if a scan flop is on no chain or on two. On the
database before stitching it reports every chain open and all 1613 flops unchained.

## Placement

Global placement is timing- and routability-driven at a density of 0.50. After detailed
placement, `post_detail_place.tcl` runs these steps:

- It runs repair_design with the case analysis on `scan_mode` lifted. That port is a
  constant in every mode, so port buffering and repair pass it by, and one inverter would
  drive all eight SRAM enables.
- It repairs setup with a margin of 20 ps and with `scan_enable` held at 0. The flow SDC times `scan_enable` against
  the core period, which its fanout across the die misses by about 600 ps, and the repair
  would otherwise spend every pass there. The signal only has to settle within a shift
  cycle.
- It legalizes the moved cells again and connects the new cells to the supplies.

## Clock tree

The builder uses BUFx6f_ASAP7_75t_L without dummy loads, and clock wires are estimated
on M5. The spine from `clock_top_buffer` is BUFx12f.

- `pre_cts.tcl` takes the SRAM clock pins off the net before the build.
- `post_cts.tcl` clocks each SRAM from the input net of its table's command gate through
  three buffers, so it lands among the registers rather than with the tiles.
- `balance_tree.tcl` first moves `clock_top_buffer` up the root tree by the top
  branch's lead over the latest tile, then delays early tile pins, clock gates, SRAM pins
  and ungated registers one buffer at a time (BUFx2 in a chain, BUFx4f next to the point,
  BUFx12f next to an SRAM) until every centre lies within 12 ps of the target. Each
  tile's registers count with its pin arrival plus the Liberty view's minimum and maximum
  clock tree paths.
- Hold is padded with the HB delay cells first and with buffers where a delay cell would
  break setup.
- Setup is repaired with a margin of 15 ps and `scan_enable` held at 0, hold with a
  margin of 20 ps and `scan_enable` free, so that scan paths are repaired too.

On the first routed top the trim took the estimated spread from 124.6 ps to 94.7 ps;
the latest group is the command registers of tables 2 to 7, which the trim cannot move.

## Routing

Signals route on M2 to M7. The stock repair after global routing runs with
`scan_enable` held at 0 (`pre_global_route.tcl`), and `post_global_route.tcl` repairs
hold once more with it free. Repair overfixes slew and capacitance by 15%. `make
top-route` stops before detailed routing unless `flow/common/route_gate.py` passes the
global route (no overflow, setup at least -20 ps, hold at least -5 ps).

## Make targets

The project Makefile includes `top.mk`, which uses its FLOW_HOME, DONT_USE_CELLS,
TILE_CONFIG and TILE_RESULTS. The top reads the tile views from `TOP_TILE_VIEWS`, by
default the abstract that `top-views` writes. Once the tile is routed, the tile flow's
own views take its place (`make top-synth top-floorplan top-place TOP_TILE_VIEWS=build/flow/views`).

| Target | Result |
|--------|--------|
| `top-views` | tile LEF and Liberty in `build/flow_top/tile_views/` |
| `top-synth` | `1_2_yosys.v` and `1_synth.odb` |
| `top-floorplan` | `2_floorplan.odb` |
| `top-place` | `3_place.odb` |
| `top-cts` | `4_cts.odb` and the clock tree report in `build/flow_top/tieke_dcg/cts/` |
| `top-route` | `5_route.odb`, after the route gate |
| `top-final` | `6_final.odb`, `6_final.gds`, `6_final.spef`, `6_final.v` |
| `top-final-report` | timing, congestion and the layout picture in `build/flow_top/tieke_dcg/final/` |
| `top-report` | timing at SS and FF and global-route congestion in `build/flow_top/tieke_dcg/` |
| `top-check` | scan chain trace |
| `top-image` | `build/flow_top/tieke_dcg/placed.png` |

The ORFS results are in `build/flow_top/results/asap7/tieke_dcg/base/`.
