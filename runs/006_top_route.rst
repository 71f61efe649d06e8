Top clock tree, routing and first full sign-off
===============================================

The top was taken from its placed database (runs/005) through the clock tree, routing,
fill and GDS with ``make top-cts top-route top-final TOP_TILE_VIEWS=build/flow/views
TOP_CORES=6``, on the routed tile's views. Two runs count. The first (commit fbf94e9)
found the closure work. The second (commit eef68ca) carries the fixes.

Clock tree
----------

The builder put the eight tiles and all 43 ``clk_core`` clock gates on one macro tree
and balanced the gates' inputs against the tiles' Liberty insertion delay with 72 delay
buffers. It does not count the gate and the short tree behind it, so the top's gated
registers landed late::

    trim: tile internal insertion 157.5 to 217.9 ps
    trim: round 0, sinks 344.9 to 469.5 ps, spread 124.6 ps, earliest u_tile_0/clk_core, latest u_table_4.addr_held[6]$_DFF_P_/CLK
    trim: round 3, sinks 374.8 to 469.5 ps, spread 94.7 ps, earliest u_dwa.u_slot_a.lane_start[15]$_SDFF_PP0_/CLK, latest u_table_4.addr_held[6]$_DFF_P_/CLK
    trim: no clock pin can be delayed without passing the latest sink
    trim: 23 buffers added

Removing delay buffers from the late branches was tried first and found nothing to
remove, because the same leaves also clock the tiles. The trim step therefore delays
the early tile pins and gates. The SRAM clock pins, first hung on the nearest leaf of
the register tree, landed on delay-chain nets at 323 ps, well ahead of everything
else. They are now clocked from the input of their table's command gate through three
buffers (379 to 449 ps estimated). Hold repair after the tree inserted 2,700 buffers
for 1,339 endpoints, most of them SRAM inputs.

First run
---------

Global route had no overflow, setup +0.1 ps and hold +12.0 ps. Detailed routing went
from 3,205 violations to 0 in five passes (44 minutes on 6 threads). The stock final
report at SS gave -11.9 ps of setup.

``signoff run signoff/tieke_dcg.toml`` ran in full (SIGNOFF FAIL, 10 passed)::

    FAIL  placement, macros, grid, routing, drc, lvs, corners   only because their pending rows found nothing to fail
    OPEN  rtl, structure, crossings, equiv, gatesim, power, ir  yosys could not read the final netlist
    OPEN  parasitics   47 of 18035 loaded nets have no or partial parasitics: sram_clock_0_0 ...
    OPEN  slack        setup/func/SS -11.9 ps (6 endpoints), hold/func/FF -0.4 ps (1 endpoint)
    OPEN  clocks       slew/func/TT: 73.391 ps (at most 60), u_dwa.u_slot_b.prefix_held[24]; 31 of 1613 pins over
    OPEN  electrical   slew/func/SS: 36 pins over 320 ps; worst u_table_7.u_command_gate.u_icg/ENA 355.4 ps
    OPEN  levels, record

DRC took 1,900 s on 129 of the die's 644 windows, with no marker outside the 16 rules
that stock blocks break too. LVS traced every net to its pins. The netlist fault was
ours: each trim and SRAM clock buffer had the name of its own output net, which Verilog
does not allow, so every check that reads the netlist stopped, and OpenSTA dropped 743
SPEF nodes on those nets.

Flat timing (``make flat-timing``) on this layout:

==========================  ========  ========  =========  =========
Figure                      func SS   func FF   shift SS   shift FF
==========================  ========  ========  =========  =========
Setup WNS (ps)              -11.9     +288.5    +645.8     +773.0
Hold WNS (ps)               +16.1     -7.2      +16.1      -4.9
``clk_core`` insertion      482.3     286.0     482.3      286.0
``clk_core`` skew           103.5     55.5      103.5      55.5
==========================  ========  ========  =========  =========

The setup misses run from ``u_csr_regs.table_addr[9]`` through the SRAM to
``u_table_engine.fetched_word``. The flat hold misses are tile outputs into
``u_table_2.u_ram/ce_in`` and ``addr_in``, which the flow's repair on the tile's views
had passed with its 12 ps margin.

Fixes in the second run
-----------------------

- Buffers and their nets have distinct names (``sram_clock_buffer_*``,
  ``trim_clock_buffer_*``).
- Clock leaves of at most 12 sinks within 30 um, for the clock slew at TT. The builder
  applied it (CTS-0029) but built the same gated trees, so it changed nothing.
- Setup repair margin of 15 ps, and slew and capacitance overfixed by 15%.
- A hold margin of 20 ps was tried and stopped the tree stage at RSZ-0060 after about
  3,000 buffers, so the margin stays at 12 ps.

.. image:: 006_top_route_first.png

Second run
----------

