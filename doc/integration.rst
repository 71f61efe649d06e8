Tieke-DCG integration notes
===========================

``tieke_dcg`` is delivered as one hard block. Every cycle of ``clk_core`` (833.3 ps,
1.2 GHz, in Release 2.0) it takes eight I/Q samples on its west edge and drives the 2,176
cell-code lines of the DAC array from its east edge. A register port on ``clk_csr``
(4.0 ns) sits on the north edge. The function is described in ``spec.rst`` and the ports
and registers in ``interface.rst``. Every figure here names its run record in ``runs/``
and the commit of the layout it was measured on. Where a figure does not exist yet, we
say so.

Release 2.0 is commit f43c14a, the 1.2 GHz grade: the layout of runs/031, which the
release build of runs/032 rebuilt from a clean checkout. Its hand-off views come from
that build (``make views``, ``build/views``). Release 1.4 is commit 89b297a, the 1.125 GHz part: the 1.3 tile with the 1.3
top changed in its metal layers (runs/028), rebuilt byte for byte from a clean checkout
and released in runs/029, with its hand-off views from the ECO database. Release 1.3 is
commit 9107135 (runs/026), 1.2 is commit cba48e1 (runs/022), 1.1 is commit a9ff2b9
(runs/014) and 1.0 is commit 1c96e4d (runs/010). Figures of earlier releases are named
as such.

Release 2.0
-----------

Release 2.0 drops into the slot of 1.4 with ``clk_core`` at 833.3 ps and nothing else
changed that the SoC sees: the same outline, pins and pin order (``make pin-check``
against 1.0), ports, port budgets in picoseconds and register map. The latency is 15
cycles in both grades, 12.5 ns at 1.2 GHz against 13.3 ns at 1.125 GHz. ``INFO`` reads
0xDC600F50 in both, so software cannot tell the grades apart by their registers; the
grade is a part number of the SoC. A table access through the register port takes one
``clk_core`` cycle more than in 1.4, and register accesses have no fixed latency in
either grade.

The locked four-state testbench runs on its own clock of 888.8 ps. It checks that no
control output is unknown after reset, which does not depend on the period, and it runs
on the 2.0 RTL and on the 2.0 netlists (runs/031).

Boundary against 1.4
~~~~~~~~~~~~~~~~~~~~

``make view-compare-1.4`` compares the top's Liberty views of runs/031 with those of the
1.4 release build (``build/view_compare/``). At SS, in ps (change min, mean, max by pin):

=====================  ==========================  ======================  ======================
Figure                 Ports                       1.4                     2.0
=====================  ==========================  ======================  ======================
Clock to output        ``cell_code``               528.9 to 589.3          542.2 to 596.4
Clock to output        ``csr_ack``                 316.7                   258.1
Clock to output        ``csr_error``               378.8                   292.0
Clock to output        ``csr_rdata``               244.2 to 263.4          245.1 to 261.3
Setup requirement      ``iq_i``                    -149.9 to 2.8           -153.4 to -99.9
Setup requirement      ``iq_q``                    -155.0 to -38.4         -176.3 to -108.2
Setup requirement      ``csr_req``                 333.5                   115.5
Hold requirement       ``iq_i``                    62.5 to 196.3           142.6 to 201.0
Hold requirement       ``iq_q``                    109.7 to 203.2          152.4 to 226.6
Hold requirement       ``csr_req``                 -76.1                   37.8
Clock tree path, max   ``clk_core``                186.4                   194.3
Clock tree path, min   ``clk_core``                301.8                   161.4
=====================  ==========================  ======================  ======================

The ``cell_code`` clock to output moves by -28.0 to +56.4 ps by pin (+4.3 ps on average),
most in lane 6 (+30.9 ps on average), against the 311 ps output budget that the SDC
counts from the mean clock arrival. The I/Q inputs need less setup than in 1.4 and more
hold. The 2.0 top has 293 hold buffers on input paths after one ECO round, where the 1.3
base of 1.4 had two rounds and 2,144 hold cells in all. Every input and output meets its port
budget in sign-off. The shortest clock tree path of the clock port is 161.4 ps, to the
top's earliest register; it is not the insertion that the tiles see.

Insertion at the output-port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make port-insertion`` on runs/031, in ps:

==============  =====  =========  ==============  ==============
Group           Ports  Registers  SS               FF
==============  =====  =========  ==============  ==============
``cell_code``    2176       2176  380.7 to 417.3  211.4 to 235.8
``csr_ack``         1          1  118.4           64.6
``csr_error``       1          3  116.7 to 124.1  63.7 to 68.2
``csr_rdata``      32         32  124.0 to 125.0  68.1 to 68.9
``scan_out``        9          9  110.2 to 392.9  61.1 to 229.6
==============  =====  =========  ==============  ==============

1.4 gave 377.1 to 405.3 ps (SS) and 211.9 to 230.9 ps (FF) for ``cell_code``. Insertion
from the pin to every flop and SRAM is at most 434.6 ps at SS and 245.2 ps at FF, skew
76.2 and 45.1 ps, all in flat timing.

Power at 1.2 GHz
~~~~~~~~~~~~~~~~

Sign-off counts 139.60 mW for the block over the workload's streaming window (at most
143.2 mW), with each tile at 12.622 mW on its own workload (at most 13.0 mW). The
tiles draw 100.98 mW, the SRAMs 27.34 mW by their Liberty (typical only, so an
estimate), and the top's own cells 11.27 mW (runs/031). 1.4 drew 131.33 mW at 1.125 GHz.
Static IR drop is 1.10% on VDD and 1.23% on VSS at the top (at most 2%) and 0.45% in
the tile (at most 1%).

Release 1.4
-----------

Release 1.4 fixes the register port's reset. A request that the initiator holds high
through ``rst_csr_n`` is answered once with ``csr_error`` and no effect, instead of being
performed again, and ``csr_req`` may be at either level during the reset
(``interface.rst``, "Register-port reset"). ``INFO`` reads 0xDC600F50 (``REVISION`` 2).
Nothing else in the register map, the datapath, the latency, the ports, the pins or the
port budgets changes, and the tile is 1.3's.

The change uses spare cells of the 1.3 top and no new cell, so the base masks are reused.
No cell was added, removed, resized or moved (sign-off ``frozen`` with ``base_layers``).
The masks to make again are those of the layers that differ between the 1.3 and 1.4 GDS
(``make mask-report``, runs/028):

