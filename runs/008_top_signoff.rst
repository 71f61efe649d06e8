Top sign-off: port budgets, far clock leaves, top grid
=======================================================

The top was rebuilt from the floorplan with the flow of commit c9c5320 (six threads, the
routed tile's views), and ``make signoff`` then ran from a clean clone of the same commit
with ``build/`` linked to an empty cache folder. Both builds gave the same figures at
every stage. The tile's rebuild in the clone gave the recorded tile exactly (SIGNOFF PASS,
28 checks, setup +104.8 ps, hold +8.8 ps, 13.52 mW).

Port budgets read before the parasitics
---------------------------------------

Sign-off failed hold at FF by 7.7 ps on 49 I/Q inputs in runs/007, where the flow's ECO
read +5.6 ps. The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and every flow session read the SDC before its parasitics, so the
register was chosen on unloaded wires. On the layout of runs/007, in one session with the
SPEF read after the SDC::

    probe: ref u_table_7.access_held$_SDFF_PN0_/CLK slow 4.4799e-10 fast 2.8712e-10   (means 4.1508e-10, 2.5978e-10)
    iq_i/iq_q hold at FF: +18.7 ps

and with the SPEF first, as sign-off reads it::

    probe: ref u_dwa.u_slot_b.prefix_held[42]$_SDFF_PN0_/CLK slow 4.1445e-10 fast 2.6055e-10
    u_feeder_6.sample_q[14]$_SDFF_PP0_/D  -7.1 (VIOLATED)

A fast-corner session alone chose ``u_dwa.u_slot_a.prefix_held[42]``, 0.8 ps away at FF,
so the reference's corner was never the cause. The tree step now reads the SDC after the
balance and the placement estimate, and the ECO and the swap step read it after their
extraction. The ECO's first reading on this layout was -1.9 ps at ``u_feeder_5`` where
the old order would have shown a pass.

Clock leaves
------------

The 14 pins over 60 ps at TT in runs/007 sat on ten DWA leaves whose 9 to 16 registers
lay within 17 um of each other, 31 to 56 um from their driver, which the builder had left
at the branch point::

    probe: clknet_2_3__leaf_u_dwa.u_slot_b.count_clk driver BUFx12f at (31.4, 272.7), 16 sinks at y 302.4 to 319.4

Such a leaf is now cut too, into runs at its registers (``post_cts.tcl``): 57 run buffers
against 40. The review of that change (CL-1 to CL-8) is in ``doc/design_review.rst``.

Top grid
--------

The drop of runs/007 lay almost all between the M9 straps and the tiles' pins. With the
power of sign-off's run on each tile and nothing else, ``make top-grid-study`` gives::

    grid study: M8 at 21.6 um, M9 at 21.6 um, VSS at the tiles 14.3 mV (2.04%)
    grid study: M8 at 10.8 um, M9 at 21.6 um, VSS at the tiles 10.7 mV (1.53%)
    grid study: M8 at 10.8 um, M9 at 10.8 um, VSS at the tiles 9.2 mV (1.32%)

The first line equals sign-off's figure for runs/007. M8 and M9 now run at 10.8 um, which
costs no signal track, since signals stop at M7.

Flat timing in shift
--------------------

Flat timing moved the scan enable's case analysis to the flop pins after the SDC, so the
clock gates were shut while the SDC chose its references, and the ``clk_csr`` budgets in
shift counted from ``u_csr_reset_sync.sync_reset_n``, 39 ps before the mean at FF. The
case is now moved while the SDC is read. On the layout of runs/007 the shift hold at FF
went from -21.8 ps (``scan_in[8]``) to -5.1 ps, the same I/Q inputs as in func, with the
reference that sign-off takes (``u_bridge_csr.request_wdata[23]``).

Route and ECO
-------------

