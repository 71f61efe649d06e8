Run 025: the 1.3 top rebuilt on the fixed flow
==============================================

The top of Release 1.3 in the development build, from the clock tree stage of the
placement of runs/024 to GDS, on the tile of runs/023 (its views), with the flow of
commit 449d430. Thread count 6, as committed. Synthesis, floorplan and placement, and
with them the spare islands and the scan chains, are those of runs/024: no file that they
read changed after it. The clock tree, global route and the first ECO round are the third
top that runs/024 describes at its end.

Clock tree and global route
---------------------------

The balance step removed exactly the three clock buffers that it had left without load
in runs/024 (commit 67771ca). Global route had no overflow on any layer:

::

    route gate: total overflow 0
    route gate: globalroute__timing__setup__ws = 15.1 ps
    route gate: globalroute__timing__hold__ws = 12.0 ps

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              597940         47220            7.90%             0 /  0 /  0
    M3              756885        149541           19.76%             0 /  0 /  0
    M5              618616         98180           15.87%             0 /  0 /  0
    Total          3433982        357223           10.40%             0 /  0 /  0

ECO stage: three attempts at the 10 ps aim
------------------------------------------

The stage repairs the routed top on parasitics extracted from it, routes the whole die
again and reads timing on new parasitics (``flow/tieke_dcg/eco.tcl``). The base aims at
10 ps of setup and hold at the top and in flat timing (review SP-1).

First attempt, runs/024: one round with a hold margin of 16 ps and a setup margin of
14 ps. The reroute moved hold on a scan input to +2.1 ps and setup to -1.4 ps (two
threshold swaps brought it to +9.4 ps), and one new hold cell drove 370 ps of slew.

Second attempt, this run: the stage repairs the nets again after its hold cells, and a
second round with a hold margin of 22 ps runs wherever the first leaves hold under
10 ps:

::

    eco: before, setup at SS -12.2 ps at u_table_engine.fetched_word[13]$_SDFF_PN0_/D, hold at FF -1.5 ps at u_feeder_5.sample_q[10]$_SDFF_PP0_/SI
    eco: 457 cells added or resized
    eco: after, setup at SS 1.4 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 2.7 ps at u_table_2.u_ram/addr_in[0]
    eco swap: setup met, no swap

    eco: before, setup at SS 1.4 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 2.7 ps at u_table_2.u_ram/addr_in[0]
    [INFO RSZ-0046] Found 709 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 608 hold buffers.
    eco: 622 cells added or resized
    eco: after, setup at SS -18.2 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]
    eco swap: 23 cells to swap
    eco swap: after, setup at SS 4.6 ps at u_dwa.u_slot_b.prefix_held[40]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]

No slew or capacitance miss was left after either round. The second round met the hold
aim, but its reroute took setup in the DWA prefix sums of slot b 32 ps under the round's
own margin, and the round's swaps (to 4 ps) left setup at +4.6 ps. Each reroute of the
whole die moves the slack of untouched paths by more than 10 ps either way, so a larger
margin in another round does not converge on the aim. Two changes followed:

- The second round's database is kept only where the smaller of its setup and hold
  slack beats the first round's (commit 561d774); here it did (4.6 against 1.4 ps):

  ::

      eco: second round kept, worst slack 4.6 ps against 1.4 ps after the first

- Third attempt: a last threshold swap, in place on the chosen database, wherever setup is
  under the 10 ps aim, to a margin of 12 ps (``top-eco-aim``, commit 449d430). A swap
  keeps every wire, so nothing is lost to a reroute:

  ::

      eco swap: swaps where setup is below 10 ps, to a margin of 12 ps
      eco swap: before, setup at SS 4.6 ps at u_dwa.u_slot_b.prefix_held[40]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]
      eco swap: 11 cells to swap
      eco swap: after, setup at SS 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]

  All 11 swaps are RVT to LVT (four OAI and AO cells, two OR2, an XNOR2 and three
  buffers on the prefix-sum paths). The SLVT share stays 0%.

Both rounds' swaps are part of the base's own closure. A metal-only change on 1.3 cannot
swap thresholds (SP-1); it repairs with the islands' delay cells and buffers.

Sign-off and own checks
-----------------------

``make views``, then ``make signoff-run-top signoff-checks`` and the late checks, with
the tile's sign-off of runs/023 in ``build/signoff/dcg_tile`` (the tile's GDS is the same
file). A first sign-off run of this layout had no tile run beside it (its folder had been
moved aside), so ``levels`` failed and the top's power counted no tile (36.586 mW), and
``electrical`` failed only because nothing failed under the two slew rows of
``signoff/pending``, which then left (commit aade952). The second run:

::

    OPEN  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 1863.2, recorded as 1737.4 (within 34.7)
            fail wire_length_um: 2.057e+05, recorded as 2.0065e+05 (within 4.01e+03)
    SIGNOFF OPEN tieke_dcg (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The ``tieke_dcg`` row of ``runs/signoff.csv`` is the 1.1 top's (runs/013; 1.2 recorded
its ECO level under its own name). The 1.3 top has 7.2% more cell area (the 383 spares
and 2,144 hold cells against 1,541 in runs/024) and 2.5% more wire, and its row is
recorded from the release build. Every other check passes, among them ``slack`` (setup +12.24 ps at SS,
hold +17.56 ps at FF in both modes), ``electrical`` (worst slew 292.4 ps against 320 ps),
``drc`` (0 violations outside the stock classes), ``lvs``, ``ir`` (VDD 1.03%, VSS 1.15%),
``power`` (131.33 mW), ``clocks`` (clock-pin slew 22.0 ps at TT, port skew 29.2 ps at
SS against 44.4 ps), ``gatesim``, ``coverage`` (476 of 476 lines, 168 of 172 branches),
``mutants`` (26 of 30, control 18 of 20) and ``levels``.

