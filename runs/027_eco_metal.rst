Run 027: the register port's reset fix in metal on the 1.3 top
==============================================================

The fix of the register port's reset (``seen_low`` and the refusal of a held request,
``INFO.REVISION`` 2) was made on the final 1.3 top of the release build of runs/026 by
rewiring 17 spare cells and 8 gates of the base, routing the 26 changed nets by the
splice route on M2 to M4 and finishing the database without a new cell. This is the first
attempt; it needed no timing repair.

Patch
-----

``eco/spare_patch.txt`` was written by hand before the first run, in the spares' cell
kinds, and ``make eco-patch`` applied it by name on the 1.3 database::

    eco patch: function flag uses 9 spare cells
    eco patch: function info_revision uses 2 spare cells
    eco patch: function error_answer uses 6 spare cells
    eco patch: 17 spare cells used, 8 cells of the base rewired, 26 nets changed

=============  =====================================================================================================================================  =====
Function       Spare cells                                                                                                                            Count
=============  =====================================================================================================================================  =====
flag           the two ``clk_csr`` spare flops (``seen_low``, ``reset_held``), their reset AND gates, the clock gate, two NAND2, the OAI21, the AO22  9
error answer   two NOR2 (accept, refuse), two inverters, two AND2 (finish, ``csr_error``'s D)                                                         6
INFO revision  ``spare_lane1feed_and_0`` (read bit 6) and the island's tie-high cell (read bit 5)                                                     2
=============  =====================================================================================================================================  =====

The register-port island keeps its XOR2, buffer, two delay cells and the ``clk_core``
pair. The first sign-off check on the patched database, before any route, failed
``equiv`` on ``csr_ack`` and ``request_level``: their next states differed from the
patched RTL's synthesis only in state codes with two one-hot bits set, which never occur.
``equiv`` compares next states over every code, so the patched RTL now writes both
registers as the 1.3 gates compute them, with the refusal added. A truth-table
comparison of every changed register's D cone then showed no difference, and ``equiv``,
``rtl``, ``frozen``, ``crossings`` and ``structure`` passed on the unrouted database.

Route
-----

The bound on nets rerouted (72) was set in ``signoff/tieke_dcg_eco2.toml`` before the
route. The first session released 34 held nets near the rewired cells' pins, among them
a ``clk_csr`` leaf net that the cells' own clock pins touch, and the detailed router
stopped on that net's global-route guide on M5 (DRT-0155). Every rewired cell stood in
the 1.3 layout when it was routed, so no held metal lies over its pins, and the release
step was left out for such cells. The second session::

    eco splice: 17892 nets held as special wiring (252627 shapes), 26 changed and 0 released nets to route
    eco splice: keep-out of one pitch beside 569 nets near the worst paths, 3636 boxes, 0 left off near routed pins
    eco splice: 26 nets routed, 0 violations, 0 held nets named by them
    splice drc: 0 violations not in the base, 0 held nets named by them

Worst paths before and after
----------------------------

Setup at SS with the scan enable at 0 and hold at FF, on parasitics extracted by the ECO
timing stage (``make eco-critical`` on the 1.3 top, ``make eco-splice-timing`` on the
spliced database):

=====================================================  =================  =================
Figure                                                 1.3 top            spliced
=====================================================  =================  =================
Worst setup (``u_dwa.u_slot_b.prefix_held[39]``)       +12.2 ps           +12.2 ps
Worst hold (``u_table_7.u_ram/addr_in[3]``)            +17.6 ps           +17.6 ps
55 endpoints within 20 ps of the worst setup           +12.2 to +32.2 ps  largest loss 0.0 ps
Worst setup through the rewired cells                                     +142.9 ps
                                                                          (``response_rdata[6]``)
Worst hold into the used spare flops                                      +17.9 ps
                                                                          (``seen_low``)
=====================================================  =================  =================

Sign-off of ``tieke_dcg_eco2`` on the finished database reads the same: setup +12.24 ps
and hold +17.56 ps, as in 1.3's record.

Layout
------

.. image:: 027_eco_port.png

The register-port area from y = 355 to 456 um: spares used in red, rewired cells of the
base in yellow, unused spares in orange, the changed nets' wires by layer (M2 light blue,
M3 green, M4 magenta). The long M3 and M2 runs are 1.3 nets that reach the core half of
the bridge near y = 390 um, routed again whole.

=================  =====================================================================
Check              Result
=================  =====================================================================
frozen             pass: cells added, removed, resized and moved 0; nets rerouted 26 of
                   the bound of 72; base layers, clock tree, pins, pin order and outline
                   kept
mask report        pass: M1, V1, M2, V2, M3, V3 and M4 differ (7.35 um2 of XOR in all, M1
                   only in 20 via landings of 0.004 um2); no base layer differs
drc, routing, lvs  pass (0 violations)
flat timing        setup +12.2 ps, hold +9.7 ps, insertion 431.0/243.8 ps, skew
                   91.3/45.5 ps, clock-pin slew 54.1/37.3 ps at SS/FF, all as in 1.3
spare report       pass with the used list (17 used, port island 15, lane1feed 2)
=================  =====================================================================

The boundary against 1.3 (``make eco-view-compare``) moved on two pins: ``csr_req``'s
setup requirement grows by 26.9 ps at SS and 11.1 ps at FF (two more loads on the input),
and ``scan_out[8]``'s clock to output by 29.9 and 12.5 ps, because ``seen_low`` is the last
flop of chain 8 and its output now drives logic too. Every other figure moved by at most
1.1 ps.

Sign-off and own checks
-----------------------

With the bench patches in place, ``signoff run signoff/tieke_dcg_eco2.toml`` on this
build failed only ``record``, which had no row yet. ``--record`` then wrote the row::

    SIGNOFF PASS tieke_dcg_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

====================  =====================================================================
Check                 Result
====================  =====================================================================
bench                 16 of 16 items (twelve runs), the reset cases in ``csr_reset``
coverage              100% of 483 lines, 97.7% of 175 branches of the patched RTL
mutants               27 of 30 and 18 of 20 in control logic
gatesim               24 of 24 (every run on the synthesis and the ECO netlist, from three
                      random starts and from all ones)
equiv, rtl            pass against the patched RTL's synthesis and the patched RTL
power, ir             131.33 mW over the streaming window; 1.03% VDD, 1.15% VSS
own checks            ``eco-checks`` and ``eco-late-checks`` all pass (four-state on the
                      patched RTL and on the ECO netlist, chains, scan enable, flat timing,
                      port insertion, SLVT 0%, scan shift on every chain, pins, the boundary
                      against 1.3, the mask report, the spare report, the power breakdown)
====================  =====================================================================

The four-state run on the ECO netlist first failed its spare check: the unused ``clk_core``
gate of the register-port island passed an edge during the new ``rst_csr_n`` pulse of the
patched testbench, as every gate does in its domain's reset. The check now counts a
spare gate's edges only from 20 ns after both resets are high, and its selftest, whose
broken copy ties a gate's enable high, still fails.

Rebuilt from the make chain
---------------------------

``build/eco`` was then removed and ``make signoff-eco-build``, ``make -j2 signoff-run-eco
eco-checks`` and ``make eco-late-checks`` ran from the 1.3 build: the patched synthesis, the
spliced database, the final DEF and the final netlist came out byte for byte the same
(the GDS differs only in the time stamp of its library header, and the mask report's
figures are the same), sign-off passed with the new row (31 checks, ``record`` compared)
and every own check passed again.