=======  ======  ==================  ========
Layer    GDS     Area changed (um2)  Polygons
=======  ======  ==================  ========
M1       19/0    0.006               34
V1       21/0    0.055               171
M2       20/0    2.201               295
V2       25/0    0.146               451
M3       30/0    4.628               241
V3       35/0    0.030               69
M4       40/0    0.629               32
=======  ======  ==================  ========

M1 changes only where a new via lands on a cell pin. M5 to M9, V4 to V9 and every base
layer are unchanged.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change uses 15 of the 26 cells of the register-port island, two of the ``lane1feed``
island (an AND2 and its tie-high cell) and one each of ``lane0feed`` and ``lane0dwa`` (``make spare-report-eco``). The
other 14 islands are untouched.

=============  ==============================================  =============================================
Island         Used                                            Left
=============  ==============================================  =============================================
``port``       ``clk_csr`` flop pair with its reset gates and  ``clk_core`` flop pair with its reset gates and
               clock gate, 2 NAND2, 2 NOR2, 2 AND2, OAI21,     clock gate, XOR2, buffer, two hold delay
               AO22, 2 inverters                               cells, tie cells
``lane1feed``  1 AND2, and its tie-high cell as the tie of a   every other cell; the tie-high cell still
               read-data gate                                  ties the island's own inputs
