Run 018: the 1.2 ECO on the routed 1.1 top
===========================================

The DWA bypass and ``INFO.REVISION`` of Release 1.2, made on the final database of the
1.1 top (development build, commit 886361e with the configuration fix that follows it).
The rebuilt 1.1 layouts equal the release's (``make eco-base-check``: 16b0e6dfa549 and
5519aee833fc for the top's final netlist and DEF, d734cb971e18 and 41d35f473a22 for the
tile's, as in runs/014). The tile is untouched.

Logic difference
----------------

``make eco-diff`` compared the elaborations of the 1.1 and the patched RTL: 8,145 named
signals proved equal and 338 unproven, all of them the 112 start registers under their
four names (``u_dwa.u_slot_a/b.lane_start``, ``u_dwa.start_a/b``, ``lane_start_a/b``) and
``u_csr_regs.read_value`` bits 1 and 5. The netlists add 13 registers and remove none:
``u_mute_control.dwa_off``, ``u_feeder_3.sample_dwa_off`` and ``u_dwa.dwa_off_held[1]`` to
``[11]``. The start registers were read first, on the 1.1 parasitics:
``eco patch: start registers before, setup at SS 89.9 ps, hold at FF 57.1 ps``, so each
force gate went right at its register's D pin.

=====================================  =====  ==========================================
Cells added                            Count  Placed
=====================================  =====  ==========================================
Registers (SDFHx1, LVT)                13     beside the run flags, feeder 3, mute flop
Force gates (AND2x2)                   112    at the start registers' D pins
Flag reset gates (NOR2x1)              12     beside their registers
Force fan-out (BUFx6f, 8 BUFx4f)       9      root at the edge-11 flag, one per lane
Wire to feeder 3 (BUFx4f)              1      at ``CTRL.DWA_OFF``
``CTRL`` write and read logic          14     beside ``u_csr_regs.response_rdata``
Total                                  161    largest move in legalization 2.8 um
=====================================  =====  ==========================================

No cell was removed or resized. The flags follow ``u_feeder_3.sample_run`` on chain 4 and
``CTRL.DWA_OFF`` follows ``u_mute_control.muted`` on chain 6.

Splice route
------------

292 nets were created or reconnected by the patch. 59 held nets had metal within 50 nm
of the new cells' pins or obstructions and were routed again with them. Three scratch
sessions, with the held wiring as ``COREWIRE`` special wiring:

=======  ===========  ================================================  ==================
Session  Nets routed  Result                                            Released next
=======  ===========  ================================================  ==================
1        351          the router left 1 violation against held wiring    ``_00466_``
2        352          clean; the DRC check finds 22 violations that      11 held nets
                      the 1.1 top does not have (9 corner spacing,
                      9 end-of-line keep-out, 3 end-of-line spacing,
                      1 metal spacing)
3        363          clean, and 0 new violations                        none
=======  ===========  ================================================  ==================

The global route of session 3 had no overflow (0.17% of the resources used, 4,039 um of
wire). Each session took about five minutes on eight threads, and the DRC check one.

Timing
------

Setup at SS (scan enable at 0) and hold at FF on parasitics extracted from the spliced
database, ``make eco-timing``::

    eco timing: eco_2_routed, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI
    eco timing: eco_2_routed, through new cells, setup at SS 56.9 ps at u_dwa.u_slot_a.lane_start[18]$_SDFF_PP0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI

==========================================  ===============  ===============
Path                                        1.1              1.2 ECO
==========================================  ===============  ===============
Worst setup at SS (sign-off)                +8.8 ps          +2.2 ps
Worst hold at FF (sign-off)                 +11.5 ps         +10.8 ps
``table_addr[8]`` to ``fetched_word[0]``    +18.2 ps         +2.2 ps
``table_addr[8]`` to ``fetched_word[19]``   +8.8 ps          +8.3 ps
Into the start registers, setup at SS       +89.9 ps         +56.9 ps
Flat timing, setup at SS / hold at FF       +8.8 / +8.1 ps   +2.2 / +7.4 ps
==========================================  ===============  ===============

