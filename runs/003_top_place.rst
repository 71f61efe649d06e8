Top placement at 888.8 ps
=========================

Run at commit 4548dbc with ``make top-views top-synth top-floorplan top-place`` (4
threads). The tile is a macro whose LEF and Liberty (SS, TT, FF, one corner a session)
are abstracted from the tile's clock-tree database ``4_cts``, so every figure here is
an estimate until the routed tile's views replace it. Setup is timed at SS with the
functional SDC, ideal clocks and placement parasitics, hold at FF.

Result
------

====================================  =================================================
Figure                                Value
====================================  =================================================
Die                                   130.464 x 455.760 um (3.49:1)
Standard cells, taps left out         11,595 (1,491.8 um2)
Scan flops                            1,613 (1,533 ``clk_core`` on chains 0 to 7,
                                      80 ``clk_csr`` on chain 8)
Setup WNS and TNS at SS               +19.3 ps, 0 ps
Hold WNS at FF, ideal clocks          -11.6 ps (SRAM write-data pins)
Global route of the placed database   9.3% of resources, no overflow
Max-slew violations                   1 (``tile_reset_n``, 337 ps against 320)
====================================  =================================================

Worst path at each interface, with the pipeline edges that it joins:

==========================================================  ===========  =========
Path                                                        Edges        Slack
==========================================================  ===========  =========
``iq_q[104]`` to ``u_feeder_6.sample_q[8]``                 port to 0    280.5 ps
``u_feeder_7.sample_run`` to ``u_tile_7/iq_run``            0 to 1       471.2 ps
``u_table_7.access_held`` to ``u_table_7.u_ram/addr_in[7]`` 3 to 4       431.9 ps
``u_table_0.u_ram/rd_out[12]`` to ``u_tile_0/tbl_coef[12]`` 4 to 5       473.3 ps
``u_tile_7/dwa_count_b[5]`` to ``u_dwa...count_held[54]``   9 to 10      408.6 ps
``u_dwa.u_slot_a.count_held[7]`` to ``...prefix_held[54]``  10 to 11     19.3 ps
``u_dwa.u_slot_b.lane_start[52]`` to ``u_tile_7/dwa_start_b[3]``  12 to 13  492.6 ps
``u_tile_6/cell_code[267]`` to ``cell_code[1899]``          15 to port   360.3 ps
``u_core_reset_sync.sync_reset_n`` to ``u_table_7...``      core reset   31.9 ps
==========================================================  ===========  =========

All of the 20 worst endpoints are edge-11 prefix sums, 14 cells of adder logic after
the launching flop::

     5   11.7  118.1  110.9  110.9 v u_dwa.u_slot_a.count_held[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     2    1.6   20.8   59.4  176.3 ^ _12719_/Y (XOR2x2_ASAP7_75t_L)
     ...
     1    1.7   18.0   26.0  818.3 v _13696_/Y (AND2x2_ASAP7_75t_L)
                      -23.9  837.9   library setup time
                              19.3   slack (MET)

Congestion by layer from the global route::

    M3   756885  138668  18.32%  0 / 0 / 0
    M5   618616   76065  12.30%  0 / 0 / 0
    M7   442920   12243   2.76%  0 / 0 / 0
    Total 3434545 317826  9.25%  0 / 0 / 0

Cause and fix
-------------

- The first placement missed by 52 ps on the prefix sums, on the core reset from its
  synchronizer at the north edge to the tables of lanes 6 and 7, and on ``scan_out[0]``,
  whose chain ended at the north. The chains now end near the south edge, and a setup
  repair runs after detailed placement.
- That repair spent every pass on ``scan_enable``, which the flow SDC times at the core
  period into 1,613 flops and 46 clock gates. It is held at 0 during the repair.
- The picture showed the top logic packed into the 8 um gap between the SRAM pins and
  the tiles. The SRAMs now sit against the west core edge, which leaves one 18.6 um
  band for the logic, and the prefix path before repair improved from -58 to -42 ps.
- Views of the placed tile carried 874 ps of clock insertion (the unbuffered clock net)
  and made every tile arc 715 ps early. The views now come from ``4_cts``, and for a
  database without a tree the insertion delay is set to zero.
- ``scan_mode`` is constant in both modes, so one inverter drove all eight SRAM
  enables with 1,246 ps of slew. ``repair_design`` now runs with its case analysis
  lifted.
- The repair was given 20 ps of setup margin, reached with 76 resized cells and 6
  buffers.

=====================================  =============  ========  =========  ===========
Run                                    Before repair  Placed    Failing    Slew misses
=====================================  =============  ========  =========  ===========
First placement, no repair                            -52.3 ps  88
Repair with ``scan_enable`` free       -58.3 ps       -58.2 ps  87
Repair with ``scan_enable`` at 0       -58.3 ps       +0.9 ps   0          not read
SRAMs against the west edge            -42.0 ps       +0.7 ps   0          not read
Views from ``4_cts``                   -48.0 ps       -1.4 ps   1          19
``scan_mode`` repaired                 -48.0 ps       -1.4 ps   1          1
Repair margin 20 ps                    -48.0 ps       +19.3 ps  0          1
=====================================  =============  ========  =========  ===========

The first two rows used the placed tile's views, so their interface paths were wrong.

Checks
------

- ``make top-check`` traces all nine chains through the tiles in order and finds every
  scan flop on exactly one chain. On ``3_2_place_iop.odb``, before stitching, it fails
  with all 1,613 flops unchained.
- ``check_power_grid`` passed for VDD and VSS on the floorplan.
- ``signoff run signoff/tieke_dcg.toml --early`` passed lock, placement (taps),
  exceptions, constrained and sdc on the placed database, and on the synthesized
  netlist with the tile's SS, TT and FF views.

Open
----

- Every figure rests on the ``4_cts`` tile abstract.
- With the flow SDC the worst slack is -627 ps, all on ``scan_enable``, which it times
  at the core period. In shift mode the period is 10 ns.
- Hold at FF (-11.6 ps at the SRAM inputs) and the ``tile_reset_n`` slew wait for the
  clock tree.
- The prefix path keeps only its 19 ps of repair margin, and the core reset reaches the
  south tables with 32 ps.
- Nothing is routed. IR drop was not analyzed.

.. image:: 003_top_place.png
