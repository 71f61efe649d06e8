Release 1.4: make signoff in one piece from a clean checkout, and the release bars
==================================================================================

Commit 89b297a was cloned afresh to a new folder, with ``build/`` linked to an empty
cache folder, and ``make signoff`` ran there in one piece at the committed settings
(tile 8 threads, top 6, ECO splice 8, no command-line setting). It builds the 1.3 tile
and top, makes the 1.4 change on that top, signs off all three levels and runs every own
check. The run exited 0 after 2 h 04 min. The signoff command was version 1.6d. The
commits after 89b297a change only documents and ``runs/``.

The release bars then ran at the tile, the top and ``tieke_dcg_eco2`` on the release
build, each with its own ``--out``, from a second checkout of 89b297a inside the
project's folder (``build/`` linked to the release build), so that the lock check
compares it with the project's lock.

Timeline (UTC, 2026-12-27)
--------------------------

==================================================  ==============  =========
Step                                                From - to       Duration
==================================================  ==============  =========
**make signoff of 89b297a, clean clone**
Tile build, synthesis to views (8 threads)          17:43 - 17:59   16 min
Tile sign-off, beside the top build                 17:59 - 18:02   3 min
Top build to GDS and views (6 threads)              17:59 - 19:20   1 h 21 min
Top sign-off, beside the own checks                 19:20 - 19:34   14 min
Own checks (``signoff-checks``)                     19:20 - 19:34   14 min
1.4 change (``signoff-eco-build``), to its views    19:20 - 19:31   11 min
Late checks (spare report, power breakdown)         19:34 - 19:35   1 min
``tieke_dcg_eco2`` sign-off, beside the ECO checks  19:35 - 19:47   12 min
Own checks on the ECO layout (``eco-checks``)       19:35 - 19:45   10 min
ECO late checks (spare report, power breakdown)     19:47 - 19:48   1 min
``make signoff`` in all, exit status 0              17:43 - 19:48   2 h 04 min
**Release bars, the project's checkout**
Tile ``--release``, -j 3, beside the top build      18:02 - 18:11   9 min
Top ``--release``, -j 3, beside the ECO stages      19:21 - 20:02   41 min
``tieke_dcg_eco2`` ``--release``, -j 3              19:48 - 20:31   43 min
==================================================  ==============  =========

The times are wall clock on 15 cores. Used memory was sampled every 30 s: it stayed at
or under 16.1 GB until the top build ended, and peaked at 42.8 GB at 19:23, with the
top's sign-off, the own checks, the 1.4 change and the top's ``--release`` running side
by side (47 GB in the machine).

Builds against the development builds
-------------------------------------

- Tile: ``6_final.def`` has MD5 b38ff8445f9c37d03be893fb3ab23930, as in runs/023 and
  runs/026; sign-off's figures line is the record row's.
- Top: ``6_final.def`` (0419ad83f17321285ad3f4d5636a3abb) and ``6_final.v`` are those of
  runs/026's release build, byte for byte. Its ECO rounds printed the same lines as
  runs/026 (before: setup -12.2 ps, hold -1.5 ps; after the swap: setup +12.2 ps at
  ``u_dwa.u_slot_b.prefix_held[39]``, hold +17.6 ps).
- 1.4 change: the spliced database (``routed.odb``), ``6_final.odb``, ``6_final.def``
  and ``6_final.v`` are those of runs/028, byte for byte. The patched RTL's synthesis
  differs only in its ``src`` attributes, which name the build folder; with them left
  out the two files are equal.

The 1.4 change printed, as in runs/028::

    eco patch: function flag uses 9 spare cells
    eco patch: function info_revision uses 2 spare cells
    eco patch: function error_answer uses 7 spare cells
    eco patch: function answer_hold uses 1 spare cells
    eco patch: 19 spare cells used, 8 cells of the base rewired, 36 nets changed
    eco splice: 17884 nets held as special wiring (252466 shapes), 36 changed and 0 released nets to route
    eco splice: keep-out of one pitch beside 569 nets near the worst paths, 3636 boxes, 0 left off near routed pins
    eco splice: 36 nets routed, 0 violations, 0 held nets named by them
    splice drc: 0 violations not in the base, 0 held nets named by them
    eco timing: 55 watched endpoints, worst 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, largest loss 0.0 ps at u_dwa.u_slot_b.prefix_held[45]$_SDFF_PN0_/D
    eco timing: routed, setup at SS 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, hold at FF 16.2 ps at spare_port_csr_flop_1/D

make signoff
------------

