Release 1.0: make signoff from a clean checkout, then the release bars
=====================================================================

Commit 1c96e4d was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` ran there at the committed settings (tile 8 threads,
top 6, no command-line overrides), as ``DEVELOPERS.md`` describes. The release bars
(``signoff run --release``) then ran at both levels on that build, each with its own
``--out``.

Timeline (UTC, 2026-12-25)
--------------------------

==============================================  ==============  =========
Step                                            From - to       Duration
==============================================  ==============  =========
Tile build, synthesis to views (8 threads)      17:24 - 18:06   42 min
Top synthesis to global route (6 threads)       18:06 - 18:23   17 min
Top detailed route                              18:23 - 19:21   58 min
Top ECO (hold repair, full reroute, 3 swaps)    19:21 - 20:13   52 min
Top final report, GDS, views                    20:13 - 20:18   5 min
Tile sign-off, beside the top build             18:06 - 18:12   6 min
Top sign-off, beside the own checks             20:18 - 20:38   20 min
Own checks (``make signoff-checks``)            20:18 - 20:34   16 min
``make signoff`` in all                         17:24 - 20:38   3 h 14 min
Tile ``--release``, beside the top build        18:20 - 18:38   18 min
Top ``--release``, after ``make signoff``       20:39 - 20:59   20 min
==============================================  ==============  =========

``make signoff`` exited 0.

The layout is that of runs/009
------------------------------

The clean build reproduced the development build of runs/009 exactly. The final netlists
and DEFs of both levels are byte-identical, and the SPEF files differ only in their ``*DATE``
line::

    ae474a77ab5d ae474a77ab5d flow_top/results/asap7/tieke_dcg/base/6_final.v
    c8e145751589 c8e145751589 flow_top/results/asap7/tieke_dcg/base/6_final.def
    0e2b7bb80ad3 0e2b7bb80ad3 flow/results/asap7/dcg_tile/base/6_final.v
    08e807951b27 08e807951b27 flow/results/asap7/dcg_tile/base/6_final.def

(the first 12 hex digits of md5, release build then development build). The ECO read
the same figures at each step as in runs/009::

    eco: before, setup at SS 0.6 ps at u_table_engine.fetched_word[35]$_SDFF_PN0_/D, hold at FF -15.9 ps at u_table_7.u_ram/addr_in[4]
    [INFO RSZ-0032] Inserted 199 hold buffers.
    eco swap: 3 cells to swap
    eco swap: after, setup at SS 5.7 ps at u_table_engine.fetched_word[25]$_SDFF_PN0_/D, hold at FF 1.5 ps at u_table_5.u_ram/wd_in[12]

So the picture of runs/009 (``009_top_tile_hold.png``) shows this layout, and the
per-port insertion report of this run is byte-identical to ``009_port_insertion.csv``
(``diff`` prints nothing), which stays the committed copy.

Sign-off in make signoff
------------------------

Tile (``build/signoff/dcg_tile.log``)::

    slack setup/func/SS pass 0.10476 ns (at least 0), reset_n$_DFF_P_/QN to g_stage[2].u_clock.u_gate.u_icg/ENA
    slack hold/func/FF pass 0.00877 ns (at least 0), u_slot_b.unary[113]$_SDFF_PN0_/QN to u_slot_b.unary[109]$_SDFF_PN0_/SI
    clocks slew/func/TT pass 24.239 ps (at most 60), u_slot_a.lines[75]$_SDFF_PN0_/CLK; 0 of 2061 pins over
    ir drop/VSS pass 0.47271 % (at most 1), 3.31 mV at output284 (86.643, 4.86)
    mutants control pass 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``build/signoff/tieke_dcg.log``)::

    slack setup/func/SS pass 0.005661 ns (at least 0), u_csr_regs.table_addr[9]$_SDFF_PN0_/QN to u_table_engine.fetched_word[25]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.001507 ns (at least 0), u_table_5.wdata_held[12]$_DFF_P_/QN to u_table_5.u_ram/wd_in[12]
    clocks slew/func/TT pass 20.138 ps (at most 60), u_table_7.wdata_held[46]$_DFF_P_/CLK; 0 of 1613 pins over
    ir drop/VDD pass 1.1739 % (at most 2), 8.22 mV at u_tile_6 (81.135, 83.517)
    ir drop/VSS pass 1.3171 % (at most 2), 9.22 mV at u_tile_7 (81.135, 26.973)
    mutants control pass 90 % (at least 70), 18 of 20 caught
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs' figures lines equal the rows of ``runs/signoff.csv`` (the tile's recorded run
and runs/009). The mutants step ran without the ``Text file busy`` error of runs/008.

Own checks (``build/signoff/checks.txt``), every one run in full::

    fourstate: pass          tile-check: pass        top-final-check: pass
    top-scan-enable: pass    flat-timing: pass       port-insertion: pass
    slvt-share: pass         scan-shift-tile: pass   scan-shift-top: pass

Flat timing gave the figures of runs/009: setup +5.7 ps at SS, hold +0.5 ps at FF (func
and shift), ``clk_core`` skew 54.7 ps at SS and 46.3 ps at FF, ``clk_csr`` skew 76.8 and
43.2 ps.

Release bars
------------

Tile, ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``::

    mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 4 set aside)
    record: 19 of 19 items passed
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/tieke_dcg.toml --release --out build/release/tieke_dcg``::

    slack setup/func/SS pass 0.005661 ns (at least 0), u_csr_regs.table_addr[9]$_SDFF_PN0_/QN to u_table_engine.fetched_word[25]$_SDFF_PN0_/D
    slack hold/shift/FF pass 0.001507 ns (at least 0), u_table_5.wdata_held[12]$_DFF_P_/QN to u_table_5.u_ram/wd_in[12]
    coverage branches pass 97.619 % (at least 90), 164 of 168 covered
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
    record: 20 of 20 items passed
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release draw of mutants differs from the plain run's at the tile: 15 of 20 control
mutants caught against 16 in ``make signoff``'s run. The five survivors at the release
draw are all in ``rtl/tile/dcg_stage_clock.sv``: a stage's ``run`` flag or its clock
gate's enable held at 1, so that the stage's registers load every cycle. They are the
kind that the README lists as surviving; no proof was run on them.

A first attempt to write the tile's record in the same run (``--release --record``)
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. A release run compares its figures with
``runs/signoff.csv`` (the ``record`` check above), so the rows stay those written by the
tile's recorded run and by runs/009, which this run reproduced figure for figure.

Before the clean build, the same two release runs were made on the development build of
runs/009 (-j 3 each, 17:25 to 19:00): tile and top SIGNOFF PASS, with the same mutant
counts as above.

What was not done
-----------------

- ``make views`` ran inside ``make signoff`` (20:16 to 20:18) and wrote every hand-off
  view of both levels to ``build/views`` (GDS, LEF, netlist, SPEF, the SDC of func and
  shift, Liberty at SS and FF, and at TT for the tile). The views are not committed, and
  no design was read against them here.
- The top's picture was not drawn again, since the layout is byte-identical to runs/009.