==========================================  ===========  ===========
Stage (flow's own figure)                   Setup, SS    Hold, FF
==========================================  ===========  ===========
After global route and repair               +15.0 ps     +11.9 ps
Routed, extracted (ECO before)              +0.6 ps      -1.9 ps
ECO, rerouted and extracted                 -20.4 ps     +2.3 ps
ECO, after six threshold swaps              +6.7 ps      +2.3 ps
Sign-off                                    +6.7 ps      +2.3 ps
==========================================  ===========  ===========

Global route had no overflow (M3 19.3%, total 10.3%). Detailed routing reached 0
violations in five passes. The ECO repaired 131 cells (121 hold buffers for 121
endpoints) at 8 ps of hold margin and routed the die again, which took setup to -20.4 ps
on ``u_table_1.access_held``, and six swaps from RVT to LVT brought it back to +6.7 ps. The flow's last figures equal sign-off's.

Sign-off
--------

On the final layout of the first build, ``signoff run --only slack,clocks,electrical,power,ir,grid``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        fail pending/*: nothing fails under the pending row tieke_dcg:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row tieke_dcg:clocks: remove the row
    FAIL  ir           fail pending/*: nothing fails under the pending row tieke_dcg:ir: remove the row
    slack setup/func/SS pass 0.006657 ns, u_csr_regs.table_addr[8]$_SDFF_PN0_/QN to u_table_engine.fetched_word[26]$_SDFF_PN0_/D
    slack hold/func/FF pass 0.002344 ns, u_table_5.wdata_held[12]$_DFF_P_/QN to u_table_5.u_ram/wd_in[12]
    clocks slew/func/TT pass 20.808 ps (at most 60), u_table_7.wdata_held[46]$_DFF_P_/CLK; 0 of 1613 pins over
    ir drop/VDD pass 1.1739 % (at most 2), 8.22 mV at u_tile_6
    ir drop/VSS pass 1.3171 % (at most 2), 9.22 mV at u_tile_7

Every item passed. The three rows were removed from ``signoff/pending`` (commit 55af147),
and the clean clone was fast-forwarded to that commit before its sign-off step. From
c9c5320 to 55af147 no input of any build stage changed: the commits add a make target and
its script for the grid study, and change documents and ``signoff/pending``.

``make signoff`` from the clean clone took 3 h 32 min (12:09 to 15:41 UTC, 15 cores), with
the tile's sign-off beside the top's build and the top's sign-off beside the own checks::

    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ERROR mutants      0 of 1 items passed, 583 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy
    SIGNOFF FAIL tieke_dcg (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

    fourstate: pass          tile-check: pass        top-final-check: pass
    top-scan-enable: pass    flat-timing: FAIL       port-insertion: pass
    slvt-share: pass         scan-shift-tile: pass   scan-shift-top: pass

Every check of the top passed except the mutants, whose bench never started: the command's
runner could not execute its own test script (``ETXTBSY``) while the own checks compiled
beside it. ``signoff run --only mutants`` on the same build, with its own output folder,
then passed (27 of 30, 18 of 20 in control). DRC ran on 129 of the die's 644 windows
(1,971 s) with no marker outside the stock classes, and LVS traced every net.
``signoff run signoff/tieke_dcg.toml --record`` then ran in full on the clone's build, with
nothing beside it (15:56 to 16:16 UTC)::

    SIGNOFF PASS tieke_dcg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    figures: ... power_mw=161.59 period_ns=0.8888 setup_slack_ns=0.006657 hold_slack_ns=0.002344 timed_endpoints=14086 ...

So both levels pass sign-off on the layout that ``make signoff`` built from a clean
checkout of c9c5320. Its top row was superseded in ``runs/signoff.csv`` by runs/009.

Flat timing and port registers
------------------------------

``make flat-timing`` on the final netlists and SPEF of both levels:

==========================  ========  ========  =========  =========
Figure                      func SS   func FF   shift SS   shift FF
==========================  ========  ========  =========  =========
Setup WNS (ps)              +6.7      +279.1    +623.8     +762.8
Hold WNS (ps)               +26.1     -0.7      +26.1      0.0
``clk_core`` insertion      492.0     310.2     492.0      310.2
``clk_core`` skew           55.2      46.5      55.2       46.5
==========================  ========  ========  =========  =========

The one miss is ``u_tile_5/g_stage[3].u_clock.run`` through ``tbl_read`` to
``u_table_5.u_ram/ce_in``, -0.7 ps flat and +9.5 ps at the top. The tile's view gives
``tbl_read`` one clock-to-output arc, 183.1 ps after the early derate, from its slowest
path, where the flat path through the tile takes 169.4 ps. Every other hold path is met,
the nearest at 0.0 ps (``scan_in[6]`` into ``u_tile_0``).

Output-port registers (``make port-insertion``, every port in ``008_port_insertion.csv``)::

    group        ports registers    ss min   ss max    ff min   ff max
    cell_code     2176      2176     440.2    467.2     263.7    294.3
    csr_ack          1         1     120.0    120.0      67.5     67.5
    csr_error        1         1     127.7    127.7      72.6     72.6
    csr_rdata       32        32     127.2    127.9      72.2     72.7
    scan_out         9         9     128.0    469.7      72.4    298.9

Before and after
----------------

===================================  ==============  ==============
Figure                               runs/007        This run
===================================  ==============  ==============
Setup at SS, sign-off                +20.9 ps        +6.7 ps
Hold at FF, sign-off                 -7.7 ps         +2.3 ps
Clock-pin slew at TT                 61.2 ps (14)    20.8 ps
Static drop, VDD / VSS               1.84 / 2.04%    1.17 / 1.32%
Flat skew at SS / FF                 69.8 / 50.3     55.2 / 46.5 ps
Flat insertion at SS                 484.1 ps        492.0 ps
Flat hold, func / shift at FF        -5.1 / -21.8    -0.7 / 0.0 ps
Clock run buffers                    40              57
Hold buffers after the tree          2,779           2,800
===================================  ==============  ==============

What stays open and why:

- Flat hold at FF, -0.7 ps on one tile to SRAM path, because the tile's views carry one
  clock-to-output arc per output from the slowest path. The top's hold repair reads
  those arcs and cannot see it. runs/009 repairs it in the ECO.
- The tile's own flow also reads its SDC before its parasitics. The tile signs off with
  hold +8.8 ps, so it was left as it is.
- The ECO still routes the whole die again (about 47 minutes), and that reroute cost 27
  ps of setup here, which the swaps recovered.