``lane0feed``  1 NAND2 (``csr_error``)                         every other cell
``lane0dwa``   1 AO22 (the core half's answer gate)            every other cell
=============  ==============================================  =============================================

The next fix at the register port has the ``clk_core`` pair, an XOR2, a buffer and the
delay cells of the island, and 11 free logic cells of ``lane0feed``, 17 um away.

Register port after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``spare_port_csr_flop_0`` is the flag ``seen_low`` and ``spare_port_csr_flop_1`` is
``reset_held``. Both stay at their places on chain 8 with their scan inputs, scan enable
and clock, so the chains and their lengths are 1.3's. The core half of the bridge keeps
its last answer (read data and error flag) through ``rst_csr_n``, so that an answer that
the ``clk_csr`` half takes during its reset synchronizer's delay carries its data; its
answer clock gate is the only gate of the block that stays closed in reset. ``seen_low`` is the last register of
chain 8, so ``scan_out[8]`` follows the flag in functional operation (it is undefined
there, as before). Neither register has a reset term: at power-up the flag is unknown
until ``csr_req`` is low at a ``clk_csr`` edge, and a request held high through the
power-up reset is performed once or refused, never performed twice.

Boundary against 1.3
~~~~~~~~~~~~~~~~~~~~

The 1.4 views were compared with 1.3's (``make eco-view-compare``, runs/028). Four pins
moved by more than 1.1 ps:

==============================  =========  =========
Figure (ps)                     SS         FF
==============================  =========  =========
``csr_error`` clock to output   +129.2     +15.4
``csr_ack`` clock to output     +59.1      +22.7
``scan_out[8]`` clock to        +46.8      +19.7
output (``clk_csr``)
``csr_req`` setup               +27.0      +11.1
``csr_req`` hold                -10.4      -3.9
==============================  =========  =========

``csr_error`` passes two more gates, one of them 17 um away, and ``csr_ack``,
``csr_req`` and ``scan_out[8]``'s last register drive new gate inputs. All stay inside
their budgets (2.0 ns for ``csr_*``, 400 ps for ``scan_out``). Insertion, skew, clock-pin
slew and flat timing are those of 1.3.

Release 1.2
-----------

Release 1.2 adds the DWA bypass (``CTRL.DWA_OFF``) and the register map's revision
(``INFO.REVISION``), made as an ECO on the routed 1.1 top (``interface.rst`` and
``spec.rst``, "DWA bypass"). No 1.1 cell moved, and the outline, pins, pin order, tiles,
SRAMs and port budgets are those of 1.1. Release 1.2 is commit cba48e1. The ECO's
figures below come from the release build of runs/022 (``make signoff`` in one piece from
a clean checkout), signed off as ``tieke_dcg_eco1`` and passing the release bars, and
equal those of the development build (runs/018) and of runs/021.

The register map changes in two fields. Software tells the maps apart by
``INFO.REVISION``:

==================  ================================  ===========================
Field               1.0 and 1.1                       1.2
==================  ================================  ===========================
``CTRL`` bit 1      reads 0, writes ignored           ``DWA_OFF``, reset 0
``INFO`` bits 7:5   0 (``INFO`` reads 0xDC600F10)     1 (``INFO`` reads 0xDC600F30)
==================  ================================  ===========================

A 1.1 driver that writes ``CTRL`` with bit 1 clear keeps rotation on in 1.2.

Release 1.3
-----------

Release 1.3 carries the 1.2 function in ``rtl/`` and lays both levels out again with
spare-cell islands, so that the next fix can be made in the metal layers alone. Its
function, register map (``INFO.REVISION`` still reads 1), ports, pins, outlines, macro
placement, port budgets and latency are those of 1.2. The layouts are new, so every
timing, insertion and power figure below is measured on them.

Spare islands
-------------

Every island holds a register pair of one clock domain (two ``SDFHx1_ASAP7_75t_L``, each
with an ``AND2x2`` reset gate on D, and one ``ICGx1_ASAP7_75t_L``), nine free logic gates
(``NAND2x1``, ``NOR2x1``, ``AND2x2``, two each, ``OAI21x1``, ``AO22x1``, ``XOR2x1``), two
``INVx2``, a ``BUFx4f``, two hold delay cells (``HB2xp67``, ``HB4xp67``) and a ``TIEHIx1``
and ``TIELOx1``, all LVT (``spec.rst``, "Spare cells"). Every cell is named
``spare_<island>_<kind>_<index>`` (``spare_<island>_<domain>_<kind>_<index>`` for the pair)
and is fixed in place. The NAND2 inputs are on the island's tie-high net and all other
free inputs on its tie-low net; outputs are open.

In the tile, six islands lie on a grid of 3 by 2 (``make spare-report`` on the final
database of runs/023; centres in um from the tile's lower left corner). The farthest of
the 2,076 registers and clock gates is 26.5 um from an island. The spare flops' places
count from the tile's ``scan_in`` pin, and each tile chain is 259 flops long (chain 7: 260).

===========  ============  ========  ===========================
Island       Centre        Domain    Flops 0 and 1: chain, place
===========  ============  ========  ===========================
westsouth    13.82, 12.02  clk_core  1: 221, 0: 174
westnorth    15.82, 32.13  clk_core  1: 89, 1: 86
centresouth  46.09, 13.37  clk_core  3: 194, 3: 190
centrenorth  46.12, 31.59  clk_core  3: 50, 3: 49
eastsouth    75.49, 11.07  clk_core  6: 195, 6: 191
eastnorth    75.65, 32.27  clk_core  6: 68, 6: 67
===========  ============  ========  ===========================

At the top, eighteen islands lie in the west strip between the SRAMs and the tiles
(centres in um from the die's lower left corner, from the placed database of runs/024,
where the spares are fixed; runs/025 is routed from that placement). The register port island holds a ``clk_core`` pair (reset
by ``rst_csr_n`` synchronized into ``clk_core``, as the core half of the bridge is) and a
``clk_csr`` pair. The farthest ``clk_core`` register is 28.6 um from a ``clk_core`` island,
and the farthest ``clk_csr`` register 15.6 um from the port island. Places on chains 0
to 7 count the top registers after the eight tile segments, and on chain 8 from
``scan_in[8]``.

=========  =============  =================  =====================================
Island     Centre         Domains            Flops 0 and 1: chain, place
=========  =============  =================  =====================================
port       22.27, 443.34  clk_core, clk_csr  core 0: 100, 1: 100; csr 8: 82, 8: 81
pointer    30.62, 242.87  clk_core           5: 41, 6: 41
lane0feed  25.97, 430.92  clk_core           6: 101, 0: 90
lane0dwa   22.87, 400.81  clk_core           5: 101, 7: 100
lane1feed  26.38, 378.00  clk_core           1: 110, 5: 111
lane1dwa   27.38, 348.03  clk_core           4: 110, 5: 110
lane2feed  27.49, 315.23  clk_core           1: 53, 6: 52
lane2dwa   27.81, 310.90  clk_core           0: 53, 5: 52
lane3feed  23.95, 262.71  clk_core           1: 42, 3: 42
lane3dwa   27.35, 256.09  clk_core           0: 148, 3: 148
lane4feed  22.98, 206.82  clk_core           1: 159, 7: 158
lane4dwa   27.81, 168.34  clk_core           6: 16, 7: 16
lane5feed  23.03, 152.42  clk_core           7: 170, 1: 16
lane5dwa   27.62, 120.02  clk_core           0: 171, 1: 171
lane6feed  27.46, 98.82   clk_core           5: 6, 1: 184
lane6dwa   24.03, 77.09   clk_core           2: 184, 5: 185
lane7feed  26.49, 42.25   clk_core           6: 1, 7: 1
lane7dwa   25.95, 15.12   clk_core           0: 1, 1: 1
=========  =============  =================  =====================================

A metal-only change uses the spares as follows:

- Logic. Take a free gate's inputs off the tie net and its output onto the new load.
- A register. Connect the free (tied-low) input of the flop's reset gate to the new D
  function, so D stays the AND of it and the domain's reset, and take the flop's QN (the
  kit's scan flops have no Q, so the stored value is inverted there). OR the register's
  load condition into the clock gate's enable, which is the domain's in-reset signal
  today, with a free NOR2 and inverter of the island. The flop stays on its scan chain,
  so the chain lengths do not change.
- Hold repair. Wire a delay cell or the buffer into the path, and route the changed nets
  with the splice route of ``flow/eco/`` (``flow/eco/README.md``), which keeps every
  other wire. A threshold swap changes the base layers, so it is not an option.

An island serves a change that needs few cells near one place. The 112 force gates of
the 1.2 change, spread over all start registers, would need more than the islands hold.

Block at its boundary
---------------------

The die is 130.464 x 455.760 um, and the top logic fills an 18.6 um band between the
SRAMs and the tiles (runs/003, 4548dbc, unchanged in the routed layout of runs/006,
eef68ca). The eight tiles (``dcg_tile``, 87.972 x 45.066 um in the LEF of runs/004,
b2a50f5) form one column on the east side with tile 0 at the north. The eight table
SRAMs (``fakeram_256x64``, 16.720 x 42.000 um) sit against the west core edge, each
centred beside its tile. A 5.3 um strip east of the tiles holds the cell-code port
buffers. The lower left corners in the final layout of runs/006 (eef68ca), which every later
layout keeps (1.0 and 1.1 have the same macro placement lines in their final DEF), are, in um:

====  ============  ===============  ===========  =====================  ===============  ===========
Lane  Tile          Tile corner      Orientation  SRAM                   SRAM corner      Orientation
====  ============  ===============  ===========  =====================  ===============  ===========
0     ``u_tile_0``  37.152, 399.600  R0           ``u_table_0.u_ram``    1.080, 401.088   MY
1     ``u_tile_1``  37.152, 343.440  R0           ``u_table_1.u_ram``    1.080, 344.928   MY
2     ``u_tile_2``  37.152, 287.280  R0           ``u_table_2.u_ram``    1.080, 288.768   MY
3     ``u_tile_3``  37.152, 231.120  R0           ``u_table_3.u_ram``    1.080, 232.608   MY
4     ``u_tile_4``  37.152, 174.960  R0           ``u_table_4.u_ram``    1.080, 176.448   MY
5     ``u_tile_5``  37.152, 118.800  R0           ``u_table_5.u_ram``    1.080, 120.288   MY
6     ``u_tile_6``  37.152, 62.640   R0           ``u_table_6.u_ram``    1.080, 64.128    MY
7     ``u_tile_7``  37.152, 6.480    R0           ``u_table_7.u_ram``    1.080, 7.968     MY
====  ============  ===============  ===========  =====================  ===============  ===========

The ports are listed by group below, with the budgets of
``constraints/tieke_dcg/func.sdc``. A budget of "0 to 400 ps" is a minimum delay of 0 and
a maximum of 400 ps outside the block (see `Port budgets`_).

=========================================================  =====  =============  =====  ============  ==============================
Ports                                                      Dir    Width          Edge   Clock         Budget outside the block
=========================================================  =====  =============  =====  ============  ==============================
``clk_core``                                               in     1              west                 period 833.3 ps (1.4: 888.8 ps)
``clk_csr``                                                in     1              north                period 4.0 ns, asynchronous
``iq_i``, ``iq_q``                                         in     128 each       west   ``clk_core``  input, 0 to 400 ps
``cell_code``                                              out    2176           east   ``clk_core``  output, 0 to 311 ps
``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``    in     1, 1, 4, 32    north  ``clk_csr``   input, 0 to 2.0 ns
``csr_ack``, ``csr_error``, ``csr_rdata``                  out    1, 1, 32       north  ``clk_csr``   output, 0 to 2.0 ns
``rst_core_n``, ``rst_csr_n``                              in     1 each         north  asynchronous  none (see `Reset`_)
``scan_mode``                                              in     1              north  static        held at 0 or 1
``scan_enable``                                            in     1              north  ``clk_core``  held at 0 (func) or 1 (shift)
``scan_in[7:0]``                                           in     8              north  ``clk_core``  input, 0 to 400 ps
``scan_in[8]``                                             in     1              north  ``clk_csr``   input, 0 to 2.0 ns
``scan_out[7:0]``                                          out    8              south  ``clk_core``  output, 0 to 400 ps
``scan_out[8]``                                            out    1              south  ``clk_csr``   output, 0 to 2.0 ns
``VDD``, ``VSS``                                           inout  6 straps each  M9                   see `Power and supply`_
=========================================================  =====  =============  =====  ============  ==============================

Pin sides and order
-------------------

Signal pins are 0.240 x 0.024 um on M4 at the east and west edges and 0.024 x 0.240 um on
M5 at the north and south edges. Positions below are pin centres in the abstract LEF of
runs/006 (eef68ca), written by ``make views``.

- East. ``cell_code`` runs in index order from north to south, which is the DAC array's
  cell order, from ``cell_code[0]`` at y = 443.676 um to ``cell_code[2175]`` at
  y = 7.500 um. Each pin is level with the tile pin that drives it, so lane l occupies
  the height of tile l.
- West. The 32 sample pins of a lane lie beside the north half of its tile, from south to
  north ``iq_q[16l]`` to ``iq_q[16l+15]`` and then ``iq_i[16l]`` to ``iq_i[16l+15]``.
  ``clk_core`` is at mid height (y = 227.868 um).
- North. From x = 2.076 to 36.156 um, west to east: ``clk_csr``, ``rst_csr_n``,
  ``csr_req``, ``csr_write``, ``csr_addr[0]`` to ``[3]``, ``csr_wdata[0]`` to ``[31]``,
  ``csr_ack``, ``csr_error``, ``csr_rdata[0]`` to ``[31]``, ``scan_in[8]``,
  ``rst_core_n``, ``scan_mode`` and ``scan_enable``. ``scan_in[0]`` to ``scan_in[7]`` lie
  further east (x = 42.636 to 119.628 um), each straight above its input on tile 0.
- South. ``scan_out[0]`` to ``scan_out[8]``, west to east from x = 2.076 to 36.156 um.
- Supplies. Six VDD and six VSS straps on M9, described under `Power and supply`_.

====  ==================  =======================  ========================  ==================
Lane  ``cell_code`` bits  East edge, y (um)        ``iq_q``, ``iq_i`` bits   West edge, y (um)
====  ==================  =======================  ========================  ==================
0     0 to 271            443.676 down to 400.620  0 to 15                   423.132 to 443.676
1     272 to 543          387.516 down to 344.460  16 to 31                  366.972 to 387.516
2     544 to 815          331.356 down to 288.300  32 to 47                  310.812 to 331.356
3     816 to 1087         275.196 down to 232.140  48 to 63                  254.652 to 275.196
4     1088 to 1359        219.036 down to 175.980  64 to 79                  198.492 to 219.036
5     1360 to 1631        162.876 down to 119.820  80 to 95                  142.332 to 162.876
6     1632 to 1903        106.716 down to 63.660   96 to 111                 86.172 to 106.716
7     1904 to 2175        50.556 down to 7.500     112 to 127                30.012 to 50.556
====  ==================  =======================  ========================  ==================

Clock insertion
---------------

The interpolator and the DAC array balance their clocks to the block's insertion delay.
All figures are late arrivals with the 5% derate, from flat timing across both levels on
the final netlists and SPEF. Over every ``clk_core`` register and SRAM the insertion is
375.5 to 440.6 ps at SS and 213.1 to 259.9 ps at FF, a skew of 65.1 ps at SS and
46.8 ps at FF against the 100 ps limit (runs/013 and the release run runs/014, a9ff2b9).
In 1.0 it was 437.1 to 491.8 ps at SS and 263.7 to 310.0 ps at FF (runs/009). There are
no TT figures, because flat timing runs at SS and FF only.

1.1 lands earlier because its top no longer delays the tiles to its own registers: the
``cell_code`` registers by 36.4 ps at SS and 45.8 ps at FF on average, and the top's own
``clk_core`` registers by about 51 ps at SS and 46 ps at FF (mean late arrival over their
1,533 clock pins in flat timing, 458.0 to 406.7 ps at SS and 287.4 to 241.4 ps at FF,
from the 1.0 rebuild of runs/011 to runs/014). A delay at the clock pin
cannot restore 1.0's figures at both corners and at both kinds of register at once (see
`Changes at the boundary since 1.0`_), so none was added.

The table below is the output of ``scripts/port_summary.py`` on the committed table of
run 025 (``runs/025_port_insertion.csv``, the 1.3 top). It is replaced as a whole by the
output of ``make port-summary`` (``build/flat_timing/port_summary.rst``) once a later
port-insertion run is accepted. The tables of 1.1 and 1.0 are
``runs/013_port_insertion.csv`` (reproduced byte for byte by the release run of a9ff2b9)
and ``runs/009_port_insertion.csv``.

.. PORT SUMMARY BEGIN. Replace up to PORT SUMMARY END with a new port_summary.rst.

.. Written by scripts/port_summary.py. Regenerate it instead of editing it.

Late clock insertion at the register that launches each output port, in ps, from
``runs/025_port_insertion.csv`` (commit ``449d430``). Lane l holds ``cell_code`` bits
272l to 272l+271.

==================  =====  =========  =================  ======  ======  =======  ======  ======  =======
Group               Ports  Registers  Clock              SS min  SS max  SS mean  FF min  FF max  FF mean
==================  =====  =========  =================  ======  ======  =======  ======  ======  =======
cell_code            2176       2176  clk_core            377.1   405.3    393.9   211.9   230.9    219.2
csr_ack                 1          1  clk_csr             116.7   116.7    116.7    63.8    63.8     63.8
csr_error               1          1  clk_csr             124.3   124.3    124.3    68.6    68.6     68.6
csr_rdata              32         32  clk_csr             123.9   126.4    125.2    68.2    69.7     68.9
scan_out                9          9  clk_core, clk_csr   110.7   382.9    350.5    61.5   229.6    209.3
scan_out, clk_core      8          8  clk_core            374.9   382.9    380.5   223.6   229.6    227.8
scan_out, clk_csr       1          1  clk_csr             110.7   110.7    110.7    61.5    61.5     61.5
cell_code, lane 0     272        272  clk_core            397.0   405.3    402.3   224.9   230.9    228.2
cell_code, lane 1     272        272  clk_core            387.8   396.1    393.1   216.0   222.0    219.3
cell_code, lane 2     272        272  clk_core            393.7   401.9    399.0   214.3   220.3    217.5
cell_code, lane 3     272        272  clk_core            395.3   403.6    400.6   215.9   221.9    219.2
cell_code, lane 4     272        272  clk_core            391.0   399.3    396.3   217.3   223.3    220.5
cell_code, lane 5     272        272  clk_core            385.7   394.0    391.0   212.3   218.3    215.5
cell_code, lane 6     272        272  clk_core            377.1   385.3    382.4   211.9   217.9    215.1
cell_code, lane 7     272        272  clk_core            380.7   389.0    386.0   215.3   221.3    218.6
==================  =====  =========  =================  ======  ======  =======  ======  ======  =======

.. PORT SUMMARY END

The early figures of every port are in the same CSV (``ss_early_ps``, ``ff_early_ps``).
Note that the input ports have no launching register inside the block, so they do not
appear in this table.

In the 1.3 development build (runs/025) the insertion over every ``clk_core`` register
and SRAM is 339.7 to 431.0 ps at SS and 198.3 to 243.8 ps at FF, a skew of 91.3 and
45.5 ps. The earliest register at SS is a top register of the DWA's slot a
(``u_dwa.u_slot_a.lane_start[33]``) and the latest a tile's spare register.

Port budgets
------------

Budgets count from the mean clock arrival at the top's own ``clk_core`` registers (the
tiles' and the SRAMs' excluded), because the neighbours balance to our insertion delay.
The SDCs find it with ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, which
takes the register nearest the mean as the reference. In sign-off's sessions of 1.1, one
corner each, that is ``u_dwa.u_slot_a.prefix_held[10]`` at SS and
``u_bridge_core.acknowledge_rdata[5]`` at FF, whose late arrivals in flat timing are
405.9 and 241.3 ps (runs/014). In 1.0 they were ``u_dwa.u_slot_b.prefix_held[48]`` and
``u_dwa.u_slot_a.prefix_held[42]``, at 449.8 and 292.0 ps in flat timing of the same
layout (the 1.0 rebuild of runs/011). Hold at every I/Q input passes in sign-off and in
flat timing at FF in both modes (runs/013, runs/014).

The SoC must meet the following, with the maximum at SS and the minimum at FF:

- At an input, data must reach the pin at least 0 ps and at most the maximum of the
  budget after the clock edge at the reference arrival (400 ps for ``iq_i``, ``iq_q`` and
  ``scan_in[7:0]``, 2.0 ns for the ``csr_*`` inputs and ``scan_in[8]``).
- At an output, the path from the pin to the SoC's capture register, setup included, can
  take at most 311 ps (``cell_code``), 400 ps (``scan_out[7:0]``) or 2.0 ns (``csr_*``
  outputs, ``scan_out[8]``), measured to the next edge at the reference arrival. The
  capture register's hold requirement at the pin must not exceed 0 ps.
- The resets have no budget at the pin. Inside, each is bounded at one core period (833.3 ps) to the first
  stage of its synchronizers, with no hold check.
- In ``shift`` both clocks run at 10 ns and the port budgets are the same
  (``constraints/tieke_dcg/shift.sdc``).

The block was timed with the following drivers, loads and margins (``func.sdc``,
``shift.sdc`` and ``signoff/tieke_dcg.toml``). An SoC driver weaker than the one assumed,
or a heavier load, must be timed again with the block's Liberty.

========================  ==============================================================
Item                      Value
========================  ==============================================================
Driver at every input     ``BUFx4f_ASAP7_75t_R``
Load at every output      10 fF
Clock uncertainty         27 ps setup, 8 ps hold, both clocks, both modes
On-chip variation         5% on cells and nets, 10% on the SRAM, whose view is typical only
Corners                   setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C)
========================  ==============================================================

