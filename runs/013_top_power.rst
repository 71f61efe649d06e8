Top power: tree by design, delay cells for hold, two ECO rounds
===============================================================

The top was rebuilt from synthesis on the views of the tile of runs/012 (attempt 2,
11.835 mW) with ``make top-synth top-floorplan top-place top-cts top-route top-eco
top-final views`` at six threads, and signed off with ``signoff run --record``. The flow
files are those of commit 3855013. The first ECO round was run before the second round
existed, and the second round was then run on its result with ``make top-eco-again``,
which is the sequence that ``make top-eco`` now makes by itself.

.. image:: 013_top_power.png
   :width: 30%

Where the top's own power went
------------------------------

In runs/011 the top's own cells drew 12.90 mW over the streaming window, of which 4.31 mW
was clock tree (2.34 mW in the builder's 378 BUFx12f and 1.96 mW in the balance's 233
BUFx12f) and 0.54 mW hold pads. The balance needed so much delay because the top branch
(``clock_top_buffer``, the spine, the tap trees, the gates and the gate trees) is about
85 ps deeper than a tile's own tree, so every tile and every ungated register was
delayed to the top's registers, at 452 ps at placement.

- ``clock_top_buffer`` is moved up the builder's root tree by the top branch's lead over
  the latest tile, so the tiles' own insertion is the target::

    balance: top branch 82.0 ps behind the latest tile, clock_top_buffer moved 89.4 ps up to clknet_1_1_0_clk_core
    balance: round 0, target 416.0 ps, sinks 287.3 to 494.3 ps, spread 207.1 ps, ...
    balance: round 7, target 416.0 ps, sinks 373.0 to 451.7 ps, spread 78.6 ps, earliest u_tile_5, latest u_tile_6, 0 moved
    balance: 194 buffers added, 19 pins moved up a level

- The remaining delay is built from BUFx2, with a BUFx4f next to each point and a
  BUFx12f next to each SRAM (its clock pin is 25 fF; a BUFx4f there gave 61.7 ps of slew
  at SS at placement).
- The builder's trees and the leaf runs use BUFx6f, without dummy loads (the builder had
  added 137 in 1.0).
- Hold is padded with HB delay cells after the tree, after global routing and in the ECO,
  as in the tile. The pads after the tree fell from 2,800 to 1,069.

Power by group (mW at TT over the streaming window, ``make power-breakdown``):

======================================  ===========  ===========
Group                                   1.0 (011)    1.1 (013)
======================================  ===========  ===========
Tiles (8 x own run)                     108.159      94.678
SRAMs                                   25.965       25.983
Port buffers                            3.273        3.330
DWA pointer logic                       2.679        2.681
Clock tree buffers                      2.342        1.414
Clock balance delay buffers             1.964        0.601
Input feeders                           0.862        0.860
Repair buffers                          0.848        0.835
Hold pads, tree and ECO                 0.540        0.203
Table engine and the rest               0.394        0.397
``power_mw``                            147.026      130.982
======================================  ===========  ===========

The first ECO round's layout gave 130.945 mW; the second round's 480 pads added 0.04 mW.
The top's own cells fell from 12.90 to 10.32 mW, and the whole block from 147.026 to
130.982 mW, 10.9% below the baseline and 1.3 mW inside the 132.3 mW target.

ECO
---

Routing the whole die again moved hold on three SRAM write-data paths by 17 ps, which
were not padded at all: on ``u_table_7.wdata_held[14]`` to ``wd_in[14]`` the flop's
clock-to-output fell from 50.1 to 41.6 ps and the inverter's delay from 32.5 to 24.5 ps
with the new wires, while the clock paths moved by 3 ps::

    eco: before, setup at SS -2.9 ps at u_table_engine.fetched_word[35]$_SDFF_PN0_/D, hold at FF -3.8 ps at u_dwa.u_slot_a.lane_start[44]$_SDFF_PP0_/SI
    eco: 47 cells added or resized
    eco: after, setup at SS -1.6 ps at u_table_engine.fetched_word[53]$_SDFF_PN0_/D, hold at FF -4.9 ps at u_table_7.u_ram/wd_in[14]
    eco swap: after, setup at SS 5.8 ps at u_dwa.u_slot_a.prefix_held[53]$_SDFF_PN0_/D, hold at FF -4.9 ps at u_table_7.u_ram/wd_in[14]

