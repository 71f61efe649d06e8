Release 1.2: make signoff in one piece from a clean checkout, and the release bars
==================================================================================

Commit cba48e1 was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` ran there in one piece at the committed settings (tile
8 threads, top 6, ECO route 8, no command-line overrides). Its flow, sign-off files and
``signoff.mk`` are those of ddafd1d; cba48e1 adds only the record of runs/021 and the
documents. The run exited 0 after 2 h 55 min. The release bars then ran at the tile, the
top and ``tieke_dcg_eco1`` on that build, from the project's checkout at the same commit
(``build/`` linked to the release build), each with its own ``--out``. The signoff
command was version 1.6d. This run closes the step that runs/021 left open.

Timeline (UTC, 2026-12-26 and 27)
---------------------------------

==============================================  ==============  =========
Step                                            From - to       Duration
==============================================  ==============  =========
**make signoff of cba48e1, clean clone**
Tile build, synthesis to views (8 threads)      21:51 - 22:10   19 min
Tile sign-off, beside the top build             22:10 - 22:13   3 min
Top build to GDS and views (6 threads)          22:10 - 23:50   1 h 40 min
Top sign-off, beside the own checks             23:50 - 00:05   14 min
Own checks (``signoff-checks``)                 23:50 - 00:05   15 min
ECO build, alone                                00:05 - 00:30   25 min
ECO sign-off, beside the ECO checks             00:30 - 00:46   16 min
ECO checks (``signoff-eco-checks``)             00:30 - 00:43   13 min
``make signoff`` in all, exit status 0          21:51 - 00:46   2 h 55 min
**Same build, the project's checkout**
Tile ``--release``, -j 3, beside the top build  22:14 - 22:26   12 min
Top ``--release``, -j 3                         00:48 - 01:44   56 min
ECO ``--release``, -j 3                         00:50 - 01:52   62 min
==============================================  ==============  =========

The times are wall clock on 15 cores. Used memory of the whole machine, sampled every
10 s from 22:14 (``free``): 15.5 GB during the top build (with the tile's release bar
beside it), 21.2 GB during the top's sign-off and checks, 22.4 GB during the ECO build
alone and 25.5 GB during the ECO level's sign-off and checks; the top's and the ECO's
release bars side by side peaked at 18.2 GB.

The top build took 1 h 40 min here, 1 h 42 min in runs/021 and 1 h 24 min in runs/014,
for the same layout each time. Its logs show that the extra time is processor time, not
more work: detailed routing took 8,327 s of user time here against 7,315 s in runs/014 at
the same 5.6 threads on average, the two ECO rounds 2 h 13 min and 2 h 45 min of processor
time against 1 h 58 min and 2 h 2 min, and the single-threaded fill step 14.1 s against
9.9 s. The same work ran slower per core on this machine on these days; nothing in the
flow's results differs (below).

The 1.1 levels
--------------

The clean build reproduced the 1.1 release exactly, as ``make eco-base-check`` reported
inside ``make signoff`` (first 12 hex digits of md5, against runs/014)::

    eco base: flow_top/results/asap7/tieke_dcg/base/6_final.v 16b0e6dfa549 as in 1.1
    eco base: flow_top/results/asap7/tieke_dcg/base/6_final.def 5519aee833fc as in 1.1
    eco base: flow/results/asap7/dcg_tile/base/6_final.v d734cb971e18 as in 1.1
    eco base: flow/results/asap7/dcg_tile/base/6_final.def 41d35f473a22 as in 1.1

Sign-off in ``make signoff``, in the clone (which lies outside the project's folder, so
its ``lock`` check had nothing to compare and was not applicable)::

    SIGNOFF PASS dcg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the figures of runs/014 and runs/021: tile 11.835 mW, setup +71.3 ps, hold +8.9 ps;
top 130.98 mW, setup +8.8 ps, hold +11.5 ps; ``record`` passed at both levels. The nine
own checks of 1.1 passed (``build/signoff/checks.txt``: ``fourstate``, ``tile-check``,
``top-final-check``, ``top-scan-enable``, ``flat-timing``, ``port-insertion``,
``slvt-share``, ``scan-shift-tile``, ``scan-shift-top``).

The ECO
-------

The ECO ran on its own after the top's sign-off and checks, as ddafd1d arranged, and
finished. The repair stage found no miss and copied the routed database unchanged::

    eco repair: before, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI (margins 0 / 0 ps)
    eco repair: no swap, the database is copied unchanged
    eco timing: 161 new cells
    eco timing: eco_3_repaired, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI
    eco timing: eco_3_repaired, through new cells, setup at SS 56.9 ps at u_dwa.u_slot_a.lane_start[18]$_SDFF_PP0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI

The results equal those of the development build (runs/018), of the rebuild of runs/019
and of runs/021 (first 12 hex digits of md5)::

    65a76db619a4 eco/flow/results/asap7/tieke_dcg/base/6_final.v
    d5b3cea34d87 eco/flow/results/asap7/tieke_dcg/base/6_final.def
    c88c5d2697a7 eco/views/tieke_dcg/tieke_dcg_ss.lib
    e669b8138923 eco/views/tieke_dcg/tieke_dcg_ff.lib
    b77e379cff15 eco/results/routed_nets.txt
    f15d05d52153 eco/results/eco_2_routed.odb (and eco_3_repaired.odb)

The final GDS differs from runs/021's in 1,240 bytes of date records, and KLayout's
``LayoutDiff`` finds the two layouts equal. The picture of runs/018
(``018_eco_top.png``) therefore shows this layout.

Sign-off of the ECO level in ``make signoff`` (``build/signoff/tieke_dcg_eco1.log``; lock
not applicable in the clone)::

    figures: ... synth_cells=8413 ... cell_area_um2=1755.3 wire_length_um=2.015e+05 power_mw=131.05 period_ns=0.8888 setup_slack_ns=0.002186 hold_slack_ns=0.010805 timed_endpoints=14138 ...
    SIGNOFF PASS tieke_dcg_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ten ECO checks passed (``build/signoff/eco_checks.txt``): ``eco-base-check``,
``eco-fourstate``, ``eco-chains``, ``eco-scan-enable``, ``eco-flat-timing``,
``eco-port-insertion``, ``eco-slvt-share``, ``eco-scan-shift``, ``eco-pin-check``,
``eco-view-compare``. The four flat-timing sessions' figures equal those of runs/021 line
for line but for the file paths (setup +2.2 ps at SS in func; the output-port register
report and the SLVT count are equal too). The view comparison against the 1.1 views of
this build equals ``018_views_ss.rst`` and ``018_views_ff.rst`` (``diff`` prints
nothing). The scan shift simulation passed with chain lengths 2,248, 2,256, 2,248, 2,256,
2,268, 2,247, 2,256, 2,255 and 80 (18,114 in all; chains 5 and 7 invert).

Release bars
------------

Tile, ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``
(started once the tile's sign-off inside ``make signoff`` had ended)::

    mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 9 set aside)
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/tieke_dcg.toml --release -j 3 --out build/release/tieke_dcg``::

    slack setup/func/SS pass 0.008753 ns (at least 0), u_csr_regs.table_addr[8]$_SDFF_PN0_/QN to u_table_engine.fetched_word[19]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.011471 ns (at least 0), u_table_4.write_held$_DFF_P_/QN to u_table_4.u_ram/we_in
    coverage lines pass 100 % (at least 90), 470 of 470 covered
    coverage branches pass 97.619 % (at least 90), 164 of 168 covered
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
    PASS  lock         3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO level, started two minutes later beside the top's bar, ``signoff run
signoff/tieke_dcg_eco1.toml --release -j 3 --out build/release/tieke_dcg_eco1``::

    slack setup/func/SS pass 0.002186 ns (at least 0), u_csr_regs.table_addr[8]$_SDFF_PN0_/QN to u_table_engine.fetched_word[0]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.010805 ns (at least 0), u_feeder_3.sample_dwa_off$_SDFF_PN0_/QN to u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI
    frozen: pins, pin_order, outline, placement, clock_tree 0 changes; 0 frozen.except names that match no change
    goals: cells_moved 0 (at most 0), cells_added 161 (at most 187), nets_rerouted 361 (at most 380)
    coverage lines pass 100 % (at least 90), 476 of 476 covered
    coverage branches pass 97.674 % (at least 90), 168 of 172 covered
    mutants all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 2 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
    PASS  lock         3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tieke_dcg_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The items above are taken from each run's ``report.json`` and log. ``signoff/pending`` is
empty, and the lock check passed at all three levels. The figures, the slack paths, the
coverage and the mutant counts equal those of runs/021's release bars at every level;
``not_run`` is empty in each report.

What was not done
-----------------

- ``make pin-check`` at the 1.1 levels and the view comparison of 1.1 against 1.0 were
  not run again on this build; their inputs are byte-identical to runs/014's. The ECO's
  pin check and view comparison ran inside the ECO checks.
- The hand-off views were written (``build/eco/views/tieke_dcg``) and are not committed.
- The cause of the slower processor time was not looked into beyond the logs' figures.