Reset
-----

Both resets are asynchronous and low-active, and both clocks must run while either is
asserted. Each reset is synchronized inside the block for every domain that it resets.

- Start ``clk_core`` and ``clk_csr``.
- Assert ``rst_core_n`` for at least 8 ``clk_core`` cycles, and ``rst_csr_n`` for at least
  6 ``clk_csr`` cycles and at least 8 ``clk_core`` cycles. The two may overlap in any way.
- Release both. ``spec.rst`` places no order on the releases. The first register access may
  start in the first ``clk_csr`` cycle after ``rst_csr_n`` rises, but an access that
  arrives while the core domain is still in reset, including its synchronizer cycles
  after ``rst_core_n`` rises, ends with ``csr_error``. The SoC should therefore release
  ``rst_core_n`` first, or its software should repeat a first access that ends with
  ``csr_error``.
- The block leaves reset muted, with ``CTRL.MUTE`` and ``STATUS.MUTED`` set, the muted
  code on every lane (lane bit 268 set, all others clear) and the DWA pointers at zero.
- Write the tables while muted, then clear ``CTRL.MUTE``. Reset does not clear the
  tables, and a live sample can address any of the 256 words, so every word must be
  written before the first unmute.

A ``rst_core_n`` that arrives during a table write leaves the addressed word undefined in
every copy, and that word must be written again.

