Run 023: the 1.3 tile with spare islands
========================================

The tile of Release 1.3, built from synthesis to GDS in the development build. The
tile's RTL, constraints and flow settings are those of 1.1; only the spare step, its
hooks and the skip in the RVT swap are new. Thread count 8, as committed. Synthesis gives
the 14,897 cells of 1.1. The layout below is the second one, built from placement on
with the flow of commit 84b124e, after the scan enable change below.

Spare step at placement
-----------------------

The first placement stopped in the detailed-placement hook:

::

    Error: detail_place.tcl, 42 ValueError Unknown placement status

The database calls the DEF status FIXED "FIRM", so ``spare_fix`` now sets FIRM. The
placement that followed passed legalization, but the flow check then failed:

::

    check: spare_eastnorth_inv_0/VDD has no supply
    check: FAIL 216 supply pins unconnected

``global_connect`` passes by dont_touch cells, so 108 spares (the free gates, ties and
reset gates of six islands) had no supply. The step now connects the supplies before it
sets dont_touch. With both fixes the islands were placed as below (log of
``3_3_place_gp``, placement estimates):

::

    spares: 50 worst paths down to 249.1 ps, 215 cells kept clear
    spares: 272 output registers and the worst paths' cells kept clear
    spares: island westsouth at 14.0 12.0 um, 332 registers around, 81% placed area
    spares: island centresouth at 46.1 13.2 um, 381 registers around, 88% placed area
    spares: island eastnorth at 76.0 32.3 um, 332 registers around, 69% placed area
    spares: clk_core registers at most 26.4 um from an island of their domain
    spares: 126 spare cells fixed

The pre-CTS swap still gives 2,047 flops the RVT flavour, as in 1.1, and leaves the 12
spare flops LVT.

The first full tile put the spares' scan enable pins on the port's own net, beside the
port buffer. That passed sign-off, but the first top with spares stopped in its clock
tree step, whose scan enable tree must start from the port buffer:

::

    Error: cts.tcl, 6 scan_enable_tree: scan_enable has no port buffer of its own

The spares now take the net behind the port buffer at both levels, and the tile was
placed and routed again, so both levels follow the same rule.

Result
------

The global route had no overflow (``route gate: total overflow 0``, setup 0.2 ps and
hold 12.1 ps on its estimates). Sign-off of the routed tile:

::

    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================================  ===============  ===============
Figure                                      1.1 (runs/014)   1.3 (this run)
==========================================  ===============  ===============
Setup at SS, sign-off                       +71.3 ps         +70.0 ps
Hold at FF, sign-off                        +8.9 ps          +8.7 ps
Power, tile workload                        11.835 mW        11.843 mW
Placed cells without fill                   14,494           14,619
Cell area                                   2,065.3 um2      2,081.3 um2
Wire length                                 58,534 um        59,042 um
Clock-pin slew (sign-off, TT)               41.2 ps          42.1 ps
Static IR drop                              0.41%            0.41%
Mutants in control logic (tile bench)       17 of 20         17 of 20
==========================================  ===============  ===============

The worst setup path is the reset register's fan-out to the clock gate of pipeline
stage 2 (``reset_n$_DFF_P_`` to ``g_stage[2].u_clock.u_gate.u_icg/ENA``, +70.0 ps at SS),
through the placement buffers of the reset tree. The worst hold path is the start
pointer input to its register (``dwa_start_a[3]`` to ``u_slot_a.pointer[3]``, +8.7 ps at
FF), as in 1.1; in flat timing that path starts at the top's start register instead.

``make spare-report-tile`` on the final database, with sign-off's instance power:

=============  ==============  =======  ==========================
Island         Centre (um)     Cells    Spare flops: chain, place
=============  ==============  =======  ==========================
westsouth      13.82, 12.02    21       0: 174, 1: 221
westnorth      15.82, 32.13    21       1: 86 and 89
centresouth    46.09, 13.37    21       3: 190 and 194
centrenorth    46.12, 31.59    21       3: 49 and 50
eastsouth      75.49, 11.07    21       6: 191 and 195
eastnorth      75.65, 32.27    21       6: 67 and 68
=============  ==============  =======  ==========================

The farthest of the 2,076 registers and clock gates is 26.5 um from an island. The
spares are 126 of 14,619 cells (0.86%), 15.66 um2 (0.75%) and draw 2.92 uW (0.02% of the
tile), of which 0.16 uW is leakage (4.7% of the tile's leakage at TT). Hold repair put
one to three hold buffers on the scan inputs of each island's spare flops. The scan
shift simulation passes on all eight chains (259 or 260 flops each, 2,073 in all), and
``make spare-chains`` gives the places above (counted from ``scan_in``).

.. image:: 023_tile_spares.png

Not checked in this run: flat timing and the four-state simulation, which need the top.