That layout failed sign-off's slack check on those three endpoints (hold -4.9 ps at FF,
everything else passing, 130.945 mW). A second round with a 16 ps hold margin repaired
the routed result, and the swaps took setup back::

    eco: before, setup at SS 5.8 ps at u_dwa.u_slot_a.prefix_held[53]$_SDFF_PN0_/D, hold at FF -4.9 ps at u_table_7.u_ram/wd_in[14]
    eco: 482 cells added or resized
    eco: after, setup at SS -1.9 ps at u_table_engine.fetched_word[11]$_SDFF_PN0_/D, hold at FF 11.5 ps at u_table_4.u_ram/we_in
    eco swap: after, setup at SS 8.8 ps at u_table_engine.fetched_word[19]$_SDFF_PN0_/D, hold at FF 11.5 ps at u_table_4.u_ram/we_in

Global routing before the ECO (``route_gate.py`` and the final congestion report)::

    route gate: total overflow 0
    route gate: globalroute__timing__setup__ws = 15.2 ps
    route gate: globalroute__timing__hold__ws = 11.7 ps
    Total          3434347        348814           10.16%             0 /  0 /  0

Hold pads by path on the final database (``make hold-classes``), against 1.0::

    1.0 (3,033)                                   1.1 (1,628)
    1645  register QN -> SRAM wd_in                623  register QN -> SRAM wd_in
     676  input port -> register D                 476  register QN -> register SI
     193  register QN -> register SI               299  input port -> register D
     164  register QN -> register D                 96  register QN -> SRAM wd_in, SI
     147  register QN -> SRAM addr_in               63  register QN -> SRAM addr_in
     104  tile tbl_addr -> SRAM addr_in             43  tile tbl_addr -> SRAM addr_in

The second round's margin padded many scan paths into the top's registers, which the
first round had left between 8 and 16 ps.

Timing, flat and sign-off
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (009, 011)
     - 1.1 (013)
   * - Setup at SS, sign-off / flat, ps
     - +5.7 / +5.7
     - +8.8 / +8.8
   * - Hold at FF, sign-off / flat, ps
     - +1.5 / +0.5
     - +11.5 / +8.1
   * - Flat insertion at SS / FF, ps (limit 595)
     - 491.8 / 310.0
     - 440.6 / 259.9
   * - Flat skew at SS / FF, ps (limit 100)
     - 54.7 / 46.3
     - 65.1 / 46.8
   * - Clock-pin slew, flat at SS / FF, ps (limit 60)
     - 29.9 / 22.6
     - 54.2 / 36.6 (a tile register)
   * - Clock-pin slew at TT, sign-off, ps
     - 20.1
     - 23.3
   * - ``cell_code`` insertion at SS, mean, ps
     - 450.4
     - 414.0
   * - Static drop VDD / VSS, %
     - 1.17 / 1.32
     - 1.03 / 1.15

The worst setup path is ``u_csr_regs.table_addr[8]`` to
``u_table_engine.fetched_word[19]`` (+8.8 ps), the worst hold path in flat timing
``iq_i[42]`` to ``u_feeder_2.sample_i[10]`` (+8.1 ps at FF), and the worst hold inside a
tile +10.8 ps. Sign-off's worst hold is ``u_table_4.write_held`` to ``u_ram/we_in``
(+11.5 ps at FF). The top signed off (SIGNOFF PASS, 29 checks) and its row was recorded. The ECO repaired hold with the tiles' early FF view and no derate; flat
timing agrees with it. The LEF and DEF pins and outlines of both levels equal 1.0's
(``make pin-check``). ``make signoff-checks`` passed every own check.

Rebuild from the committed files
--------------------------------

A fresh clone of commit 5ddaa7a with an empty build folder ran ``make signoff-tile-build``
and the top's ``top-synth top-floorplan top-place top-cts``. The tile's final DEF and
netlist and its three views and LEF came out byte-identical to those of runs/012, and the
top's ``3_place.odb``, ``4_1_cts_tree.odb`` and ``4_cts.odb`` byte-identical to those of
this run. Routing, the two ECO rounds and sign-off were not repeated in the clone, so the
release run will show whether the rest rebuilds exactly.

Open and noted
--------------

- The block's insertion is about 36 ps earlier than in 1.0 at every output register
  (``runs/013_port_insertion.csv``), because the top no longer delays the tiles to its own
  registers. The port budgets count from the mean register arrival and are unchanged,
  but an SoC that balances to 1.0's insertion must take the new figures. A delay of that
  size at the clock pin would restore 1.0's figures for a few hundredths of a mW; it was
  not built.
- The second ECO round costs another full reroute (about 25 minutes).
- The top's port buffers (3.33 mW) drive the SDC's 10 fF output loads, and 2.65 mW of it
  is that switching, so they were left as they are.
