Top placement on the routed tile's views
========================================

Run at commit e02ec1b with ``make top-synth top-floorplan top-place top-report
TOP_TILE_VIEWS=build/flow/views TOP_CORES=6``. The tile is now the macro whose views
come from its routed, signed-off layout (LEF, Liberty at SS, TT and FF from the final
SPEF, one corner a session). Timing is at SS with the functional SDC, ideal clocks at
the top and placement parasitics, hold at FF.

=====================================  ===================  =====================
Figure                                 On the 4_cts views   On the routed views
=====================================  ===================  =====================
Setup WNS at SS                        +19.3 ps             +20.1 ps
Setup TNS                              0                    0
Hold WNS at FF, ideal clocks           -11.6 ps             -18.1 ps
Standard cells                         11,595               11,573
=====================================  ===================  =====================

The worst endpoints are still the edge-11 prefix sums of the pointer logic::

    slack  startpoint                      endpoint
    20.1   u_dwa.u_slot_b.count_held[7]    u_dwa.u_slot_b.prefix_held[42]
    20.3   u_dwa.u_slot_b.count_held[9]    u_dwa.u_slot_b.prefix_held[38]
    20.3   u_dwa.u_slot_a.count_held[3]    u_dwa.u_slot_a.prefix_held[35]

With the flow SDC the worst slack is -626.5 ps, all on ``scan_enable``, which that SDC
times at the core period (see 003_top_place.rst). Hold at FF is left to the top's clock
tree, which is not built yet, so the figure above has no meaning for sign-off beyond
showing where hold buffers will go (SRAM write-data inputs).

.. image:: 005_top_place.png
