Tile power: clock tree, hold pads and register flavour
======================================================

The tile was rebuilt from the placement of Release 1.0 (its synthesis, floorplan and
placement are unchanged, so ``3_place.odb`` is byte-identical) through the tree, routing,
GDS and views, twice, and each layout went through ``signoff run signoff/dcg_tile.toml``.
The figures come from the sign-off power report (TT, the tile's own workload, 98% of it
streaming). Release 1.0 was rebuilt in a clean clone of dbb03af for comparison and gave
the figures of ``runs/signoff.csv`` again (13.52 mW, setup +104.8 ps, hold +8.8 ps).

Where the power went
--------------------

Power by class, from ``power/instances.tsv`` (mW at TT). The classes are told by cell
and instance name: flops (SDFH), clock gates (ICG), the tree (``clkbuf_*``,
``clkload*``, ``delaybuf_*``), hold pads (``hold*``), placement and repair buffers
(``place*``), port buffers (``input*``, ``output*``) and the rest of the logic.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0
     - Attempt 1 cells
     - Attempt 1
     - Attempt 2 cells
     - Attempt 2
   * - Flops
     - 2,061
     - 5.128
     - 2,061
     - 5.159
     - 2,061
     - 4.955
   * - Logic
     - 11,229
     - 4.181
     - 11,229
     - 4.181
     - 11,229
     - 4.175
   * - Clock tree
     - 331
     - 2.786
     - 187
     - 1.540
     - 187
     - 1.523
   * - Placement and repair buffers
     - 365
     - 0.795
     - 365
     - 0.794
     - 365
     - 0.794
   * - Port buffers
     - 409
     - 0.302
     - 409
     - 0.303
     - 409
     - 0.303
   * - Hold pads
     - 826
     - 0.285
     - 553
     - 0.137
     - 228
     - 0.051
   * - Clock gates
     - 15
     - 0.043
     - 15
     - 0.033
     - 15
     - 0.033
   * - Total (``power_mw``)
     -
     - 13.520
     -
     - 12.146
     -
     - 11.835

The 1.0 tree spent 2.73 mW in 231 BUFx12f, with clusters of 20 registers and 100 dummy
loads that the builder adds to even out its branches. The repair buffers carry 0.71 mW of
switching on the nets they drive and only 0.08 mW of their own, so resizing them cannot
recover much. A repair run with ``-recover_power`` on the tree database changed 2,352
cells and no logic cell's size: it swapped the flops to RVT, which is where its 0.31 mW
(at SS, 0.2 activity) came from.

Attempt 1: tree, hold pads and constraint order
-----------------------------------------------

- The tree is built from BUFx6f with leaves of up to 30 registers within 40 um and no
  dummy loads (``CTS_ARGS``). On the 1.0 placement the clock group drew 1.27 mW at SS
  against 2.29 mW. In sign-off the mean insertion at SS rose by 6 ps.
- Hold is padded with the kit's delay cells (``HB*xp67``), which the platform's dont-use
  list bars. HB4xp67 gives about 35 ps at FF for 0.057 fJ a transition, against 14 ps and
  0.17 fJ for BUFx2. A second pass with buffers takes the endpoints where a delay cell
  would break setup (one pad in attempt 1, none in attempt 2).
- The SDC is read after the placement parasitics, as sign-off reads it, so the port
  budgets count from the register nearest the mean arrival of the built tree.

Attempt 2: RVT flops
--------------------

The flops carry 42% of the tile's power, almost all of it the clock pin's internal
energy. The RVT SDFHx1 draws 0.497 fJ a falling clock edge at TT against 0.534 fJ for LVT
(40 ps slew), so ``pre_cts.tcl`` gives every flop its RVT twin before the tree is built
and repair after the tree may swap back where setup needs it (it swapped none back).
Note that this is a threshold swap made for dynamic power: leakage is 0.06% of the
tile's power at TT and plays no part. The slower clock-to-output also cleared most scan
shift hold: the pads fell from 553 to 228.

Hold pads by path on the final database (``make hold-classes``)::

    1.0                                      attempt 2
    363  register QN -> register SI          110  input port -> register D
    218  input port -> register D             85  register QN -> register SI
    125  register QN -> register D            13  input port -> register SI
     83  register QN -> register D, SI        11  register QN -> register D
     35  input port -> register SI             7  register QN -> register D, SI

The input ports' pads come from the port budgets (data from 0 ps after the reference
register's clock), which are held as they are.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Attempt 1
     - Attempt 2
   * - ``power_mw`` (limit for 1.1: 12.0)
     - 13.52
     - 12.146
     - 11.835
   * - Setup at SS, ps
     - +104.8
     - +107.3
     - +71.3
   * - Hold at FF, ps
     - +8.8
     - +8.1
     - +8.9
   * - Clock-pin slew at TT (sign-off), ps
     - 24.2
     - 42.0
     - 41.2
   * - Clock-pin slew at SS (OpenSTA on the routed tile), ps
     - 29.9
     - 53.8
     - 54.2
   * - Insertion at SS (sign-off mean), ps
     - 201.1
     - 207.3
     - 207.1
   * - Cell area, um2
     - 2,148.7
     - 2,098.1
     - 2,065.3
   * - Static drop VDD / VSS, %
     - 0.43 / 0.47
     -
     - 0.38 / 0.41

Worst paths of attempt 2 (the same endpoints as in 1.0 for setup)::

    setup/func/SS  0.071334 ns, reset_n$_DFF_P_/QN to g_stage[2].u_clock.u_gate.u_icg/ENA
    hold/func/FF   0.008933 ns, dwa_start_b[1] to u_slot_b.pointer[1]$_SDFF_PN0_/D
    slew/func/TT   41.168 ps (at most 60), u_sum_a.negative_i[0]$_SDFF_PN0_/CLK

Both attempts passed every sign-off check but ``record``, whose figures then moved from
the 1.0 row; attempt 2 was recorded with ``--record``. The LEF and the DEF pins and die
area are identical to 1.0's (``diff`` of the LEF and of the DEF's PINS section and
DIEAREA printed nothing).

Open and noted
--------------

- The clock-pin slew at SS is 54.2 ps against the 60 ps bound, where 1.0 had 29.9 ps,
  because each BUFx6f leaf now drives up to 30 registers. Sign-off judges it at TT only
  (41.2 ps); flat timing reports it at SS.
- The flops' RVT swap costs 33 ps of setup at SS, so the tile's views are 1 to 5 ps
  slower at their outputs than 1.0's.
