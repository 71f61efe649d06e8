Top ECO: hold from the tiles' outputs
=====================================

Flat timing of runs/008 missed hold at FF by 0.7 ps from ``u_tile_5`` to
``u_table_5.u_ram/ce_in``, a path that the top read at +9.5 ps. The tile's Liberty view
gives ``tbl_read`` one clock-to-output arc (190.8 ps at FF, 183.1 ps after the early
derate), taken from the slowest of the paths behind that output, while the flat path
through the tile takes 169.4 ps. So every hold repair at the top reads paths that start
in a tile too late.

The ECO now repairs hold with the tiles' data arcs derated to 0.86 early
(``set_timing_derate -early -data -cell_delay`` on the tile instances), which leaves
about 4 ps on that path. Only data arcs are derated (``-data``), and sign-off's
constraints are unchanged. On the final
layout of runs/008 that derate showed 24 hold misses and 57 endpoints under 8 ps.

This run restarts from the routed database of runs/008 (``5_2_route_pre_eco.odb``), whose
stages are the same at this commit, and runs ``make top-eco top-final``.

ECO
---

==========================================  ===========  ===========
Stage (flow's own figure)                   Setup, SS    Hold, FF
==========================================  ===========  ===========
Routed, extracted (ECO before, derated)     +0.6 ps      -15.9 ps
ECO, rerouted and extracted (derated)       -29.7 ps     +1.5 ps
ECO, after three threshold swaps            +5.7 ps      +1.5 ps
Sign-off                                    +5.7 ps      +1.5 ps
==========================================  ===========  ===========

The repair inserted 199 hold buffers for 153 endpoints (209 cells added or resized). The
whole die was routed again, and setup fell to -29.7 ps on ``u_table_1.access_held``.

The first swap step stopped itself::

    Error: eco_swap.tcl, 77 eco swap: _13759_ went from NOR2x1_ASAP7_75t_R to NOR2x2_ASAP7_75t_L

``repair_timing -match_cell_footprint`` also sized a cell up, which would have needed a new
route, and the step's own check refused it. The swap step now runs ``-sequence
vt_swap``, and three swaps from RVT to LVT brought setup back to +5.7 ps.

Flat timing
-----------

==========================  ========  ========  =========  =========
Figure                      func SS   func FF   shift SS   shift FF
==========================  ========  ========  =========  =========
Setup WNS (ps)              +5.7      +276.4    +624.7     +763.3
Hold WNS (ps)               +26.8     +0.5      +26.8      +0.5
``clk_core`` insertion      491.8     310.0     491.8      310.0
``clk_core`` skew           54.7      46.3      54.7       46.3
==========================  ========  ========  =========  =========

``make flat-timing`` passes. The nearest hold paths now enter the tiles from the scan
inputs (``scan_in[6]`` to ``u_tile_0/u_slot_a.unary[2]/SI``, +0.5 ps), which the derate
does not touch.

Sign-off
--------

``signoff run signoff/tieke_dcg.toml --record`` on the final layout, in full, beside the
project's own checks (16:16 to 16:39 UTC)::

    slack setup/func/SS pass 0.005661 ns (at least 0), u_csr_regs.table_addr[9]$_SDFF_PN0_/QN to u_table_engine.fetched_word[25]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.001507 ns (at least 0), u_table_5.wdata_held[12]$_DFF_P_/QN to u_table_5.u_ram/wd_in[12]
    clocks slew/func/TT pass 20.138 ps (at most 60), u_table_7.wdata_held[46]$_DFF_P_/CLK; 0 of 1613 pins over
    ir drop/VSS pass 1.3171 % (at most 2), 9.22 mV at u_tile_7 (81.135, 26.973)
    mutants control pass 90 % (at least 70), 18 of 20 caught
    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC ran 258 rules with no marker outside the stock classes, and LVS found no open or
short on 18,524 nets. The top's row in ``runs/signoff.csv`` comes from this run, and the
tile's row from its recorded run, which the clean clone of runs/008 reproduced. The own
checks (``make signoff-checks``) all pass::

    fourstate: pass          tile-check: pass        top-final-check: pass
    top-scan-enable: pass    flat-timing: pass       port-insertion: pass
    slvt-share: pass         scan-shift-tile: pass   scan-shift-top: pass

Output-port registers (every port in ``009_port_insertion.csv``, summary by lane in
``doc/integration.rst``)::

    group        ports registers    ss min   ss max    ff min   ff max
    cell_code     2176      2176     440.1    467.0     263.7    294.2
    csr_ack          1         1     119.8    119.8      67.4     67.4
    csr_error        1         1     127.7    127.7      72.8     72.8
    csr_rdata       32        32     126.8    127.7      71.9     72.8
    scan_out         9         9     127.8    469.5      72.3    298.5

Before and after
----------------

===================================  ==============  ==============
Figure                               runs/008        This run
===================================  ==============  ==============
Setup at SS, sign-off                +6.7 ps         +5.7 ps
Hold at FF, sign-off                 +2.3 ps         +1.5 ps
Flat hold at FF, func / shift        -0.7 / 0.0 ps   +0.5 / +0.5 ps
Flat skew at SS / FF                 55.2 / 46.5     54.7 / 46.3 ps
Hold buffers in the ECO              121             199
===================================  ==============  ==============

What was not done:

- The layout comes from the routed database of runs/008 and this commit's ECO, not from a
  ``make signoff`` of this commit from a clean checkout. The stages before the ECO have the
  same inputs at both commits.
- The derate is one figure for every tile output. Its margin rests on the one path that
  flat timing found.
