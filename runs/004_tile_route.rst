Tile from placement to GDS, and the first full sign-off runs
=============================================================

Run at commit b2a50f5 (flow) with ``make tile-cts tile-route tile-final tile-views``
(8 threads), then ``signoff run signoff/dcg_tile.toml`` in full. The second sign-off
run (after the fix below) is the one quoted unless stated.

Result
------

==============================================  =========================================
Figure                                          Value
==============================================  =========================================
Clock insertion at SS, registers, routed        170.1 to 233.6 ps, mean 201.1 ps
Register skew at SS (sign-off clock_skew_ns)    29.4 ps
Hold buffers                                    783 after the tree, 43 at global route
Global route overflow                           0 (M2 45.7%, M3 28.7%, M4 16.0%)
Detailed route                                  0 violations, 59,222 um, 146,653 vias
Cell area, utilization                          2,165 um2, 59%
Sign-off setup slack at SS                      +104.8 ps (``reset_n`` to a stage ICG)
Sign-off hold slack at FF                       +8.8 ps (``tbl_coef`` to ``coef[58]``)
Power on the workload, IR drop                  2.091 mW, 0.182% (limit 1.0%)
DRC                                             0 markers beyond the stock classes
==============================================  =========================================

Global route by layer::

    M2   96268  43952  45.66%  0 / 0 / 0
    M3  136006  39006  28.68%  0 / 0 / 0
    M4  104605  16742  16.00%  0 / 0 / 0
    M5  100514   1843   1.83%  0 / 0 / 0
    Total 502214 101543 20.22% 0 / 0 / 0

The tree is mostly balancing. The ungated registers sit behind a chain of nine
BUFx12f delay buffers that match them to the fifteen gated branches, and that chain
sets the latest pins (``coef[3]``, ``reset_n``) at 231 to 234 ps, 3.6 ps over the
230 ps share of the tile. With the top's 300 ps that leaves 61 of the 65 ps margin.
The builder's own buffer choice (BUFx24) gave 265 ps, so the flow names BUFx12f.

Sign-off verdicts
-----------------

===========  ==================================  ==================================
Check        First run                           Second run
===========  ==================================  ==================================
Verdict      FAIL                                FAIL
electrical   FAIL, 8 ``scan_out`` ports without  PASS
             a buffer
mutants      FAIL, control 9 of 20 caught        FAIL, unchanged
record       ERROR, no row in runs/signoff.csv   ERROR, unchanged
all others   PASS or N/A                         PASS or N/A
===========  ==================================  ==================================

The first run printed::

    FAIL  electrical   12 of 13 items passed, 131 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Cause and fix
-------------

- electrical. The RTL ties the scan outputs low, so port buffering skipped them, and
  stitching then put each port on the output of its chain's last flop. The scan
  script now adds a buffer beside the last flop of each chain whose port has none.
  We reran from placement. The chains kept their lengths (257 and 258).
- mutants. The control survivors are in ``dcg_stage_clock``, where a run flag stuck at
  1 keeps a stage clock running. At the top the tiles only ever see non-run samples
  with zero data, so the extra loads change no output. A tile-level testbench
  (``tb/dcg_tile_tb.sv``) now drives non-run samples with nonzero data at the tile's
  own ports. With it the tile's control mutants are caught at 17 of 20.
- record. The figures file is written by a run with ``--record``.

Not checked
-----------

- Flat timing of the tile inside the top was not run. Hold inside the tile at FF is
  +8.8 ps, so a flat loss of 4 to 6 ps would leave 3 to 5 ps.
- Repair ended at +12.0 ps of hold in the flow SDC, while the routed tile reads +8.3 ps
  at FF in the functional SDC on a ``tbl_coef`` input. The difference was not traced.
- The route gate (``flow/common/route_gate.py``) was shown to fail on a copy of the
  global-route log with 3 overflows and on metrics with setup at -48 ps.

Empty band in the picture
-------------------------

The picture shows a band with few cells down the middle of the tile, in its north and
south thirds. It is whitespace that global placement left, not a blockage (the tile's
floorplan has none). Cell area counted in 18 columns and 3 rows of the core on the
final database (6_final.odb of this run) gives 33 to 47% in the two middle columns of
the north and south rows against 57 to 69% elsewhere, while the middle row of the same
columns holds 69 to 83%. The rotators converge there under the output pins, and the
placer pulled their cells toward the rows where their nets meet. In the picture the
band is crossed by long horizontal wires on M2.

The rotators could use it, which would lower the 83% in the middle row. We leave the
tile as it is: it meets setup by 104.8 ps, global route has no overflow, and the tile
is frozen with its sign-off, so a new placement would buy nothing that a check asks for.

.. image:: 004_tile_route.png
