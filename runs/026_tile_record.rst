Record: the 1.3 tile's own row
==============================

``runs/signoff.csv`` held the 1.1 tile's row for ``dcg_tile`` (commit f473610), and the
1.3 release bar at the tile passed ``record`` only because each 1.3 figure lay within the
record's tolerance of that row. The row is now the released tile's.

What was run
------------

``signoff run signoff/dcg_tile.toml --record --out <own folder>`` on the release build of
runs/026 (a clean checkout of aade952, whose tile is the layout of runs/023: its
``6_final.def`` has the same MD5, b38ff8445f9c37d03be893fb3ab23930, in the development
build of runs/023). Exit 0; the verdict line::

    SIGNOFF PASS dcg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The figures line::

    figures: bench_stream_start_ns=67 bench_stream_end_ns=7171 bench_samples_per_cycle=1 bench_cycles=8109
    bench_latency_cycles=15 synth_cells=14897 die_area_um2=3964.5 core_area_um2=3660.5 cell_area_um2=2081.3
    wire_length_um=59042 power_mw=11.843 period_ns=0.8888 setup_slack_ns=0.070007 hold_slack_ns=0.008727
    timed_endpoints=8916 exceptions=2 excepted_endpoints=0

Changed rows (1.1 row, then 1.3 row)
------------------------------------

===================  =========  =========
figure               1.1 row    1.3 row
===================  =========  =========
cell_area_um2        2065.33    2081.32
hold_slack_ns        0.008933   0.008727
power_mw             11.8347    11.843
setup_slack_ns       0.071334   0.070007
timed_endpoints      8880       8916
wire_length_um       58534.1    59042.5
===================  =========  =========

The other tile figures (bench, synthesized cells, areas of die and core, exceptions) are
unchanged. The README's tile figures (11.843 mW, setup +70.0 ps, hold +8.7 ps) were read
against the new row and agree with it; none needed a correction.

Rows of the retired level
-------------------------

The record file is a plain table of name, figure and value, with no place for a note, and
sign-off compares only the rows of the level that it runs. The 18 rows of
``tieke_dcg_eco1``, the Release 1.2 ECO level retired in 1.3, were removed. They stay in
Release 1.2's commit cba48e1, which rebuilds and signs off that level.