Sign-off in ``make signoff`` (its checkout has no ``../shared``, so ``lock`` had nothing
to compare and was not applicable; ``record`` compared each level with its row)::

    SIGNOFF PASS dcg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tieke_dcg_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks (``build/signoff/checks.txt``, ``late_checks.txt``, ``eco_checks.txt`` and
``eco_late_checks.txt``), every one ``pass``: on 1.3, ``fourstate``,
``fourstate-netlist``, ``tile-check``, ``top-final-check``, ``top-scan-enable``,
``flat-timing``, ``port-insertion``, ``slvt-share``, ``scan-shift-tile``,
``scan-shift-top``, ``pin-check``, ``spare-report`` and ``power-breakdown``; on the ECO
layout, ``eco-fourstate``, ``fourstate-netlist-eco``, ``eco-chains``,
``eco-scan-enable``, ``eco-flat-timing``, ``eco-port-insertion``, ``eco-slvt-share``,
``eco-scan-shift``, ``eco-pin-check``, ``eco-view-compare`` (1.4 views against 1.3's),
``mask-report``, ``spare-report-eco`` and ``eco-power-breakdown``.

Release bars
------------

Tile, ``signoff run signoff/dcg_tile.toml --release -j 3 --out build/release/dcg_tile``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/tieke_dcg.toml --release -j 3 --out build/release/tieke_dcg``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  drc          3 of 3 items passed, 2382 s
    PASS  mutants      2 of 2 items passed, 2452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO level, ``signoff run signoff/tieke_dcg_eco2.toml --release -j 3 --out
build/release/tieke_dcg_eco2``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 45 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 704 s
    PASS  rtl          6 of 6 items passed, 910 s
    PASS  drc          3 of 3 items passed, 2481 s
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tieke_dcg_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Its goals: cells added, removed, resized and moved 0 each, nets rerouted 36 of at most
72; ``frozen``: 0 changes on base layers, clock tree, pins, pin order and outline;
mutants 27 of 30 and 18 of 20; coverage 483 of 483 lines and 171 of 175 branches.

All three release runs read ``signoff/pending`` empty, and the lock check passed at each
level. Used memory peaked at 17.5 GB while the ECO level's release bar ran.

Figures of 1.4 (tieke_dcg_eco2, this build)
-------------------------------------------

=========================================  ============================================
Figure                                     1.4
=========================================  ============================================
Setup at SS, func / shift (sign-off)       +12.2 ps / +611.3 ps
Hold at FF, func and shift (sign-off)      +16.2 ps, at ``spare_port_csr_flop_1/D``
Flat setup at SS, func / shift             +12.2 ps / +611.3 ps
Flat hold at FF, func and shift            +9.7 ps (scan paths inside the tiles)
Insertion, SS / FF (flat)                  431.0 ps / 243.8 ps
Skew ``clk_core``, SS / FF (flat)          91.3 ps / 45.5 ps
Clock-pin slew, SS / FF (flat)             54.1 ps / 37.3 ps
Power, streaming window                    131.33 mW
IR drop, VDD / VSS                         1.03% / 1.15%
Cells added, removed, resized, moved       0, 0, 0, 0
Nets rerouted                              36 (bound 72)
Masks changed                              M1, V1, M2, V2, M3, V3, M4 (7.70 um2 of XOR)
Mutants (all / control)                    27 of 30 / 18 of 20
Coverage                                   100% of 483 lines, 97.7% of 175 branches
=========================================  ============================================

Shift-mode setup at SS is +611.3 ps, 6.6 ps under 1.3's +617.9 ps on the same path
(``u_bridge_core.acknowledge_level`` to the ``clk_csr`` synchronizer's first stage, a
crossing under a max delay of 888.8 ps). The net from the inverter ``_07320_`` to the
synchronizer is not among the rerouted nets; its extracted load rose from 11.0 to 11.7 fF,
the inverter's delay by 4.1 ps, the wire's by 1.6 ps and the flop's setup time by 0.7 ps.
The flat shift path at SS, 1.3 (``build/flat_timing/shift_ss/setup_paths.txt``) and then
1.4 (``build/eco/flat_timing/shift_ss/setup_paths.txt``)::

     2    8.9   99.2  100.4  100.4 v u_bridge_core.acknowledge_level$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                99.2    0.4  100.8 v _07320_/A (INVx1_ASAP7_75t_R)
     2   11.0  182.4  111.1  211.9 ^ _07320_/Y (INVx1_ASAP7_75t_R)
               185.4   13.6  225.5 ^ u_bridge_csr.u_acknowledge_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      888.8  888.8   max_delay
                      -45.5  843.3   library setup time
                             617.9   slack (MET)

     2    8.9   99.2  100.4  100.4 v u_bridge_core.acknowledge_level$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                99.2    0.4  100.8 v _07320_/A (INVx1_ASAP7_75t_R)
     2   11.7  192.2  115.2  216.0 ^ _07320_/Y (INVx1_ASAP7_75t_R)
               195.8   15.2  231.2 ^ u_bridge_csr.u_acknowledge_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      888.8  888.8   max_delay
                      -46.2  842.6   library setup time
                             611.3   slack (MET)

The README's 1.4 column gave 1.3's +617.9 ps there up to this run and now gives +611.3 ps.

Layout
------

The layout is that of runs/028 (``runs/028_eco_port.png`` shows the register port area
with the used spares and the new wires); its database, DEF and netlist were rebuilt byte
for byte, so no new picture was made.

CI
--

``.ci/run`` on a clean clone of b8789a9 with an empty HOME passed in 926 s.

What stays open
---------------

Nothing failed or was left out in this run. The open items and weaknesses of 1.4 are
listed in the README: the power-up case with ``csr_req`` held high (the flag has no reset
term), the base's 10 ps hold aim in flat timing (+9.7 ps, inside the tiles) and the
bench's limits on the register port's reset.
