Run 028: the change again, with the core half's answer kept through the port's reset
====================================================================================

Second attempt of the 1.4 change, on the same 1.3 top as runs/027.

Cause
-----

The patched bench gained held reads of ``INFO`` with ``rst_csr_n`` at every offset. At
offset 2 of ``test=csr_reset`` it failed::

    INFO read held through rst_csr_n returned 0x00000000

The core half had answered (acknowledge level 1, data 0xDC600F50) 2.5 ns before
``rst_csr_n`` fell. Its reset, two ``clk_core`` edges later, cleared the level, the data and
the error flag, while the ``clk_csr`` half, whose reset takes two or three ``clk_csr``
edges, still saw the old level through its synchronizer and finished the access with the
cleared data and ``csr_error`` low. The 1.3 RTL does the same; its bench dropped
``csr_req`` at every reset and never took that answer. A refused access cut at the same
point would lose its ``csr_error`` in the same way.

Fix
---

- The core half's answer gate opens on an answer only (``finish``), not in reset, so the
  answer's data and error flag are kept through the port's reset. A new spare AO22 of the
  ``lane0dwa`` island computes the gate's enable from the 1.3 gates' own ``finish`` terms.
- A refused request no longer loads the ``clk_csr`` half's answer registers, since the
  kept data would no longer be 0: ``csr_rdata`` stays at its reset value 0, and
  ``csr_error`` is the answer's error flag or ``csr_ack`` with ``seen_low`` clear (a NAND2
  of ``lane0feed`` and the register-port island's second AND2, ahead of the output
  inverter). The answer gate and ``csr_error``'s D input of the ``clk_csr`` half are 1.3's
  again.

With the fixed RTL the bench passed on its own (16 of 16), and ``equiv``, ``rtl``,
``frozen``, ``crossings`` and ``structure`` passed on the patched database before the
route.

Patch
-----

::

    eco patch: function flag uses 9 spare cells
    eco patch: function answer_hold uses 1 spare cells
    eco patch: function info_revision uses 2 spare cells
    eco patch: function error_answer uses 7 spare cells
    eco patch: 19 spare cells used, 8 cells of the base rewired, 36 nets changed

The register-port island uses 10 of its 12 free gates, as in run 027 (the XOR2 and the buffer are
left, with its ``clk_core`` pair and delay cells); ``lane0feed`` gives one NAND2 and
``lane0dwa`` one AO22. The nets-rerouted bound of 72, set before run 027, was not changed.

Route and timing
----------------

::

    eco splice: 17884 nets held as special wiring (252466 shapes), 36 changed and 0 released nets to route
    eco splice: 36 nets routed, 0 violations, 0 held nets named by them
    splice drc: 0 violations not in the base, 0 held nets named by them
    eco timing: 55 watched endpoints, worst 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, largest loss 0.0 ps
    eco timing: routed, setup at SS 12.2 ps at u_dwa.u_slot_b.prefix_held[39]$_SDFF_PN0_/D, hold at FF 16.2 ps at spare_port_csr_flop_1/D

=======================================  ========  ========  ========
Figure                                   1.3 top   run 027   run 028
=======================================  ========  ========  ========
Worst setup at SS                        +12.2 ps  +12.2 ps  +12.2 ps
Worst hold at FF                         +17.6 ps  +17.6 ps  +16.2 ps
Loss on the 55 endpoints near the worst            0.0 ps    0.0 ps
Nets changed and rerouted                          26        36
Masks changed (all metal)                          7         7
XOR area, all layers                               7.35 um2  7.70 um2
=======================================  ========  ========  ========

The die's worst hold is now the D input of ``reset_held`` (``spare_port_csr_flop_1``),
+16.2 ps, fed from the reset synchronizer through its rewired reset AND; it stays above
the base's 10 ps aim.

Layout
------

.. image:: 028_eco_port.png

Spares used in red, rewired base cells in yellow, unused spares in orange, the changed
nets' wires by layer. The new AO22 sits at ``lane0dwa`` (y = 401 um) beside the core
half, and the ``csr_error`` NAND2 at ``lane0feed`` (y = 431 um).

Boundary against 1.3
--------------------

=================================  ========  ========
Figure                             SS        FF
=================================  ========  ========
``csr_error`` clock to output      +129.2    +15.4
``csr_ack`` clock to output        +59.1     +22.7
``scan_out[8]`` clock to output    +46.8     +19.7
``csr_req`` setup requirement      +27.0     +11.1
``csr_req`` hold requirement       -10.4     -3.9
=================================  ========  ========

``csr_error`` now passes two more gates and runs to ``lane0feed`` and back; at 378.8 ps
at SS it stays far inside the 2.0 ns output budget. Every other figure moved by at most
1.1 ps.

Sign-off and own checks
-----------------------

``make signoff-eco-build``, ``make -j2 signoff-run-eco eco-checks`` and ``make
eco-late-checks`` ran from the 1.3 build; sign-off passed with run 027's row compared
(31 checks), and ``--record`` then wrote this run's row (30 checks, ``record`` not
applicable while writing).

=================  ====================================================================
Check              Result
=================  ====================================================================
frozen, goals      cells added, removed, resized and moved 0; nets rerouted 36 of 72
equiv, rtl         pass against the patched RTL's synthesis (8,585 cells) and the RTL
bench, gatesim     16 of 16 and 24 of 24; mutants 27 of 30 and 18 of 20; coverage 100%
                   of 483 lines and 97.7% of 175 branches
power, ir          131.33 mW; 1.03% VDD, 1.15% VSS
drc, lvs, routing  pass
mask report        pass: M1, V1, M2, V2, M3, V3 and M4 differ (7.70 um2), no base layer
spare report       pass: 19 used (port 15, lane1feed 2, lane0feed 1, lane0dwa 1), the
                   rules of the other 364 hold
flat timing        setup +12.2 ps, hold +9.7 ps (inside the tiles), insertion
                   431.0/243.8 ps, skew 91.3/45.5 ps, clock-pin slew 54.1/37.3 ps
four-state         patched RTL and ECO netlist with ``csr_req`` high and low through
                   ``rst_csr_n``: pass, used spares watched
other own checks   chains, scan enable, port insertion, SLVT 0%, scan shift on all 9
                   chains, pins, boundary, power breakdown: pass
=================  ====================================================================

CI (``.ci/run`` on a clean clone of a01b049 with an empty HOME) passed in 835 s.
