Release 1.3: make signoff in one piece from a clean checkout, and the release bars
==================================================================================

Commit aade952 was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff RELEASE_1_2_VIEWS=<1.2 release build>/eco/views`` ran
there in one piece at the committed settings (tile 8 threads, top 6, no other
command-line setting). Its flow and sign-off files are those of the release commit; the
commits after it change only documents, ``runs/`` (with the record) and
``signoff/pending``. The run exited 0 after 2 h 47 min. The signoff command was version
1.6d.

The top's record row was written by ``signoff run signoff/tieke_dcg.toml --record`` on
the development build of runs/025, whose layout this build reproduces (see below), and
committed with ``signoff/pending`` emptied (commit 9107135). The release bars then ran at
the tile and the top on the release build, from the project's checkout (``build/``
linked to the release build), each with its own ``--out``.

Timeline (UTC, 2026-12-27)
--------------------------

==============================================  ==============  =========
Step                                            From - to       Duration
==============================================  ==============  =========
**make signoff of aade952, clean clone**
Tile build, synthesis to views (8 threads)      09:06 - 09:34   28 min
Tile sign-off, beside the top build             09:34 - 09:38   4 min
Top build to GDS and views (6 threads)          09:34 - 11:35   2 h 1 min
Top sign-off, beside the own checks             11:35 - 11:53   18 min
Own checks (``signoff-checks``)                 11:35 - 11:52   17 min
Late checks (spare report, power breakdown)     11:53           under 1 min
``make signoff`` in all, exit status 0          09:06 - 11:53   2 h 47 min
**Development build of runs/025**
Top ``--record``, -j 3, beside the top build    10:17 - 11:21   64 min
**Release build, the project's checkout**
Tile ``--release``, -j 3, beside the top build  10:02 - 10:15   13 min
Top ``--release``, -j 3, beside the own checks  11:45 - 12:48   63 min
==============================================  ==============  =========

The times are wall clock on 15 cores; a top sign-off of the development build ran beside
the tile build. Memory was not sampled in this run.

Top build
---------

The top build repeated runs/025: the same route gate figures (no overflow, wire
228,822 um at global route) and the same ECO log lines::

    eco: before, setup at SS -12.2 ps at u_table_engine.fetched_word[13]$_SDFF_PN0_/D, hold at FF -1.5 ps at u_feeder_5.sample_q[10]$_SDFF_PP0_/SI
    eco: after, setup at SS 1.4 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 2.7 ps at u_table_2.u_ram/addr_in[0]
    eco: after, setup at SS -18.2 ps at u_dwa.u_slot_b.prefix_held[38]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]
    eco: second round kept, worst slack 4.6 ps against 1.4 ps after the first
    eco swap: after, setup at SS 4.6 ps at u_dwa.u_slot_b.prefix_held[40]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]
    eco swap: after, setup at SS 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, hold at FF 17.6 ps at u_table_7.u_ram/addr_in[3]

The final netlist and DEF of the top are byte for byte those of runs/025, the SPEF
differs only in its date line, the GDS in its header, and the placed database of the top
and the tile's final netlist and SS view are identical too. ``make port-insertion`` and
``make view-compare-1.2`` wrote the same files as ``runs/025_port_insertion.csv``,
``runs/025_views_ss.rst`` and ``runs/025_views_ff.rst``, byte for byte.

make signoff
------------

Sign-off in ``make signoff`` (its checkout has no ``../shared``, so its ``lock`` check
had nothing to compare and was not applicable, and the top's record still held the
1.1 top's row under the pending row of that commit)::

    SIGNOFF PASS dcg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tieke_dcg (not signed off): 28 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks (``build/signoff/checks.txt`` and ``late_checks.txt``): ``fourstate``,
``fourstate-netlist``, ``tile-check``, ``top-final-check``, ``top-scan-enable``,
``flat-timing``, ``port-insertion``, ``slvt-share``, ``scan-shift-tile``,
``scan-shift-top``, ``pin-check``, ``view-compare-1.2``, ``spare-report`` and
``power-breakdown``: pass, every one. Flat timing: setup +12.2 ps at SS, hold +9.7 ps at
FF (inside the tiles), insertion 431.0 and 243.8 ps, clock-pin slew 54.1 and 37.3 ps at
SS and FF. The spare report: the tile's farthest register 26.5 um from an island, the
top's 28.6 um (``clk_core``) and 15.6 um (``clk_csr``).

Release bars
------------

Tile, ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/tieke_dcg.toml --release -j 3 --out build/release/tieke_dcg``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  drc          3 of 3 items passed, 3585 s
    PASS  mutants      2 of 2 items passed, 3796 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs read ``signoff/pending`` empty, and the lock check passed at both
levels.

Figures
-------

The figures are those of runs/023 (tile) and runs/025 (top), which this build
reproduced; the README's table gives them against 1.2.
