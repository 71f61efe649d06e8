Run 024: the 1.3 top with spare islands
=======================================

The top of Release 1.3 in the development build, from synthesis to GDS on the tile of
runs/023 (its views), with the flow of commit b073999. Thread count 6, as committed. The
1.2 function is now part of ``rtl/``, and synthesis gives 8,429 cells (8,413 for the
patched RTL of 1.2, 8,442 for 1.1).

First full top
--------------

The first top built on the first tile of runs/023 placed its islands, then stopped at
the clock tree:

::

    pre_cts: 75 clock nets for the builder
    Error: cts.tcl, 6 scan_enable_tree: scan_enable has no port buffer of its own

The scan enable tree is rebuilt before the clock tree from the port buffer down, and the
spares' SE pins were on the port's own net beside it. The spares now take the net behind
the port buffer at both levels (commit 84b124e), the tile was laid out again, and a trial
top on the first tile's views then passed the clock tree and global route (no overflow,
setup +15.1 ps and hold +12.0 ps on its estimates) before it was stopped for the real
build.

Before this build the top's ECO stage was set to repair hold to 16 ps and setup to 14 ps
(8 and 4 ps in 1.1 and 1.2), for the base's aim of 10 ps at the top and in flat timing.
On the 1.1 and 1.2 tops the worst flat hold paths were the I/Q inputs into the feeders
(+8.1 and +7.4 ps), 3.4 ps below the stage's own figure, because flat timing counts the
input budgets from the mean arrival over the tiles' registers too. The worst setup path
was ``u_csr_regs.table_addr[8]`` to ``u_table_engine.fetched_word[0]`` (+8.8 ps in 1.1).

Placement
---------

::

    spares: lane 4, 209 registers, clusters of 143 and 66
    spares: 150 worst paths down to 1877.8 ps, 582 cells kept clear
    spares: 64 worst paths down to 174.1 ps, 369 cells kept clear
    spares: island port at 22.7 443.7 um (seed 20.7 449.7), 0% placed area
    spares: island lane4dwa at 27.9 168.4 um (seed 33.4 179.9), 20% placed area
    spares: clk_core registers at most 28.7 um from an island of their domain
    spares: clk_csr registers at most 15.5 um from an island of their domain
    spares: 383 spare cells fixed

The worst paths' list holds the 50 worst of each path group, so most of its 150 paths
are of ``clk_core``. Every island lies in the west strip. ``lane2feed`` and ``lane2dwa``
ended 4.4 um apart, because the seeds of both lane 2 clusters had their clear spots next
to each other; they cover the band's registers as two islands would. The balance step
gave each spare clock gate its own delay, like every other gate (the gates sat 444 to
488 ps after the clock pin against a target of 391.7 ps for the tiles' registers).

Global route
------------

::

    route gate: total overflow 0
    route gate: globalroute__timing__setup__ws = 14.5 ps
    route gate: globalroute__timing__hold__ws = 12.0 ps

The layers are used up to 19.7% (M3), with no overflow anywhere.

ECO stage
---------

::

    eco: before, setup at SS -20.8 ps at u_table_engine.fetched_word[35]$_SDFF_PN0_/D, hold at FF 1.0 ps at u_table_7.u_ram/wd_in[60]
    eco: 455 cells added or resized
    eco: after, setup at SS -1.4 ps at u_table_7.wdata_held[31]$_DFF_P_/D, hold at FF 2.1 ps at u_dwa.u_slot_a.lane_start[48]$_SDFF_PP0_/SI
    eco swap: after, setup at SS 9.4 ps at u_dwa.u_slot_a.prefix_held[32]$_SDFF_PN0_/D, hold at FF 2.1 ps at u_dwa.u_slot_a.lane_start[48]$_SDFF_PP0_/SI

The repair took setup from -20.8 to +12.5 ps on its own figures and added 439 hold
buffers, and the reroute of the whole die then moved both: setup to -1.4 ps (two
threshold swaps brought it to +9.4 ps) and hold on a scan input to +2.1 ps. Hold stayed
above 0, so the second round did not run. The report after the reroute also showed three
pins over the 320 ps slew limit, all on one net:

::

    u_dwa.u_slot_a.lane_start[55]$_SDFF_PP0_/SI  320.00  370.28  -50.28 (VIOLATED)
    _07751_/A                                    320.00  367.65  -47.65 (VIOLATED)
    hold6609/Y                                   320.00  367.64  -47.64 (VIOLATED)

``hold6609`` is one of the stage's new hold cells, put in front of a far scan input and
a local inverter, so the weak delay cell drives the long wire itself. The larger hold
margin of this build padded paths that 1.1 and 1.2 left alone. Two changes followed
(commit e4522f1): the stage repairs the nets again after hold repair and then hold once
more, and the second round runs wherever the first leaves hold under the 10 ps aim.

Sign-off and own checks
-----------------------

``make signoff-run-top signoff-checks`` and the late checks on this layout:

::

    SIGNOFF FAIL tieke_dcg (not signed off): 28 passed; failed: electrical, record
    fail slew/func/SS: 3 pins over; worst u_dwa.u_slot_a.lane_start[55]$_SDFF_PP0_/SI 0.3703 ns (at most 0.32)
    fail cell_area_um2: 1801.8, recorded as 1737.4 (within 34.7)
    fail wire_length_um: 2.0504e+05, recorded as 2.0065e+05 (within 4.01e+03)

The slew miss is the ECO net above. The record compares with the 1.2 top's row: the
spares (48.1 um2) and the extra hold cells account for the area, and the row is to be
recorded on the top that passes the other checks. Every other sign-off check passes,
among them ``drc`` (0 violations outside the stock classes), ``lvs``, ``ir``, ``power``,
``gatesim`` and ``mutants``.

Of the project's own checks ``fourstate``, ``fourstate-netlist`` (every spare of both
levels held at 0 with its gate closed), ``tile-check``, ``top-final-check``,
``top-scan-enable``, ``port-insertion``, ``slvt-share``, ``scan-shift-tile``,
``scan-shift-top``, ``pin-check``, ``view-compare-1.2``, ``spare-report`` and
``power-breakdown`` pass. ``flat-timing`` fails:

::

    unannotated_drivers 3 (== 0 FAIL) balance_clock_buffer_32/Y balance_clock_buffer_86/Y clkbuf_1_1__f_clock_spine_n_n_s_net/Y

The three buffers drive nothing. The balance step moves a late pin up one level, from its
buffer's output to the buffer's input, and where that pin was the buffer's only load the
buffer is left empty, so its net has no wire to extract. The step now removes such
buffers (commit 67771ca); a trial of the clock tree stage on this placement removed
exactly these three. The power breakdown first stopped on a repair buffer named
``split`` alone, which its name table now accepts.

=================================================  ================  ====================
Figure                                             1.2 (runs/022)    1.3 (this run)
=================================================  ================  ====================
Setup at SS, sign-off and flat (func)              +2.2 ps           +9.4 ps
Hold at FF, sign-off (func and shift)              +10.8 ps          +2.1 ps
Hold at FF, flat (func)                            +7.4 ps           +2.1 ps
Power, streaming window                            131.05 mW         131.28 mW
Insertion, flat, SS and FF                         436.9, 257.6 ps   429.1, 257.6 ps
Skew, flat, SS and FF                              61.4, 44.5 ps     77.9, 59.5 ps
Clock-pin slew, flat, SS and FF                    54.2, 36.6 ps     54.1, 37.3 ps
``cell_code`` insertion, SS                        401.2 to 425.1    376.7 to 403.4 ps
``cell_code`` insertion, FF                        220.8 to 241.1    211.8 to 229.8 ps
Static IR drop, top                                1.15%             1.15%
Placed cells without fill                          13,961            14,274
Scan chains                                        18,114 flops      18,248 flops
Mutants, top bench (all, control)                  26 of 30, 18/20   26 of 30, 18 of 20
=================================================  ================  ====================

Setup and hold are both under the base's aim of 10 ps. The worst setup path is in the
DWA prefix sums (``u_dwa.u_slot_a.count_held[3]`` to ``u_dwa.u_slot_a.prefix_held[32]``,
+9.4 ps after the two swaps), and the worst hold path a scan input
(``u_table_7.wdata_held[53]`` to ``u_dwa.u_slot_a.lane_start[48]/SI``, +2.1 ps), both
moved by the ECO's reroute. ``make view-compare-1.2`` (``024_views_ss.rst``,
``024_views_ff.rst``) finds the ``cell_code`` clock-to-output 19.4 ps earlier at SS and
10.8 ps at FF on average, and the SS view's earliest clock tree path at 164.4 ps against
330.0 ps; we take the latter to come from the empty spine leaf buffer, which the rebuilt
top will show. The output-port insertion of every register is in
``024_port_insertion.csv`` (``make port-insertion``).

The spare report passes on this layout: 383 spares (2.68% of the top's 14,274 cells,
48.1 um2) draw 8.0 uW (0.02% of the 36.5 mW that sign-off's instance table of the top
holds, tiles and SRAMs by their Liberty views), the farthest ``clk_core`` register
is 28.6 um from a ``clk_core`` island and the farthest ``clk_csr`` register 15.6 um from
the port island, and every island has its two delay cells.

.. image:: 024_top_spares.png

What follows
------------

A third layout of the top, on the committed flow with both fixes, was started from the
clock tree stage of this placement (build folder ``flow_top_c`` of the development
build). Its clock tree step removed exactly the three empty buffers, its global route had
no overflow (setup +15.1 ps and hold +12.0 ps on its estimates), and its first ECO round
reported no slew violation after the reroute:

::

    eco: before, setup at SS -12.2 ps at u_table_engine.fetched_word[13]$_SDFF_PN0_/D, hold at FF -1.5 ps at u_feeder_5.sample_q[10]$_SDFF_PP0_/SI
    eco: 457 cells added or resized
    eco: after, setup at SS 1.4 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 2.7 ps at u_table_2.u_ram/addr_in[0]

Hold stayed under 10 ps, so the second round started (622 cells added or resized) and
was still routing when this session ended. That layout has no sign-off, no flat timing
and no final figures, so it is not a result here. Its first round ended 12.6 ps under
its setup margin and 13.3 ps under its hold margin, as this run's did after the reroute
of the whole die, so reaching the 10 ps aim through this stage alone is uncertain.