Every own check passes: ``fourstate``, ``fourstate-netlist``, ``tile-check``,
``top-final-check``, ``top-scan-enable``, ``flat-timing``, ``port-insertion``,
``slvt-share``, ``scan-shift-tile``, ``scan-shift-top``, ``pin-check``,
``view-compare-1.2``, ``spare-report`` and ``power-breakdown``.

Flat timing (``make flat-timing``):

::

    func ss: setup_wns_ps 12.2   u_dwa.u_slot_b.count_held[0] to u_dwa.u_slot_b.prefix_held[39]/D
    func ff: hold_wns_ps 9.7     u_tile_5/g_sector[13].held[2] to u_tile_5/g_sector[12].held[2]/SI (each tile alike)
    clk_core.latency_max_ps 431.0 (SS), 243.8 (FF); skew_ps 91.3 (SS), 45.5 (FF)
    clock_pin_slew_max_ps 54.1 (SS), 37.3 (FF)   u_tile_0/u_sum_b.operands[446]/CLK
    unannotated_drivers 0
    FLAT TIMING PASS

The worst flat hold paths are scan shift paths inside the tiles, at +9.7 ps, 0.3 ps
under the aim; the tile's own sign-off reads them at +8.7 ps (runs/023). No path of the
top's own logic is worse in flat timing. Meeting the aim there means laying out the tile
again with a larger hold margin, which moves every figure of the top; it was not done
for 1.3. The skew at SS rose from 77.9 to 91.3 ps: the earliest register is now a top
register (``u_dwa.u_slot_a.lane_start[33]`` at 339.7 ps, 356.0 ps in runs/024), and the
latest a tile's spare register (431.0 ps).

The spare report passes at both levels. At the top, 383 spares (2.57% of the 14,879
cells, 48.1 um2) draw 8.0 uW (0.02% of the 36.6 mW of the top's own instances); the
farthest ``clk_core`` register is 28.6 um from an island and the farthest ``clk_csr``
register 15.6 um from the port island, and every island keeps its two delay cells. The
islands and chain places are those of runs/024 (``doc/integration.rst``).

.. image:: 025_top_spares.png

Boundary
--------

``make view-compare-1.2`` (``025_views_ss.rst``, ``025_views_ff.rst``, written by
``scripts/compare_views.py``) against the 1.2 release views. The ``cell_code`` clock to
output is 18.3 ps earlier at SS on average (52.7 ps earlier to 1.0 ps later by pin), the
clock port's shortest tree path is 301.8 ps at SS against 330.0 ps (164.4 ps in runs/024,
whose empty buffer has gone). The second round's hold cells on the inputs show at the
boundary: the I/Q setup requirement rises by 31.5 ps (``iq_i``) and 41.6 ps (``iq_q``) on
average at SS, up to 151.7 ps on one pin, with the hold requirement lower by as much, and
``csr_req`` needs 306.5 ps of setup at SS against 165.6 ps, and -65.8 ps of hold against
13.6 ps. Every input still meets the SDC's port budget in sign-off. The output-port
register insertion of every port is in ``025_port_insertion.csv`` (written by ``make
port-insertion``): ``cell_code`` 377.1 to 405.3 ps at SS and 211.9 to 230.9 ps at FF.

Figures
-------

=================================================  ================  ================  ================
Figure                                             1.2 (runs/022)    runs/024          this run
=================================================  ================  ================  ================
Setup at SS, sign-off and flat (func)              +2.2 ps           +9.4 ps           +12.2 ps
Hold at FF, sign-off (func and shift)              +10.8 ps          +2.1 ps           +17.6 ps
Hold at FF, flat (func and shift)                  +7.4 ps           +2.1 ps           +9.7 ps (tiles)
Power, streaming window                            131.05 mW         131.28 mW         131.33 mW
Insertion, flat, SS and FF                         436.9, 257.6 ps   429.1, 257.6 ps   431.0, 243.8 ps
Skew, flat, SS and FF                              61.4, 44.5 ps     77.9, 59.5 ps     91.3, 45.5 ps
Clock-pin slew, flat, SS and FF                    54.2, 36.6 ps     54.1, 37.3 ps     54.1, 37.3 ps
``cell_code`` insertion, SS                        401.2 to 425.1    376.7 to 403.4    377.1 to 405.3 ps
``cell_code`` insertion, FF                        220.8 to 241.1    211.8 to 229.8    211.9 to 230.9 ps
Static IR drop, top (VSS)                          1.15%             1.15%             1.15%
Cell area, top                                     1,755.3 um2       1,801.8 um2       1,863.2 um2
Placed cells without fill                          13,961            14,274            14,879
Hold cells, top                                    not counted       1,541             2,144
Scan chains                                        18,114 flops      18,248 flops      18,248 flops
=================================================  ================  ================  ================

Setup and hold at the top meet the base's aim of 10 ps in sign-off, and setup does in
flat timing; flat hold misses it by 0.3 ps inside the tiles.