Register port
-------------

The register port is a four-phase request/acknowledge handshake in ``clk_csr``. The
protocol, the register map and every refused access are given in ``interface.rst`` and
are not repeated here.

Test
----

``scan_mode`` is a static input, 0 in functional operation and 1 through scan shift and
capture. It also holds the SRAM chip and write enables off, so test never writes a table.
``scan_enable`` selects shift and is the test enable of every clock gate. Shift runs at
100 MHz, with both clocks at 10 ns in ``shift.sdc``. Only ``func`` and ``shift`` are timed,
and no SDC covers capture. After a test every register holds pattern data, and the table
engine may still hold a pattern's write command. Assert both resets for their minimum
lengths while ``scan_mode`` is still 1, and lower ``scan_mode`` before releasing them. The
tables then keep their contents through the test.

Chains 0 to 7 enter tile 0 from the north, pass through tiles 0 to 7 in order and then
through the top's ``clk_core`` registers, and leave at the south edge. Chain 8 holds the
80 ``clk_csr`` registers, so no chain crosses domains. The tile segments are 257 or 258
flops (runs/004, b2a50f5). The top registers come from the chain check on the final
database, and the lengths and inversions from ``make scan-shift-top`` on the final
netlists (runs/006, eef68ca). Run 007 reorders the top registers within each chain by
clock group and keeps every chain's members, and ``make scan-shift-top`` passes on its
final netlists. 1.1 keeps every chain: ``make scan-shift-top`` on the release build of
a9ff2b9 gives the lengths and inversions below, as on 1.0's (runs/014). An inverted chain
delivers the complement of the data shifted in.

