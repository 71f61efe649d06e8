Run 031: the 2.0 top closed at 833.3 ps
=======================================

The development build of commit 19ce003: the tile of runs/030 and the top with the third
RTL attempt, synthesis to GDS, then sign-off and every own check. Thread counts as
committed (tile 8, top 6), ``build/`` on the cache disk.

Place and route
---------------

::

    spares: island port at 24.1 444.9 um (seed 21.1 450.9), 1% placed area
    spares: clk_core registers at most 27.4 um from an island of their domain
    spares: clk_csr registers at most 15.8 um from an island of their domain
    slow: mean register clock arrival 392.5 ps
    route gate: total overflow 0
    route gate: globalroute__timing__setup__ws = 27.6 ps
    route gate: globalroute__timing__hold__ws = 12.0 ps
    eco: before, setup at SS -0.1 ps at u_table_engine.fetched_word[36]$_SDFF_PN0_/D, hold at FF 5.8 ps at u_table_0.u_ram/addr_in[0]
    eco: 497 cells added or resized
    eco: after, setup at SS 21.9 ps at u_dwa.u_slot_a.lane_start[37]$_SDFF_PP0_/D, hold at FF 14.5 ps at u_table_3.u_ram/wd_in[38]
    eco swap: setup met, no swap

Routing cost 27.7 ps of setup (global route +27.6 ps, routed -0.1 ps), as in 1.3 (27.3 ps
in runs/025), which is what the route gate of +15 ps allows for. One ECO round won it
back: hold ended above the 10 ps aim, so the second round did not run, and setup above
10 ps, so no threshold was swapped. The top has no SLVT cell. The worst paths after
global route, by class (``make top-classes CLASS_STAGE=grt_repaired``), were all above
+28 ps:

::

    class             setup_ps   near  worst endpoint
    dwa_prefix            43.0      6  u_dwa.u_slot_b.prefix_carry[40]
    dwa_start             28.4      6  u_dwa.u_slot_a.lane_start[20]
    dwa_loop              71.5      6  u_dwa.u_slot_a.group_total[2]
    table_readback        33.4     12  u_table_engine.fetched_word[37]
    lane_table           310.9    115  u_tile_4/tbl_coef[34]
    iq_inputs             82.7      6  u_feeder_6.sample_i[2]
    cell_outputs         242.4    194  cell_code[1653]
    iq_inputs_hold        21.6      -  u_feeder_4.sample_q[3]

The I/Q inputs are their own class. The top has 1,539 hold buffers (``make hold-classes``),
293 of them between an input port and a register, after one ECO round in place of 1.3's
two (2,144 hold cells there). In the Liberty view at SS the largest I/Q setup requirement
fell from +2.8 to -99.9 ps (``iq_i``) and from -38.4 to -108.2 ps (``iq_q``) against 1.4,
with changes by pin from -144.2 to +36.8 ps (``make view-compare-1.4``).

.. image:: 031_top_spares.png

Sign-off
--------

``signoff run signoff/tieke_dcg.toml --record`` on this build, with the tile's run of the
same layout in ``build/signoff/dcg_tile`` (SIGNOFF PASS, 28 checks):

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=10538 cell_area_um2=2150.6 wire_length_um=2.1751e+05 power_mw=139.59
             period_ns=0.8333 setup_slack_ns=0.021909 hold_slack_ns=0.014526
    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.10% on VDD and 1.23% on VSS (at most 2%), clock-pin slew 29.6 ps at TT, port
skew 23.9 ps at SS against 41.7 ps. Coverage 497 of 497 lines and 171 of 175 branches,
mutants 26 of 30 and 17 of 20 in control.

Every own check passes (``build/signoff/checks.txt`` and ``late_checks.txt``):
``fourstate``, ``fourstate-netlist``, ``tile-check``, ``top-final-check``,
``top-scan-enable``, ``flat-timing``, ``port-insertion``, ``slvt-share``,
``scan-shift-tile``, ``scan-shift-top``, ``pin-check``, ``view-compare-1.4`` (against
the views of the 1.4 release build), ``spare-report`` and ``power-breakdown``.

Flat timing across both levels (``make flat-timing``):

::

    func ss: setup_wns_ps 21.9, hold_wns_ps 34.0
    func ff: setup_wns_ps 249.4, hold_wns_ps 12.5   (in the tiles 13.8, u_tile_5/u_sum_a.operands[101]/SI)
    shift ss: setup_wns_ps 555.9               shift ff: hold_wns_ps 12.5
    clk_core.latency_max_ps 434.6 (SS), 245.2 (FF); skew_ps 76.2 (SS), 45.1 (FF)
    clock_pin_slew_max_ps 50.7 (SS), 31.1 (FF)   u_tile_0/g_stage[14].u_clock.run/CLK
    cell_code registers: 380.7 to 417.3 ps (SS), 211.4 to 235.8 ps (FF)

Flat hold is +12.5 ps, above the base's 10 ps aim that 1.3 missed by 0.3 ps, now that the
tile is laid out with a 16 ps hold margin.

Power
-----

``make power-breakdown`` on sign-off's instance power (TT, the workload's streaming
window, 35,808 to 40,812 ns):

=================================  ======  ======
Part                                 2.0     1.4
=================================  ======  ======
Tiles (8 x own run)                100.98   94.74
SRAMs (Liberty)                     27.34   25.98
Port buffers                         3.56    3.35
DWA pointer logic                    3.55    2.70
Clock tree and balance buffers       2.25    2.13
Input feeders                        0.90    0.85
Table copies                         0.50    0.05
Table engine                         0.00    0.28
Repair and hold buffers              0.44    1.20
Other                                0.08    0.06
Block                              139.60  131.33
=================================  ======  ======

Each tile draws 12.622 mW on its own run (within our 12.75 mW), flops 5.27 mW, other
logic 4.44, clock tree 1.62, repair buffers 0.85, port buffers 0.33, hold buffers 0.08.
The top's own cells and the SRAMs draw 38.62 mW, under the 39.0 mW that 1.4's 36.59 mW
would be at 1.2 GHz, so the 2 mW that our budget gives the top's speed work is not used.
The DWA's carry-save registers and four-operand adds cost 0.85 mW. The table copies'
read registers cost 0.45 mW although they are clocked only by engine reads: their
synchronous reset gates sit on the SRAM outputs, which switch with every tile read. The
engine's 8:1 choice no longer sees those outputs, which saves 0.28 mW.

Not done in this run
--------------------

- The release run from a clean checkout is its own record (runs/032).
- Dynamic drop and test patterns, as in 1.x.