The tree stage inserted 2,698 hold buffers, global route had no overflow, setup +8.2 ps
and hold +8.8 ps, and the scan hold pass after it added one buffer. Detailed routing
reached 0 violations in six passes (49 minutes). Final congestion from global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              598337         51292            8.57%             0 /  0 /  0
    M3              756885        139799           18.47%             0 /  0 /  0
    M4              567128         39706            7.00%             0 /  0 /  0
    M5              618616         86026           13.91%             0 /  0 /  0
    M6              450647          3478            0.77%             0 /  0 /  0
    M7              442920         12546            2.83%             0 /  0 /  0
    Total          3434533        332847            9.69%             0 /  0 /  0

The full sign-off run on this layout (commit eef68ca) read SIGNOFF FAIL, 10 passed, because
16 pending rows from before the route had nothing left to fail. Those rows are removed,
so every remaining miss is now on the pending list. Every check passes except::

    OPEN  slack        hold/func/FF: -7.0 ps, u_feeder_2.sample_q[10]/QN to u_table_engine.command_select[4]/SI; 7 of 4827 endpoints
    OPEN  clocks       slew/func/TT: 74.115 ps (at most 60), u_dwa.u_slot_b.prefix_held[24]/CLK; 29 of 1613 pins over
    OPEN  electrical   slew/func/SS: 33 pins over; worst u_feeder_3.sample_i[5]/SE 340.3 ps (at most 320)
    OPEN  record       no row for the top in runs/signoff.csv

DRC took 1,777 s on 129 of 644 windows with no marker outside the 16 stock classes, LVS
traced every net, ``levels`` found the tile's own passing run on the same GDS, and the
mutants passed (27 of 30 and 17 of 20). Power on the workload is 69.2 mW, with the
top's standard cells at 1,826.9 um2.
The netlist now reads, so equivalence, RTL, structure, crossings and gate simulation
pass, with every net annotated. Static drop is 0.94% on VDD and 0.85% on VSS (limit
2.0%), with each tile loaded by the 2.09 mW of its own run.

Flat timing (``make flat-timing``, 3.5 minutes for the four sessions):

==========================  ========  ========  =========  =========
Figure                      func SS   func FF   shift SS   shift FF
==========================  ========  ========  =========  =========
Setup WNS (ps)              +0.5      +298.7    +644.2     +773.4
Hold WNS (ps)               +17.9     -7.0      +17.9      -7.0
Hold inside the tiles (ps)  +32.0     +8.8      +32.0      +8.8
``clk_core`` insertion      481.5     290.3     481.5      290.3
``clk_core`` skew           104.5     61.2      104.5      61.2
``clk_csr`` insertion       133.3     75.8      133.3      75.8
==========================  ========  ========  =========  =========

Insertion and skew are late arrivals with the 5% derate. The latest pin is
``u_table_2.wdata_held[3]``, the earliest ``u_dwa.u_slot_a.lane_start[15]``. The hold
misses are all scan-in paths into ``u_table_engine`` registers, whose gate is among
the latest groups. Inside the tiles, hold in flat timing equals the tile's own run.

Output-port registers, launch clock insertion in ps (``make port-insertion``; every
port in ``006_port_insertion.csv``)::

    group        ports registers    ss min   ss max    ff min   ff max
    cell_code     2176      2176     397.4    438.6     240.7    274.4
    csr_ack          1         1     124.7    124.7      70.1     70.1
    csr_error        1         1     132.9    132.9      75.4     75.4
    csr_rdata       32        32     132.1    133.2      74.2     75.6
    scan_out         9         9     133.0    460.4      75.5    278.9

The scan shift simulation on the final netlists passes at both levels (tile 8 chains,
2,061 flops; top 9 chains, 18,101 flops, about 6 minutes), and the SLVT share is 0%.

============================  =============  =============
Figure                        First run      Second run
============================  =============  =============
Setup at SS, sign-off         -11.9 ps       +0.5 ps
Hold at FF, sign-off          -0.4 ps        -7.0 ps
Clock-pin slew at TT          73.4 ps        74.1 ps
Pins over the slew limit      36             33
Netlist readable              no             yes
Flat skew at SS               103.5 ps       104.5 ps
Flat hold at FF               -7.2 ps        -7.0 ps
============================  =============  =============

The bench and mutant steps of this run, and of the tile's rerun on the same commit,
read a working copy of ``tb/tieke_dcg_tb.sv`` and ``tests/cases/sector_cases.hex`` that
was being extended at the time with a count sweep, 593 sector cases near the products
with T and a read of ``TABLE_RDATA_HI`` after a register-port reset. Those additions
land in the next commit, where a run of lock, design, bench and coverage passes on
them.

What stays open and why:

- The slew misses are on the scan enable tree. The stock repair after global routing
  runs inside the hook that holds ``scan_enable`` at 0, so repair_design skips that
  net. The repair has to move out of the stock stage.
- The clock slew misses are on the DWA prefix gates' trees, whose 56 registers span
  138 um. Buffers along the leaf wires are needed, since the clustering options do not
  reach these trees.
- Skew and the hold misses come from the same late group (the tables' command and
  engine registers). The trim only delays early groups and cannot pull it in.

.. image:: 006_top_route.png