=====  ========  =============  =============  ======  =======  ===============================
Chain  Clock     Tile segments  Top registers  Length  Inverts  Ports
=====  ========  =============  =============  ======  =======  ===============================
0      clk_core  8 x 257        192            2,248   no       ``scan_in[0]``, ``scan_out[0]``
1      clk_core  8 x 258        192            2,256   no       ``scan_in[1]``, ``scan_out[1]``
2      clk_core  8 x 257        192            2,248   no       ``scan_in[2]``, ``scan_out[2]``
3      clk_core  8 x 258        192            2,256   no       ``scan_in[3]``, ``scan_out[3]``
4      clk_core  8 x 258        192            2,256   no       ``scan_in[4]``, ``scan_out[4]``
5      clk_core  8 x 257        191            2,247   yes      ``scan_in[5]``, ``scan_out[5]``
6      clk_core  8 x 258        191            2,255   yes      ``scan_in[6]``, ``scan_out[6]``
7      clk_core  8 x 258        191            2,255   yes      ``scan_in[7]``, ``scan_out[7]``
8      clk_csr   none           80             80      no       ``scan_in[8]``, ``scan_out[8]``
Total                                          18,101
=====  ========  =============  =============  ======  =======  ===============================

1.2 adds thirteen ``clk_core`` registers to two chains (runs/018). The flags of edges 0
to 11 follow ``u_feeder_3.sample_run`` on chain 4, which becomes 2,268 flops long, and
``CTRL.DWA_OFF`` follows ``u_mute_control.muted`` on chain 6, which becomes 2,256 long and
no longer inverts. The other chains are as in 1.1, 18,114 flops in all, and ``make
scan-shift-top`` passes on the ECO's final netlist.

1.3 puts every spare flop on the chain of its neighbours, so the chains are new
(runs/024 and runs/025, ``make scan-shift-top`` on the final netlists; the tile segments are 259 flops,
chain 7's 260, with their spares, runs/023):

=====  ========  ======  =======
Chain  Clock     Length  Inverts
=====  ========  ======  =======
0      clk_core  2,270   no
1      clk_core  2,270   no
2      clk_core  2,270   no
3      clk_core  2,270   no
4      clk_core  2,270   no
5      clk_core  2,270   no
6      clk_core  2,269   yes
7      clk_core  2,277   yes
8      clk_csr   82      no
Total            18,248
=====  ========  ======  =======

Shift timing on the flat netlists is +625.1 ps of setup at SS and +8.1 ps of hold at FF
in 1.1 (runs/014, a9ff2b9; +624.7 and +0.5 ps in 1.0), +617.9 and +9.7 ps in the 1.3
development build (runs/025; the hold figure is a scan path inside each tile), and +611.3
and +9.7 ps in 1.4 (runs/029, 89b297a; the setup figure is the crossing from
``u_bridge_core.acknowledge_level`` to the ``clk_csr`` synchronizer, 6.6 ps under 1.3's on
the same path). No test
patterns or fault coverage figures exist yet.

Power and supply
----------------

=============================================  ===============================  =============================
Figure                                         Value                            Source
=============================================  ===============================  =============================
Power while streaming, whole block, at TT      131.0 mW (1.0: 147.0 mW)         runs/013, runs/014; runs/011
Power of one tile, full-rate workload          11.83 mW (1.0: 13.52 mW)         runs/012, runs/014
Power of one SRAM, from its Liberty            3.20 to 3.38 mW                  runs/013
Mean current per rail (131 mW at 0.7 V)        about 187 mA                     runs/013, runs/014
Static drop, top grid (share 2.0%)             1.03% VDD, 1.15% VSS             runs/013, runs/014
Static drop, tile (share 1.0%)                 0.38% VDD, 0.41% VSS             runs/012, runs/014
Dynamic drop, peak current, electromigration   not analysed
=============================================  ===============================  =============================

The block's figure counts every tile at the power of its own bench, which streams at full
rate for its whole run, and the top's own cells and the SRAMs over the streaming window of
the top's workload run (35,595 to 40,923 ns of 40.9 us; the rest of that run loads the
tables). 1.0 was released at 161.6 mW, which counted the top over the whole run and
added 3 mW to each SRAM's Liberty power; counted as for 1.1, the 1.0 layout draws
147.0 mW (runs/011). No change in 1.1 stops an SRAM's clock while streaming, so the
static drop analysis counts each SRAM at its Liberty power, 3.20 to 3.38 mW, and adds
nothing for it. The activity comes from runs without cell delays, so glitch power is left
out, and power and drop are estimates. The top's drop is worst at the tiles, and with the
tile's own 0.41% the block stays under 3% on each rail.

The supply pins are 24 straps on M9, 1.6 um wide and running from y = 1.071 to
454.689 um, twelve for each rail at a pitch of 10.8 um. VSS straps start at x = 4.28 um
and VDD straps at x = 7.48 um (the last at 123.08 and 126.28 um). The block's 3% static
drop per rail is shared as 2.0% for the top grid and 1.0% inside the tile, and the
analysis held every strap at the ideal supply. The SoC grid must therefore connect every
one of the 24 straps, and its own drop up to the straps comes on top of the block's 3%
and must be budgeted by the SoC.

Layers
------

