Release 1.2: make signoff from a clean checkout, a memory failure, and the release bars
=======================================================================================

Commit 1762c2e was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` ran there at the committed settings (tile 8 threads,
top 6, ECO route 8, no command-line overrides). It built and signed off the tile and the
1.1 top, and then failed in the ECO: the kernel killed the ECO's first DRC check for want
of memory. Commit ddafd1d runs the ECO on its own after the top's sign-off and checks;
its ECO part then ran on the same build, and the release bars ran at the three levels.
The signoff command was version 1.6d.

``make signoff`` of ddafd1d has not run in one piece from a clean checkout. That run is
the open item of Release 1.2 (README, "Closed and open").

Timeline (UTC, 2026-12-26)
--------------------------

==============================================  ==============  =========
Step                                            From - to       Duration
==============================================  ==============  =========
**make signoff of 1762c2e, clean clone**
Tile build, synthesis to views (8 threads)      17:11 - 17:33   22 min
Tile sign-off, beside the top build             17:33 - 17:36   3 min
Top build to GDS and views (6 threads)          17:33 - 19:15   1 h 42 min
Top sign-off, beside the own checks             19:15 - 19:34   18 min
Own checks (``signoff-checks``)                 19:15 - 19:34   18 min
ECO build, beside both (killed at 19:21)        19:15 - 19:22   7 min
ECO sign-off and ECO checks (failed)            19:34 - 19:41   7 min
``make signoff`` in all, exit status 2          17:11 - 19:41   2 h 30 min
**Same build, the project's checkout**
Tile ``--release``, -j 3 (at 1762c2e)           19:08 - 19:23   15 min
ECO build alone (ddafd1d)                       19:49 - 20:13   23 min
ECO sign-off beside the ECO checks (ddafd1d)    20:13 - 20:26   13 min
Top ``--release``, -j 3 (ddafd1d)               20:28 - 21:21   52 min
ECO ``--release``, -j 3 (ddafd1d)               20:32 - 21:30   58 min
==============================================  ==============  =========

The times are wall clock on 15 cores. The top build took 1 h 42 min against 1 h 24 min in
runs/014 (detailed route 29 against 24 min, the two ECO rounds 28 and 27 against 22 and
24 min), for the same layout; the cause of the difference was not looked into.

The memory failure
------------------

The 1.2 ECO began as soon as the top's views were written, beside the top's sign-off and
the project's own checks, as ``signoff.mk`` of 1762c2e arranged. Its first step after
the patch is the router's checker over the whole die of the 1.1 top (the DRC baseline
of ``eco-route``). At 19:21 the kernel's out-of-memory killer ended it::

    Out of memory: Killed process 18778 (openroad.bin) total-vm:21975592kB, anon-rss:21544616kB, ...
    make[2]: *** [flow/eco/eco.mk:105: eco-route] Error 137

Every ECO step after it then stopped on its missing input, ``eco-image`` with
``ORD-0007``; the ECO level's sign-off failed on the missing database (5 checks passed,
26 failed), and eight of the ten ECO checks failed for want of files (the 1.1 base and
the four-state simulation passed). ``make signoff`` ran every step and exited 2, so the
failure was seen, not hidden. In runs/018 and runs/019 the ECO had run with nothing
beside it, so this arrangement had not been tried before.

Memory was then sampled every 10 s (``free``, used memory of the whole machine). With
the ECO build alone, the peak was 22.3 GB, during the same DRC baseline; the ECO
level's sign-off beside its ten own checks, the same kind of load as the top's sign-off
beside the 1.1 checks, peaked at 21.8 GB. The two together come to the machine's 47 GB,
so ddafd1d runs the ECO build on its own, after the top's sign-off and checks and before
the ECO level's sign-off and checks. This adds about the
ECO build's 23 minutes to ``make signoff``, which should take about 3 h on this
machine; that was not measured.

The 1.1 levels
--------------

The clean build reproduced the 1.1 release exactly. The final netlists and DEFs of both
levels equal the digests of runs/014 (first 12 hex digits of md5), as ``make
eco-base-check`` reported inside ``make signoff``::

    eco base: flow_top/results/asap7/tieke_dcg/base/6_final.v 16b0e6dfa549 as in 1.1
    eco base: flow_top/results/asap7/tieke_dcg/base/6_final.def 5519aee833fc as in 1.1
    eco base: flow/results/asap7/dcg_tile/base/6_final.v d734cb971e18 as in 1.1
    eco base: flow/results/asap7/dcg_tile/base/6_final.def 41d35f473a22 as in 1.1

Sign-off in ``make signoff``, in the clone (which lies outside the project's folder, so
its ``lock`` check had nothing to compare and was not applicable)::

    SIGNOFF PASS dcg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the figures of runs/014: tile 11.835 mW, setup +71.3 ps, hold +8.9 ps; top
130.98 mW, setup +8.8 ps, hold +11.5 ps; ``record`` passed at both levels. The nine own
checks of 1.1 passed (``fourstate``, ``tile-check``, ``top-final-check``,
``top-scan-enable``, ``flat-timing``, ``port-insertion``, ``slvt-share``,
``scan-shift-tile``, ``scan-shift-top``).

The ECO
-------

The ECO part of ddafd1d ran on the same build from the project's checkout (``build/``
linked to the release build): ``make signoff-eco-build``, then ``make -k -j2
signoff-run-eco signoff-eco-checks``, the last two steps of ``make signoff``. It gave
the logic difference, the 161 cells and the 292 changed nets of runs/018, and the same
three splice sessions (one violation against held wiring, which released ``_00466_``;
then 22 DRC violations not in the 1.1 top, naming 11 held nets; then none), 363 nets
routed. The repair stage
found no miss and copied the routed database unchanged::

    eco repair: before, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI (margins 0 / 0 ps)
    eco repair: no swap, the database is copied unchanged
    eco timing: eco_3_repaired, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI
    eco timing: eco_3_repaired, through new cells, setup at SS 56.9 ps at u_dwa.u_slot_a.lane_start[18]$_SDFF_PP0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI

The results equal those of the development build (runs/018) and of the rebuild of
runs/019 (first 12 hex digits of md5)::

    65a76db619a4 eco/flow/results/asap7/tieke_dcg/base/6_final.v
    d5b3cea34d87 eco/flow/results/asap7/tieke_dcg/base/6_final.def
    c88c5d2697a7 eco/views/tieke_dcg/tieke_dcg_ss.lib
    e669b8138923 eco/views/tieke_dcg/tieke_dcg_ff.lib
    b77e379cff15 eco/results/routed_nets.txt
    f15d05d52153 eco/results/eco_2_routed.odb (and eco_3_repaired.odb)

The final GDS differs from the development build's in 930 bytes of date records, and
KLayout's ``LayoutDiff`` finds the two layouts equal. The picture of runs/018
(``018_eco_top.png``) therefore shows this layout.

Sign-off of the ECO level (``build/signoff/tieke_dcg_eco1.log``), with the lock and the
record compared::

    figures: ... synth_cells=8413 ... cell_area_um2=1755.3 wire_length_um=2.015e+05 power_mw=131.05 period_ns=0.8888 setup_slack_ns=0.002186 hold_slack_ns=0.010805 timed_endpoints=14138 ...
    SIGNOFF PASS tieke_dcg_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ten ECO checks passed (``build/signoff/eco_checks.txt``): ``eco-base-check``,
``eco-fourstate``, ``eco-chains``, ``eco-scan-enable``, ``eco-flat-timing``,
``eco-port-insertion``, ``eco-slvt-share``, ``eco-scan-shift``, ``eco-pin-check``,
``eco-view-compare``. The four flat-timing sessions' figures equal those of runs/018 but
for the file paths (setup +2.2 ps at SS and hold +7.4 ps at FF in func, insertion
436.9 / 257.6 ps, skew 61.4 / 44.5 ps, clock-pin slew 54.2 / 36.6 ps). The view
comparison against the 1.1 views of this build equals ``018_views_ss.rst`` and
``018_views_ff.rst`` (``diff`` prints nothing). The scan shift simulation passed with
chain lengths 2,248, 2,256, 2,248, 2,256, 2,268, 2,247, 2,256, 2,255 and 80 (18,114 in
all; chains 5 and 7 invert).

Release bars
------------

Tile, at 1762c2e (``signoff/dcg_tile.toml`` and the tile's files are the same at
ddafd1d), ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``::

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

ECO level, ``signoff run signoff/tieke_dcg_eco1.toml --release -j 3 --out
build/release/tieke_dcg_eco1``::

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

The items above are taken from each run's ``report.json``. ``signoff/pending`` is empty,
and the lock check passed at all three levels. The release draws gave the mutant counts
of the plain runs of runs/014 and runs/018 at every level. The top's and the ECO's
release bars ran side by side, four minutes apart, at -j 3 each, with the landing
checks (``.ci/run`` on a clean clone of ddafd1d, empty ``HOME``: passed in 1,274 s)
beside them from 20:44 to 21:05; the machine's memory in use peaked at 19.8 GB.

What was not done
-----------------

- ``make signoff`` of ddafd1d in one piece from a clean checkout. The build above came
  from two commits: the 1.1 levels from ``make signoff`` of 1762c2e, the ECO from the
  ECO part of ddafd1d. The two commits differ only in the order of the steps in
  ``signoff.mk`` and in ``DEVELOPERS.md``.
- ``make pin-check`` at the 1.1 levels and the view comparison of 1.1 against 1.0 were
  not run again on this build; their inputs are byte-identical to runs/014's. The ECO's
  pin check and view comparison ran inside the ECO checks.
- The hand-off views were written (``build/eco/views/tieke_dcg``) and are not committed.
