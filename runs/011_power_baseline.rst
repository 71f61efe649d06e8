Power baseline: Release 1.0 counted as for 1.1
==============================================

Commit dbb03af holds the design files of Release 1.0 (commit 1c96e4d) with the new lock,
in which the SRAMs' power comes from their Liberty alone, and with the top's power taken
over the streaming window that the bench prints. It was cloned to a clean folder with an
empty build folder, and ``make signoff`` ran there in one piece (tile on 8 threads, top
on 6). The tile signed off with the figures of its recorded row (13.52 mW, setup +104.8
ps, hold +8.8 ps). The top passed every check but ``record``, whose row still holds the
power as released::

    fail power_mw: 147.03, recorded as 161.59 (within 3.23)
    SIGNOFF FAIL tieke_dcg (not signed off): 29 passed; failed: record

Every other figure of the top equals its recorded row (setup +5.7 ps at SS, hold +1.5 ps
at FF, clock-pin slew 20.1 ps at TT, VSS drop 1.32%), and every own check passed
(``fourstate``, ``tile-check``, ``top-final-check``, ``top-scan-enable``,
``flat-timing``, ``port-insertion``, ``slvt-share``, ``scan-shift-tile``,
``scan-shift-top``). Flat timing on the same layouts also gave the clock-pin slew at SS,
29.9 ps (a tile register), and 22.6 ps at FF.

Counting
--------

.. list-table::
   :header-rows: 1

   * - Part
     - As released (runs/008)
     - Counted for 1.1
   * - Tiles (8 x the tile's own run)
     - 108.2 mW
     - 108.159 mW
   * - SRAMs
     - Liberty plus 3.0 mW each
     - 25.965 mW (Liberty alone, 3.20 to 3.37 mW each)
   * - The top's own cells
     - over the whole workload run (40.9 us)
     - 12.902 mW over the streaming window, 35,595 to 40,923 ns
   * - ``power_mw``
     - 161.6 mW
     - 147.026 mW

The SRAM's Liberty gives 1.345 pJ a clock edge, which is the specification's 3 mW at a
clock every cycle, so the 3.0 mW that the old limits added counted each SRAM twice. The
static drop is unchanged at 1.17% VDD and 1.32% VSS.

Where the power goes
--------------------

``make power-breakdown`` read both sign-off folders; its whole output is in
``runs/011_power_breakdown.rst``, and every table there adds up to ``power_mw`` exactly.
Ranked, the parts that the project's layout decides (the SRAMs' energy is the macro's):

================================  =======  ===================================
Group                             mW       Note
================================  =======  ===================================
Tile flops (x8)                   41.0     2,061 SDFHx1 LVT a tile, clock pins
Tile logic (x8)                   33.4     multipliers 4.5, rotators 2.1 a tile
Tile clock tree (x8)              22.3     231 BUFx12f and 100 dummy loads a tile
Tile repair buffers (x8)          6.4      0.71 of 0.80 mW is their nets' switching
Top port buffers                  3.27     2,522 BUFx2, 2.65 mW switching 10 fF loads
Top DWA pointer logic             2.68
Tile port and hold buffers (x8)   4.7      826 BUFx2 hold pads a tile
Top clock tree buffers            2.34     378 BUFx12f
Top balance delay buffers         1.96     233 BUFx12f
Top input feeders                 0.86
Top repair buffers                0.85
Top hold buffers                  0.54     2,834 after the tree, 199 in the ECO
================================  =======  ===================================

Hold pads by path on the final databases (``make hold-classes``)::

    tile (826)                                  top (3,033)
    363  register QN -> register SI             1645  register QN -> SRAM wd_in
    218  input port -> register D                676  input port -> register D
    125  register QN -> register D               193  register QN -> register SI
     83  register QN -> register D, SI           164  register QN -> register D
     35  input port -> register SI               147  register QN -> SRAM addr_in
                                                 104  tile tbl_addr -> SRAM addr_in
                                                  65  register QN -> SRAM wd_in, SI
                                                  14  tile tbl_read -> SRAM ce_in

At the top, three pads in four sit in front of the SRAMs' inputs, whose Liberty asks
50 ps of hold at every corner. In the tile, most pads sit on scan paths between
neighbouring flops, where the flow's 12 ps hold margin on top of the 8 ps uncertainty
exceeds an LVT flop's 25 ps clock-to-output at FF.

Registers that load unchanged data
----------------------------------

``make register-activity`` traced the locked benches' workload runs in Verilator; its
tables are in ``runs/011_register_activity.rst``. Over the top's streaming window 58.4%
of all register bit edges found D equal to Q, and in the tile's own run 57.0%. The
datapath registers sit near 50%, which is what random samples give; the highest shares
are the thermometer lines (71%), rotator outputs (68%) and the carry rows of the
multipliers (72 to 75%), where a code changes only near its boundary. The units whose
registers hold the same data for long (tables, register port, bridge, mute control)
already have no clock edges in the window, because their gates are closed. No register
group is clocked without new data on more than a few bits, so no gating change was made
and the RTL stays frozen.

Each tile's 15 stage gates sit three to six buffers below the tile's clock pin, and the
largest (stage 6) has 581 clock pins and 75 buffers below it. At the top the DWA gates
carry 1.28 mW of tree below them and the feeders' gates 0.52 mW.

Not run or not checked
----------------------

- The top's record check fails against the row of runs/009, as expected; the row is
  written again only for a layout that is kept.
- The unit split of the combinational cells is by cone and was checked against nothing
  independent.
