Release 1.1: make signoff from a clean checkout, then the release bars
======================================================================

Commit a9ff2b9 was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` ran there at the committed settings (tile 8 threads,
top 6, no command-line overrides), as ``DEVELOPERS.md`` describes. The release bars
(``signoff run --release``) then ran at both levels on that build, each with its own
``--out``. The signoff command was version 1.6d.

Timeline (UTC, 2026-12-26)
--------------------------

==============================================  ==============  =========
Step                                            From - to       Duration
==============================================  ==============  =========
Tile build, synthesis to views (8 threads)      08:15 - 08:33   18 min
Tile sign-off, beside the top build             08:33 - 08:37   4 min
Top synthesis to global route (6 threads)       08:33 - 08:43   10 min
Top detailed route                              08:43 - 09:07   24 min
Top ECO, first round (37 hold pads, reroute)    09:07 - 09:29   22 min
Top ECO, second round (480 hold pads, reroute)  09:29 - 09:53   24 min
Top final report, GDS, views                    09:53 - 09:57   4 min
Top sign-off, beside the own checks             09:57 - 10:08   11 min
Own checks (``make signoff-checks``)            09:57 - 10:08   11 min
``make signoff`` in all                         08:15 - 10:08   1 h 53 min
Tile ``--release``, -j 3, beside the top        10:02 - 10:13   11 min
Top ``--release``, -j 3, after the build        10:09 - 10:48   39 min
==============================================  ==============  =========

``make signoff`` exited 0. The times are wall clock on 15 cores. The release bars of the
development build ran beside the build from 08:16 to 09:05 (3 threads each), and the
tile's release bars from 10:02, after the tile's sign-off. The tile build took 18 min
against 42 min in 1.0's release; the cause was not looked into.

The layout is that of runs/012 and runs/013
-------------------------------------------

The clean build reproduced the development build exactly. The final netlists and DEFs of
both levels and the top's Liberty views are byte-identical (first 12 hex digits of md5,
release build and development build)::

    16b0e6dfa549 16b0e6dfa549 flow_top/results/asap7/tieke_dcg/base/6_final.v
    5519aee833fc 5519aee833fc flow_top/results/asap7/tieke_dcg/base/6_final.def
    d734cb971e18 d734cb971e18 flow/results/asap7/dcg_tile/base/6_final.v
    41d35f473a22 41d35f473a22 flow/results/asap7/dcg_tile/base/6_final.def

and ``cmp`` found ``views/tieke_dcg/tieke_dcg_ss.lib`` and ``tieke_dcg_ff.lib`` equal. The
ECO read the same figures at each step as in runs/013::

    eco: before, setup at SS -2.9 ps at u_table_engine.fetched_word[35]$_SDFF_PN0_/D, hold at FF -3.8 ps at u_dwa.u_slot_a.lane_start[44]$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco: after, setup at SS -1.6 ps at u_table_engine.fetched_word[53]$_SDFF_PN0_/D, hold at FF -4.9 ps at u_table_7.u_ram/wd_in[14]
    eco swap: after, setup at SS 5.8 ps at u_dwa.u_slot_a.prefix_held[53]$_SDFF_PN0_/D, hold at FF -4.9 ps at u_table_7.u_ram/wd_in[14]
    (second round, ECO_HOLD_MARGIN=16)
    [INFO RSZ-0032] Inserted 480 hold buffers.
    eco: after, setup at SS -1.9 ps at u_table_engine.fetched_word[11]$_SDFF_PN0_/D, hold at FF 11.5 ps at u_table_4.u_ram/we_in
    eco swap: after, setup at SS 8.8 ps at u_table_engine.fetched_word[19]$_SDFF_PN0_/D, hold at FF 11.5 ps at u_table_4.u_ram/we_in

So the picture of runs/013 (``013_top_power.png``) shows this layout, the flat timing
figures of the four sessions are those of runs/013, and the per-port insertion report of
this run is byte-identical to ``013_port_insertion.csv`` (``diff`` prints nothing), which
stays the committed copy. The power breakdown of runs/013 stands, since sign-off's power
figures are the same (11.835 and 130.98 mW).

Sign-off in make signoff
------------------------

Tile (``build/signoff/dcg_tile.log`` and its ``report.json``)::

    slack setup/func/SS pass 0.071334 ns (at least 0), reset_n$_DFF_P_/QN to g_stage[2].u_clock.u_gate.u_icg/ENA
    slack hold/func/FF pass 0.008933 ns (at least 0), dwa_start_b[1] to u_slot_b.pointer[1]$_SDFF_PN0_/D
    clocks slew/func/TT pass 41.168 ps (at most 60), u_sum_a.negative_i[0]$_SDFF_PN0_/CLK; 0 of 2061 pins over
    ir drop/VDD pass 0.38243 % (at most 1), 2.68 mV at output178 (86.643, 41.85)
    ir drop/VSS pass 0.41186 % (at most 1), 2.88 mV at output142 (86.535, 25.38)
    mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 9 set aside)
    figures: ... power_mw=11.835 period_ns=0.8888 setup_slack_ns=0.071334 hold_slack_ns=0.008933 ...
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``build/signoff/tieke_dcg.log`` and its ``report.json``)::

    slack setup/func/SS pass 0.008753 ns (at least 0), u_csr_regs.table_addr[8]$_SDFF_PN0_/QN to u_table_engine.fetched_word[19]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.011471 ns (at least 0), u_table_4.write_held$_DFF_P_/QN to u_table_4.u_ram/we_in
    slack hold/shift/FF pass 0.014938 ns (at least 0), u_table_3.wdata_held[39]$_DFF_P_/QN to u_table_3.u_ram/wd_in[39]
    clocks slew/func/TT pass 23.27 ps (at most 60), u_table_7.wdata_held[0]$_DFF_P_/CLK; 0 of 1613 pins over
    ir drop/VDD pass 1.0276 % (at most 2), 7.19 mV at u_tile_6 (81.135, 83.517)
    ir drop/VSS pass 1.1529 % (at most 2), 8.07 mV at u_tile_7 (81.135, 26.973)
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
    figures: ... power_mw=130.98 period_ns=0.8888 setup_slack_ns=0.008753 hold_slack_ns=0.011471 ...
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs' figures lines equal the rows of ``runs/signoff.csv`` (recorded in runs/012 and
runs/013).

Own checks (``build/signoff/checks.txt``), every one run in full::

    fourstate: pass          tile-check: pass        top-final-check: pass
    top-scan-enable: pass    flat-timing: pass       port-insertion: pass
    slvt-share: pass         scan-shift-tile: pass   scan-shift-top: pass

Flat timing gave the figures of runs/013 in all four sessions (the ``figures.txt`` of
each equal the development build's but for the file paths): setup +8.8 ps at SS and hold
+8.1 ps at FF in func, setup +625.1 ps and hold +8.1 ps in shift, ``clk_core`` insertion
440.6 ps at SS and 259.9 ps at FF, skew 65.1 and 46.8 ps, clock-pin slew 54.2 ps at SS and
36.6 ps at FF (tile registers). The SLVT count is 0 of 129,752 cells. The scan shift
simulation of the top gives the chain lengths and inversions of 1.0 (2,247 to 2,256 in
chains 0 to 7, 80 in chain 8, 18,101 in all; chains 5 to 7 invert).

Outside ``make signoff``, on the same build:

- ``make pin-check PIN_BUILD_DIR=<release build>``: PIN CHECK PASS at both levels (tile
  428 pins, top 2,530 pins, outlines 87.972 x 45.066 and 130.464 x 455.760 um).
- ``make view-compare OLD_VIEWS=<1.0 build>/views``, against the views of the 1.0 rebuild
  of runs/011 (whose final DEF and netlist equal those of runs/010), wrote
  ``014_views_ss.rst`` and ``014_views_ff.rst``, committed here. ``doc/integration.rst``
  summarizes them under "Changes at the boundary since 1.0".

Release bars
------------

Tile, ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``::

    mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 9 set aside)
    record: 19 of 19 items passed
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/tieke_dcg.toml --release -j 3 --out build/release/tieke_dcg``::

    slack setup/func/SS pass 0.008753 ns (at least 0), u_csr_regs.table_addr[8]$_SDFF_PN0_/QN to u_table_engine.fetched_word[19]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.011471 ns (at least 0), u_table_4.write_held$_DFF_P_/QN to u_table_4.u_ram/we_in
    slack hold/shift/FF pass 0.014938 ns (at least 0), u_table_3.wdata_held[39]$_DFF_P_/QN to u_table_3.u_ram/wd_in[39]
    coverage branches pass 97.619 % (at least 90), 164 of 168 covered
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
    record: 20 of 20 items passed
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release draw gave the plain run's mutant counts at both levels. The tile's three
surviving control mutants are of the kind that the README lists (stage run flags and
gate enables that only reload unchanged values); no proof was run on them.

Before the clean build, the same two release runs were made on the development build of
runs/012 and runs/013 (-j 3 each, 08:16 to 09:05): tile and top SIGNOFF PASS, with the
same mutant counts at the release draw as above (tile 30 of 30 and 17 of 20, top 27 of 30
and 18 of 20) and ``record`` passing at both levels.

Insertion: decided, not restored
--------------------------------

runs/013 left open whether to restore 1.0's insertion with a delay at the ``clk_core``
pin. The view comparison shows that one delay cannot: at SS the ``cell_code``
clock-to-output arcs of 1.1 are already within -31 to +25 ps of 1.0's (mean -2.9 ps),
while the I/Q inputs' setup requirement grew by 68 ps on average. Taking each lane's mean
arc change less its mean register insertion change (runs/009 and runs/013 port tables),
the part from the output register to the pin is 32.6 to 34.0 ps slower at SS in every lane
and 0.1 to 1.0 ps slower at FF. That fits the RVT flops of the 1.1 tiles, which are slow
at SS's 0.63 V; the paths were not traced further. At FF the outputs are 45 ps earlier and
the inputs' requirements moved by 50 to 60 ps, and a buffer chain gives about 0.6 of its
SS delay there (the tree's own FF to SS ratio is 0.59). A delay sized for the inputs at SS
would move ``cell_code`` about 40 ps later than 1.0 at SS. The port budgets hold without
it, so 1.1 ships without a root delay, and the integration notes give the SoC the new
figures.

What was not done
-----------------

- ``make views`` ran inside ``make signoff`` (09:56 to 09:57) and wrote every hand-off
  view of both levels to ``build/views``. The views are not committed, and no design was
  read against them here beyond the comparison above.
- The top's picture was not drawn again, since the layout is byte-identical to runs/013.
- ``make power-breakdown`` was not run again on this build; sign-off's power figures equal
  those of runs/013, whose breakdown stands.