====================  ==================================================================
Layers                Use in the block
====================  ==================================================================
M1, M2                standard-cell rails
M2 to M6              signals inside the tiles
M2 to M7              signals at the top
M4, M5                signal pins (M4 east and west, M5 north and south)
M5, M6                supply straps at 5.4 um, as in the tile
M7                    supply straps at 10.8 um, tied to every tile's M6 supply pins
M8, M9                supply straps over the whole die at 10.8 um, supply pins on M9
====================  ==================================================================

The abstract LEF obstructs M1 to M9 over the whole die, so the SoC cannot route across
the block on any of them. Only the Pad layer above M9 is left free. The block was timed and checked with no
wiring above it.

Hand-off views
--------------

``make views`` writes the views of both levels to ``build/views/``. The block's own views
are in ``build/views/tieke_dcg/``, taken from the final database of the top. In 1.3 both
levels' views come from their new databases (runs/023 and runs/025 in the development
build). The views of 1.2 came from its ECO database, and a ``make signoff`` of cba48e1
writes them to ``build/eco/views/tieke_dcg/`` (runs/022).

==============  =======================  ======================================================
View            File                     Made from
==============  =======================  ======================================================
GDS             ``tieke_dcg.gds``        the top's final GDS, merged with the tile's final GDS.
                                         The kit has no SRAM layout, so ``fakeram_256x64`` is
                                         an empty cell
LEF             ``tieke_dcg.lef``        ``write_abstract_lef -bloat_occupied_layers`` on the
                                         final database: pins, M9 supply straps, and M1 to M9
                                         obstructed over the die
Netlist         ``tieke_dcg.v``          the final netlist. ``dcg_tile`` and
                                         ``fakeram_256x64`` are instantiated but not defined.
                                         The tile's netlist is ``dcg_tile/dcg_tile.v``.
                                         Simulation must use ``tb/models/fakeram_256x64.sv``,
                                         because the kit's model ORs each write into the old
                                         word
SPEF            ``tieke_dcg.spef``       the final SPEF of the top, one set of RC rules for
                                         both corners. The tiles' parasitics are in the
                                         tile's own SPEF
SDC, func       ``tieke_dcg_func.sdc``   ``constraints/tieke_dcg/func.sdc`` read on the final
                                         database and SPEF with the SS libraries and written
                                         out again, with the reference pins of the port
                                         budgets resolved at SS, so it needs nothing from
                                         the sign-off tool
SDC, shift      ``tieke_dcg_shift.sdc``  the same for ``shift.sdc``
Liberty, SS     ``tieke_dcg_ss.lib``     ``write_timing_model`` on the final database and SPEF
                                         with the SS libraries (0.63 V, 100 C) and
                                         ``views.sdc``
Liberty, FF     ``tieke_dcg_ff.lib``     the same with the FF libraries (0.77 V, 0 C)
==============  =======================  ======================================================

``views.sdc`` sets the two clocks and nothing else, with no driving cell, derate or port
budget, and it leaves ``scan_enable`` and ``scan_mode`` free, so the Liberty keeps both
the functional and the shift arcs. There is no TT Liberty for the top. The SRAM has a
typical view only, which both corners read. Every Liberty figure that passes through an
SRAM therefore rests on that typical model. Sign-off covers it with the 10% SRAM derate
of the mode SDCs, but the Liberty itself carries no derate, so such a figure is an
estimate.

``write_timing_model`` gives each output one clock-to-output arc, taken from the slowest
path behind it, so hold checks on the block's outputs read optimistic when the SoC is
timed on the Liberty views of 1.0. Inside the block the same effect came to 13.7 ps on
one tile output (runs/008), and the 1.0 ECO repaired hold from the tiles with an early
derate of 0.86 on their data arcs for that reason. For hold on ``cell_code`` with 1.0,
the SoC should use the early insertion figures of the port table (``ss_early_ps``,
``ff_early_ps``) or time the block flat. From 1.1 the FF Liberty of both levels carries
early arcs instead: each output's arcs are moved down by the spread between its latest
and earliest path, so they come from its fastest path (up to 12.7 ps on a tile output and
10.9 ps on a top output), and the ECO reads the tiles' FF view without a derate.

Changes at the boundary since 1.0
---------------------------------

Release 1.1 changes no RTL, SDC, port, pin, outline or macro placement: ``rtl/``,
``constraints/`` and the bench are as in 1c96e4d, ``make pin-check`` finds the LEF and DEF
pins and outlines of both levels equal to 1.0's, and the latency stays 15 cycles. The
port budgets are the same and count from the same kind of reference, the register
nearest the mean arrival of the top's own registers. What moves is where the clock lands
and, with it, the boundary timing of the Liberty views.

``make view-compare OLD_VIEWS=...`` compares the top's Liberty views at SS and FF with an
earlier release's, by port group: clock tree paths, clock to output at the SDCs' 10 fF
load, and the setup and hold requirements of each input. The output for 1.0 (the views of
the rebuild of runs/011, whose layout is byte-identical to the release of runs/010)
against 1.1 (runs/014) is committed as ``runs/014_views_ss.rst`` and
``runs/014_views_ff.rst``, with each lane apart. By group, in ps, a positive change being
later or a larger requirement (min / mean / max over the ports):

=================  =================  =======================  =====================
Figure             Ports              Change at SS             Change at FF
=================  =================  =======================  =====================
Clock to output    ``cell_code``      -31.0 / -2.9 / +25.0     -64.1 / -45.1 / -27.8
Clock to output    ``scan_out[7:0]``  -121.2 / -78.4 / -52.0   -96.3 / -75.9 / -63.7
Clock to output    ``csr_*`` outputs  -20.2 / -0.6 / +20.4     -18.6 / -9.8 / +0.6
Setup requirement  ``iq_i``           +30.1 / +67.5 / +109.5   +25.9 / +50.4 / +76.5
Setup requirement  ``iq_q``           +11.9 / +68.0 / +162.3   +18.5 / +50.2 / +85.9
Setup requirement  ``scan_in[7:0]``   +29.5 / +101.7 / +145.4  +46.6 / +77.3 / +96.8
Setup requirement  ``csr_*`` inputs   -0.6 / +55.8 / +84.5     +1.0 / +24.8 / +37.3
Hold requirement   ``iq_i``           -125.4 / -80.0 / -41.1   -86.6 / -59.8 / -36.4
Hold requirement   ``iq_q``           -140.1 / -77.3 / -21.2   -93.1 / -59.1 / -28.9
Hold requirement   ``scan_in[7:0]``   -117.9 / -84.0 / -35.5   -93.4 / -75.6 / -50.5
Hold requirement   ``csr_*`` inputs   -65.8 / -37.7 / -1.7     -38.9 / -26.3 / -3.3
=================  =================  =======================  =====================

