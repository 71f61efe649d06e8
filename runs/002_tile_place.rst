Tile placement at 888.8 ps
==========================

Run at commit 13a5ce1 with ``make tile-ci`` (8 threads): synthesis, floorplan, scan
flop swap, timing-driven global placement, chain stitching, detailed placement and the
flow checks. Setup is timed at SS with the functional SDC (scan flops, clock gates,
5% OCV, 27 ps uncertainty, ideal clocks).

Result
------

===========================================  ==================================
Figure                                       Value
===========================================  ==================================
Synthesized cells                            14,897 (1,914.6 um2)
Core, die                                    85.81 x 42.66 um, 87.97 x 45.07 um
Starting utilization                         52.3%, 56.4% with SDFH flops
Placed cells, taps included                  14,627 (2,030.5 um2, 55.5%)
Setup WNS at SS, func                        +189.8 ps, no failing endpoint
Setup WNS at SS, flow SDC (scan_enable free) +104.0 ps, scan_enable to SE
Hold WNS at FF, ideal clocks                 -10.2 ps, scan_in to SI (left to
                                             repair after the clock tree)
Placer congestion                            worst 1% of bins at 0.76, no overflow
Scan chains                                  8, lengths 257 to 258
===========================================  ==================================

The worst endpoints are the edge-2 registers of the address stage, launched by the
edge-1 sample registers whose outputs fan out to 19 and 41 loads before buffering::

    slack  depth  startpoint            endpoint
    189.8  10     g_carry[1].held[31]   u_address.product_sum_i[12]
    195.2   9     g_carry[1].held[15]   u_address.product_sum_q[16]
    198.1   9     g_carry[1].held[15]   u_address.magnitude_q[14]
    231.4   2     u_sum_b.value[6]      dwa_count_b[1]

An earlier trial of the tile RTL put a 30-bit carry-propagate add for the products
with T into edge 2 and missed it by about 380 ps in a quick timing run. The RTL now
keeps those products in carry-save form at edge 2 and resolves each comparison by the
sign of one add at edge 3, with the two exact ties taken from the magnitudes.

Cause and fix
-------------

The first ``tile-check`` found 1,548 supply pins without a net. Buffers added by
timing-driven placement and ``repair_design`` come after the power grid, and the
stock flow connects supplies only in its final report. A hook after detailed
placement now runs ``global_connect``.

==================================  ======  =====
Check on 3_place.odb                Before  After
==================================  ======  =====
Unconnected supply pins             1,548   0
==================================  ======  =====

Not checked here
----------------

Clock tree, hold repair, routing, parasitics and the tile's views are later stages.
``signoff --early`` on this database reaches SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing.

.. image:: 002_tile_place.png