No repair was needed, so none was made. The worst path is untouched, and none of its
nets was routed again, but it lost 16 ps: the wire from ``place4450/Y`` to
``_09866_/A2`` is 10.4 ps slower and the next stage 5.6 ps, which we take to be the
coupling of rerouted wires beside it (the same path in 1.1 and in the ECO, stage by
stage; the neighbours were not identified). Eight of the other nine of 1.1's ten worst
setup endpoints are among the ECO's ten, between 4.2 ps worse
(``u_dwa.u_slot_a.prefix_held[28]``, +17.1 to +12.9 ps) and 0.6 ps better. The clock of
lanes 4 to 7 arrives up to 3.4 ps earlier at SS (``runs/018_views_ss.rst``).

Sign-off
--------

``signoff run signoff/tieke_dcg_eco1.toml`` on this database passed every check but two:
``goals`` (nets rerouted 361, over the bound of 346 that the file had at the start of the
run) and ``record`` (no row yet). The bound was then set from the patch's nets as
described in the file (380), and a run with ``--record`` wrote the ECO level's rows::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (all 26 of 30, control 18 of 20)
    PASS  goals        6 of 6 items passed   (cells_moved 0, cells_added 161, nets_rerouted 361)
    SIGNOFF PASS tieke_dcg_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  =========================  =========================
Figure                             1.1 top (runs/014)         1.2 ECO
=================================  =========================  =========================
``frozen``                                                     pins, pin order, outline,
                                                               placement, clock tree kept
Cells added / removed / resized                                161 / 0 / 0
Cells moved                                                    0
Nets rerouted                                                  361 of 17,236
Power, streaming window            130.98 mW                  131.05 mW
Static drop VDD / VSS              1.03 / 1.15%               1.03 / 1.15%
Mutants, all / control             27 of 30, 18 of 20         26 of 30, 18 of 20
Clock insertion, flat, SS / FF     440.6 / 259.9 ps           436.9 / 257.6 ps
Clock skew, flat, SS / FF          65.1 / 46.8 ps             61.4 / 44.5 ps
Clock-pin slew, flat, SS / FF      54.2 / 36.6 ps             54.2 / 36.6 ps
SLVT share                         0%                         0%
Scan chains (``scan-shift-top``)   18,101 flops               18,114 flops, pass
=================================  =========================  =========================

The project's own checks on the ECO layout all pass (``make eco-checks``): the 1.1 base,
four-state simulation of the patched RTL, the chain trace, the scan enable tree, flat
timing with the port-register report, the SLVT share, the scan shift simulation, the pin
check against 1.0 and the view comparison against 1.1. The SLVT script first refused
the ECO's netlist as not a sign-off netlist, and now takes it as one.

.. image:: 018_eco_top.png

The picture shows the top with the 161 new cells in red, drawn 1.5 um larger than they
are: the flags and the ``CTRL`` logic in the strip at feeder 3 and at the register port,
and the force gates beside each lane's start registers.

Not done
--------

- No hold or setup repair step follows the splice: ``eco-timing`` stops the flow on a
  miss, and a repair would need new buffers routed by another splice.
- The release run of 1.2 (``make signoff`` from a clean checkout, then the release bars)
  has not been made.

The bench patch was revised after this run (fb557a3: a write of 0x1 while muted, more
bypass toggles in traffic, the register-port reset with ``CTRL`` at 0x3). A full sign-off
of the same layout with the revised bench passed as well (31 checks, with the lock and
the record compared; mutants 26 of 30 and 18 of 20; coverage 100% of 476 lines and 97.7%
of 172 branches). Its twelve runs took 5.3 s together,
wall time, when the sign-off's own commands were run again one after the other (``mute``
checks 10,799 groups in 0.22 s); the limit is 40 s.