- ``cell_code``: at SS the arcs moved by -31 to +25 ps by lane (``runs/014_views_ss.rst``),
  since the earlier clock is offset by a register-to-pin part about 33 ps slower in every
  lane (the 1.1 tiles' flops are RVT; see runs/014).
  At FF they are 28 to 64 ps earlier. Part of that is the view itself: 1.0's FF view took
  each arc from the slowest path behind the output and 1.1's from the fastest (see
  `Hand-off views`_). An SoC that closed hold at the DAC array on 1.0's FF view must time
  it again on 1.1's. The output budget (at least 0 ps after the reference edge) holds in
  sign-off and in flat timing.
- ``iq_i``, ``iq_q`` and ``scan_in[7:0]``: the capture registers are clocked earlier, so
  data must arrive earlier (setup) and may change earlier (hold) than 1.0's views
  allowed. Both stay inside the input budget of 0 to 400 ps after the reference edge,
  which sign-off and flat timing check.
- ``csr_*`` inputs: the ``clk_csr`` tree is unchanged (its clock tree paths moved by less
  than 3 ps), but the setup requirement of ``csr_addr``, ``csr_wdata`` and ``csr_write``
  grew by up to 84.5 ps at SS, inside the 2.0 ns budget of the 4.0 ns ``clk_csr`` period.
  In the 1.1 netlist each such input first passes a hold pad, an ``HB4xp67`` delay cell
  (``hold6193`` on ``csr_addr[3]``, ``hold6137`` on ``csr_wdata[0]``), ahead of its input
  buffer.

A delay at the ``clk_core`` pin would move every ``clk_core`` figure above by the same
amount. About 45 ps at SS would restore the input requirements at SS, but it would make
``cell_code`` about 40 ps later than 1.0 at SS, and at FF, where such a chain gives about
27 ps, it would restore neither. No delay was added, and the SoC takes the 1.1 figures
from the 1.1 views.

Changes at the boundary since 1.1
---------------------------------

``make view-compare`` on the views of the ECO database against 1.1's
(``runs/018_views_ss.rst``, ``runs/018_views_ff.rst``) finds no change on the register
port and small ones on the ``clk_core`` ports. The clock of lanes 4 to 7 arrives up to
3.4 ps earlier, and their ``cell_code`` outputs are as much earlier. No net of the clock
branch to those tiles was routed again, so we take the change to come from the
coupling of wires that the ECO routed again beside it. Changes in ps, minimum / mean /
maximum:

=================  ==============  =====================  =====================
Figure             Ports           Change at SS           Change at FF
=================  ==============  =====================  =====================
Clock to output    ``cell_code``   -3.4 / -1.2 / +0.1     -2.4 / -0.7 / +0.1
Setup requirement  ``iq_i``        -5.1 / -0.2 / +1.0     -2.5 / -0.1 / +0.6
Setup requirement  ``iq_q``        -3.5 / -0.1 / +1.1     -2.1 / -0.0 / +0.4
Hold requirement   ``iq_i``        -1.5 / +0.2 / +6.2     -0.5 / +0.1 / +2.6
Hold requirement   ``iq_q``        -0.7 / +0.1 / +3.7     -0.4 / +0.0 / +2.3
=================  ==============  =====================  =====================

Insertion at the ``cell_code`` registers is 401.2 to 425.1 ps at SS and 220.8 to 241.1 ps
at FF in 1.2 (1.1: 401.2 to 428.8 and 220.8 to 243.6), from the port insertion report
on the ECO layout (runs/022).

Changes at the boundary since 1.2
---------------------------------

1.3 keeps every pin, the outline, the macro placement and the port budgets of 1.2
(``make pin-check`` passes on runs/025). The layouts are new, so the clock arrives
differently, and the top carries more hold cells. On the layout of runs/025
(``make view-compare-1.2``, ``runs/025_views_ss.rst`` and ``runs/025_views_ff.rst``):

- The ``cell_code`` registers are clocked 377.1 to 405.3 ps after the pin at SS and
  211.9 to 230.9 ps at FF (1.2: 401.2 to 425.1 and 220.8 to 241.1 ps). The Liberty
  ``cell_code`` clock to output is 18.3 ps earlier at SS on average, from 52.7 ps earlier
  to 1.0 ps later by pin; lane 6 moves most (37.4 ps earlier on average).
- The inputs carry hold cells of the top's second ECO round. At SS the ``iq_i`` setup
  requirement is 31.5 ps larger on average (up to 151.7 ps on one pin) and ``iq_q``'s
  41.6 ps (up to 132.9 ps), and their hold requirements smaller by about as much; the
  largest I/Q setup requirement is now +2.8 ps against -82.1 ps in 1.2. ``csr_req`` needs
  306.5 ps of setup against 165.6 ps and -65.8 ps of hold against 13.6 ps, and
  ``scan_mode`` 68.5 ps more setup. Every input meets the port budgets of the SDC, which
  are unchanged, in sign-off and in flat timing.
- The clock port's shortest clock tree path at SS is 301.8 ps against 330.0 ps. (runs/024
  read 164.4 ps there, from a clock buffer that drove nothing; the rebuilt top has none.)

An SoC that timed its own logic against the 1.2 views must time it again against the
1.3 views.

Open items
----------

Release 1.3 (9107135): ``make signoff`` from a clean checkout with an empty build folder
exited 0 with every own check passing, and ``signoff run --release`` gave SIGNOFF PASS at
the tile and the top with ``signoff/pending`` empty (runs/026). Setup (+12.2 ps) and hold
(+17.6 ps) at the top meet the base's aim of 10 ps; in flat timing hold is +9.7 ps on
scan paths inside the tiles, 0.3 ps under it, which stays open. Dynamic drop and test
patterns with their fault coverage do not exist yet.

Release 1.2 (cba48e1): ``make signoff`` from a clean checkout with an empty build folder
gave SIGNOFF PASS at the tile, the top and ``tieke_dcg_eco1`` with every own check
passing, and ``signoff run --release`` passed at the three levels (runs/022). Release 1.1
(a9ff2b9, runs/014) and 1.0 (1c96e4d, runs/010) passed the same way.
