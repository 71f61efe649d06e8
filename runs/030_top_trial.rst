Run 030: trial of both levels at 833.3 ps and the top's RTL fixes
=================================================================

The first runs of Release 2.0, with ``clk_core`` at 833.3 ps in every SDC and in both
flows' synthesis period, scan flops, clock gates, 5% OCV and the 27/8 ps uncertainties in.
Thread counts as committed (tile 8, top 6). Figures at SS for setup and FF for hold, in
ps.

Tile
----

The tile was built through to GDS with its 1.3 RTL and flow, with its hold margin raised
from 12 to 16 ps for the flat hold aim (commit 7a98da4). Its 100 worst paths on the
placed tile (``make tile-report``, ideal clocks) start at +142.2 ps, 54 of them from the
reset register and 32 in the sector products:

::

    142.2     10     g_carry[1].held[31]$_SDFF_PN0_/QN    u_address.product_carry_i[20]$_SDFF_PN0_/D
    176.1     5      reset_n$_DFF_P_/QN                   phase_a[0]$_SDFF_PN0_/D
    176.8     2      u_sum_a.value[5]$_SDFF_PP0_/QN       dwa_count_a[0]

With the tree built the reset register's fan-out to the stage clock gates is the worst
path, as in 1.3. The routed tile closes without an RTL change. Sign-off of that layout
(SIGNOFF PASS, 27 checks, after its record row was written):

::

    setup_slack_func_SS_ns 0.041069   reset_n$_DFF_P_ to g_stage[6].u_clock.u_gate.u_icg
    hold_slack_func_FF_ns  0.013839
    power_mw 12.622, ir_drop_pct 0.454, clock_slew_ps 36.862 (TT), clock_skew_ns 0.0468

The tile draws 12.622 mW on its own workload, under the 12.75 mW that our budget gives it
and the 13.0 mW goal. This is the 2.0 tile; every top below was built on its views.

Top before the fixes
--------------------

The 1.4 RTL at the new period (commit 7a98da4), placed on the placed tile's views, then
again on the routed tile's views through the clock tree and global route
(``make top-classes``, new in this run, gives the worst setup of each class of path and
the number of its endpoints within 20 ps of that worst):

::

    class             place    global route
    dwa_prefix         20.3    -11.6  (25)   u_dwa.u_slot_a.prefix_held[50]
    dwa_start          19.7     15.5  (12)
    dwa_loop           77.6     29.2
    table_readback     32.9      5.5         u_table_engine.fetched_word[53]
    iq_inputs         228.8     70.5
    iq_inputs_hold     18.3     10.5

The first placement also read -161.7 ps from ``u_bridge_core.acknowledge_error`` to
``u_bridge_csr.answer_error``: the 1.4 RTL keeps the answer's error flag in
``answer_error`` and makes ``csr_error`` a gate after it, so the bridge's answer capture
in both mode SDCs named a pin that no longer exists, and the crossing was timed as a
one-cycle path. The capture now names ``answer_error`` (commit c09bd13), and the global
route above was run with that SDC. The 1.4 RTL also fails the locked top bench at this
period (``test=mute``: "the bypass started with rp at zero"), a check of the bench's own
setup that depends on the access timing; the 2.0 RTL passes it.

The edge-11 prefix is what the plan expected (about -43 ps routed), and the table
read-back, at +5.5 ps before any routing loss, would miss once routed.

First fix: carry-save prefixes and read registers
-------------------------------------------------

- Edge 11 registers each prefix as a sum row and a carry row (two 4:2 levels only). At
  edge 12 ``group_total`` resolves the total, ``running_pointer`` lags one group and adds
  ``group_total`` (the loop stays a two-operand add of resolved values), and each start
  pointer is a feed-forward four-operand add with the fold of 127 to 0.
- Each table copy registers its read word beside the SRAM, and the engine takes
  ``fetched_word <= read_word[read_copy]`` one step later.

::

    class             place    global route
    dwa_prefix         68.0     18.3
    dwa_start          20.1      3.3  (40)   u_dwa.u_slot_b.lane_start[51]
    dwa_loop           50.8     36.0
    table_readback     59.4     31.1

The prefix gained 30 ps and the read-back 26 ps, but the start pointers lost 12 ps. Their
path runs from ``running_pointer`` and ``group_total`` (fan-out to eight adds) through the
4:2 level, the end-around add, the fold's seven-input detect and the ``DWA_OFF`` gate. The
pointer island also ended 30.7 um from a start register, so the start registers now seed
the pointer island with the running pointers (``flow/tieke_dcg/spares.tcl``).

Second fix: no fold of 127 at the start pointers
------------------------------------------------

The tile's rotator turns its 127-bit ring by 1 + 2 + ... + 64 = 127 places for a start
pointer of 127, which is no turn, so the fold is dropped from the start adds. The bench
passes (all 16 runs; the code of each lane is the same as with the fold).

::

    class             place    global route, after repair
    dwa_prefix         84.5     74.6
    dwa_start          26.9     38.5
    dwa_loop           28.2     30.2
    table_readback     44.0     17.2         u_csr_regs.table_addr[9] to u_table_engine.fetched_word[29]

    route gate: total overflow 0
    route gate: globalroute__timing__hold__ws = 12.0 ps
    route gate: FAIL globalroute__timing__setup__ws = 14.4 ps, below 15

The route gate, now at +15 ps for the top (``TOP_GATE_SETUP_PS``), stopped the flow 0.6 ps
short. The 20 worst endpoints at global route were the read-back's select
(``table_addr[10:8]``, which fans out to 64 bits of an 8:1 choice spread along the
column), the core reset into the clock gate enables of the table copies along the column
(+18.5 to +27.6 ps), and the running-pointer loop through its fold (+30.2 ps).

Third attempt
-------------

Each cause of the 20 worst endpoints got its fix, and the running pointer lost its fold
too (it only feeds end-around adds, which take 127 as zero):

- The engine registers the copy of a read with its command (``read_select``), so the
  8:1 choice no longer takes its select from the address register in the register block.
- Each table copy takes the core reset through a register of its own
  (``local_reset_n``), so the reset net has one load per copy.
- Each tile takes ``rst_core_n`` from a register of its own (``u_tile_reset_0`` to
  ``u_tile_reset_7``, module ``dcg_reset_register``), placed by the global placement hook
  in the west strip 4 um from the tile's north-west corner. The flow's own worst
  endpoint after its repair at global route in the second attempt was
  ``u_tile_0/rst_core_n`` (+15.3 ps, +14.4 ps after the hold repair), fed by one register
  for all eight tiles.

Two forms of the read-back were tried on the way and dropped at placement. In both,
every copy loaded its read register on the same edge, zero in the copies not read, and
the engine took the OR of the eight words (first in one tree at the engine, then chained
from copy to copy up the column), so no select travelled down the column. With nothing
tying it to the north, the placer pulled the engine to mid height (``u_table_engine`` at
y = 155 to 247 um, ``u_csr_regs`` around 283 um) and the bridge's core half with it, and
the ``clk_csr`` half stretched after them:

::

    spares: island port at 21.9 388.9 um (seed 20.4 387.4), 11% placed area
    spares: clk_csr registers at most 110.6 um from an island of their domain (u_bridge_csr.csr_rdata\[18\]$_SDFF_PN0_)

The per-tile reset registers, left to the placer, landed in the channels beside the
tiles' reset pins, 66.8 um from the nearest island (``tile_reset_n[6]``); the hook now
places them. With the engine's select register the register port stays at the north
edge:

::

    spares: island port at 24.1 444.9 um (seed 21.1 450.9), 1% placed area
    spares: clk_core registers at most 27.4 um from an island of their domain
    spares: clk_csr registers at most 15.8 um from an island of their domain
