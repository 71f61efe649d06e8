Top closure: clock tree by design, scan enable tree, ECO stage
===============================================================

The top was rebuilt from placement with ``make top-place top-cts top-route top-eco
top-final`` at the committed settings (six threads, the routed tile's views), on the
flow of commit 4db5c84. Placement, the tree and the first route ran on e090401 to
a615034, whose flow files are the same for those stages. The tile is the signed-off
tile of runs/004, now judged on its own bench (SIGNOFF PASS, 27 checks, recorded).

Clock tree
----------

The first routed top (runs/006) had its tables' command and engine registers latest and
its DWA registers earliest, 104.5 ps apart in flat timing, because the builder balanced
every clock gate's input against the tiles' Liberty insertion and counted neither the
gate nor the tree behind it. The tree is now built in two branches (``doc/spec.rst``):
the builder balances the eight tile pins and ``clock_top_buffer`` with
``-no_insertion_delay``, a binary spine of BUFx12f gives each tile band one tap, the
builder builds only the tap and gate trees, leaves wider than 30 um are cut into runs,
and the balance step sets each group against one target fixed in its first round::

    pre_cts: 49 clock pins moved onto 7 spine taps
    pre_cts: 55 clock nets for the builder
    post_cts: 40 leaf buffers added
    balance: round 0, target 452.3 ps, sinks 282.1 to 539.0 ps, spread 256.9 ps, earliest u_tile_2, latest u_dwa.u_slot_b.u_pointer_gate.u_icg, 47 moved
    balance: round 9, target 452.3 ps, sinks 411.5 to 485.2 ps, spread 73.8 ps, earliest u_tile_4, latest u_tile_5, 0 moved
    balance: 234 buffers added, 22 pins moved up a level

Two earlier versions were stopped at the tree stage. With one net for all 65 points, the
balance needed 591 delay buffers. With a builder's tree on the top branch, its four
leaves spanned 170 um each and the gates arrived 396 to 665 ps. A target that followed
the latest tile kept rising, since each buffer overshot it, so it is now fixed.

The clustering settings, which did not reach the gated trees, are gone. Hold repair after
the tree inserted 2,779 buffers for 1,022 endpoints (runs/006: 2,698 for 1,339).

Scan chains and scan enable
---------------------------

The chains keep their members and take, within each tile band, one clock group after
another: 87 changes of group in a chain of 192 top registers against 128 in location
order. The scan enable tree is rebuilt after placement: 67 buffers of the old tree were
removed and a band buffer beside each tile drives the tile's pin and 3 to 15 leaf
buffers of at most 24 registers within 20 um. ``make top-scan-enable`` times it as a
signal in shift at SS on the routed layout::

    scan enable: period 10000.0 ps, setup at SS 8690.9 ps at u_tile_6/scan_enable
    scan enable: hold at FF 58.0 ps at u_table_0.addr_held[5]$_DFF_P_/SE
    scan enable: 1753 input pins, worst slew at SS 163.9 ps at u_table_0.u_command_gate.u_icg/SE (limit 320 ps)
    scan enable: pass

On the layout of runs/006 the same report fails, with 1,269.8 ps at ``u_tile_7/scan_enable``
(a 384 um net to seven tile pins), which sign-off does not judge because the tile's
Liberty sets no slew limit on that pin. The repair after global routing now runs in
``post_global_route.tcl`` with ``scan_enable`` and ``scan_mode`` free for slew and
capacitance (``SKIP_INCREMENTAL_REPAIR``), with ``scan_enable`` at 0 for setup and free
for hold. Sign-off's electrical check passes, so its pending row is removed.

Route and ECO
-------------

Global route had no overflow (M3 19.3%, M5 15.6%, total 10.3%), with setup +15.2 ps and
hold +12.1 ps after repair. Detailed routing reached 0 violations in 46.8 minutes on six
threads. ``make top-eco`` then read the routed database on parasitics extracted from it,
each corner loaded from the same SPEF:

==========================================  ===========  ===========
Stage (flow's own figure)                   Setup, SS    Hold, FF
==========================================  ===========  ===========
After the tree (placement estimate)         +14.5 ps     +10.6 ps
After global route and repair               +15.2 ps     +12.1 ps
Routed, extracted (ECO before)              -0.4 ps      -10.3 ps
ECO, rerouted and extracted                 -1.8 ps      +5.6 ps
ECO, after threshold swaps                  +20.9 ps     +5.6 ps
Sign-off on the final layout                see below    -7.7 ps
==========================================  ===========  ===========

On the layout of runs/006 the ECO's first reading gave +0.5 ps and -7.0 ps, exactly
sign-off's figures, so its extraction and corners match sign-off. The ECO repaired 7
slew misses (3 buffers, 2 resized cells), inserted 104 hold buffers for 82 endpoints at
8 ps of margin and swapped 2 cells for setup.

Detailed routing of only the changed nets did not work: with the old wires in place the
router's first pass showed 511,200 violations with every net guided and 200,582 with only
the 134 changed nets guided, on its way to rework the whole die. The ECO therefore removes
every signal wire and routes the die again from the guides (46.3 minutes, 0 violations).
That reroute moved setup to -1.8 ps on two SRAM read paths, which ten swaps from RVT to
LVT of the same footprint repair without touching a wire (``eco_swap.tcl``). The first
version made the swaps in a session with the global router's callbacks active, which
dropped the wires of 26 nets, and sign-off found them as LVS opens and unannotated nets.
The swaps are now listed there and made in a plain database session that checks every
wire of each swapped cell (``eco_swap_apply.tcl``).

Sign-off
--------

``signoff run signoff/tieke_dcg.toml --record`` on the final layout (commit 4db5c84, about
40 minutes beside the project's own checks, DRC 1,608 s)::

    OPEN  slack        hold/func/FF: -0.007664 ns (at least 0), iq_q[110] to u_feeder_6.sample_q[14]$_SDFF_PP0_/D; 49 of 4827 endpoints miss, by 0.1078 ns in all
    OPEN  clocks       slew/func/TT: 61.222 ps (at most 60), u_dwa.u_slot_b.count_held[6]$_SDFF_PN0_/CLK; 14 of 1613 pins over
    FAIL  ir           drop/VSS: 2.0417 % (at most 2), 14.3 mV at u_tile_2 (81.135, 307.773)
    FAIL  electrical   nothing fails under the pending row tieke_dcg:electrical: remove the row
    FAIL  record       nothing fails under the pending row tieke_dcg:record: remove the row
    SIGNOFF FAIL tieke_dcg (not signed off): 25 passed; failed: ir, electrical, record; open: slack, clocks

Setup is +20.9 ps at SS, equal to the flow's figure. Parasitics, LVS, DRC (no marker
outside the stock classes), equivalence, RTL, gate simulation, crossings, levels and
the mutants pass. Electrical and record failed only because their pending rows had
nothing left to fail; those rows are removed, and ``--only electrical`` then passes. The
record wrote the top's row in ``runs/signoff.csv`` (18 figures). Power on the workload
is 161.6 mW, because each tile now counts with the 13.52 mW of its own full-rate bench
(2.09 mW before), and that lifts the drop on VSS to 2.04% (VDD 1.84%), 0.04 points over
the top's share, at a tile. The first sign-off attempt on this run read the database of
the first swap, with the 26 opens described above, and was stopped.

Flat timing and port registers
------------------------------

``make flat-timing`` on the final netlists and SPEF of both levels:

==========================  ========  ========  =========  =========
Figure                      func SS   func FF   shift SS   shift FF
==========================  ========  ========  =========  =========
Setup WNS (ps)              +20.9     +267.4    +609.4     +756.8
Hold WNS (ps)               +19.1     -5.1      -19.0      -21.8
``clk_core`` insertion      484.1     310.5     484.1      310.5
``clk_core`` skew           69.8      50.3      69.8       50.3
Skew inside the tiles       45.3      41.2      45.3       41.2
==========================  ========  ========  =========  =========

Skew fell from 104.5 to 69.8 ps at SS. The latest register is now in ``u_feeder_6`` and
the earliest in the DWA's prefix group at both corners. The flat hold misses are the same
I/Q inputs as sign-off's in func, and in shift ``clk_csr`` inputs (``scan_in[8]``,
``csr_wdata[1]``) at -19.0 ps, which sign-off does not see in its shift run. That
difference was not traced.

Output-port registers (``make port-insertion``, every port in ``007_port_insertion.csv``,
summary by lane in ``doc/integration.rst``)::

    group        ports registers    ss min   ss max    ff min   ff max
    cell_code     2176      2176     436.6    457.0     260.7    286.1
    csr_ack          1         1     119.8    119.8      67.4     67.4
    csr_error        1         1     127.5    127.5      72.5     72.5
    csr_rdata       32        32     126.8    127.6      71.9     72.6
    scan_out         9         9     127.8    474.6      72.3    302.9

The cell-code registers now span 20.4 ps at SS (41.2 ps in runs/006).

Shift-mode timing
-----------------

From sign-off's own reports, the timed endpoints of the top are 7,121 (setup) and 7,046
(hold) in func and 7,105 and 7,030 in shift, and every one of the 1,613 scan inputs
(``SI``) has a setup and a hold check in both modes at SS and FF, the gated registers'
included (for example ``u_dwa.u_slot_b.prefix_held[24]/SI``, behind ``u_prefix_gate``). In
the tile's run all 4,440 endpoints are timed in both modes, with all 2,061 scan inputs.
Sign-off therefore times the scan paths of gated registers in shift, and the shift
constraints stay as they are.

Before and after
----------------

===================================  ==============  ==============
Figure                               runs/006        This run
===================================  ==============  ==============
Setup at SS, sign-off                +0.5 ps         +20.9 ps
Hold at FF, sign-off                 -7.0 ps         -7.7 ps
Endpoints missing hold               7               49
Clock-pin slew at TT                 74.1 ps (29)    61.2 ps (14)
Signal slew at SS                    340.3 ps (33)   passes
Flat skew at SS / FF                 104.5 / 61.2    69.8 / 50.3 ps
Flat insertion at SS                 481.5 ps        484.1 ps
Delay buffers in the tree            119             234
Hold buffers after the tree          2,698           2,779
Static drop, VSS                     0.85%           2.04% (tiles at 13.52 mW)
===================================  ==============  ==============

The delay buffers of runs/006 are the builder's 72, the trim's 23 and 24 in front of the
SRAMs.

What stays open and why:

- Hold at FF on 49 I/Q inputs of lanes 5 to 7. The port budgets count from the mean
  register arrival, and sign-off's FF session takes a DWA register as that reference.
  The top's groups were balanced at SS only, and at FF the DWA group lands 67 ps before
  the feeders of lane 6, so these inputs need more hold delay than the flow's repair
  gave, whose session held both corners and took another reference. The fix is a hold
  repair in a session with the fast corner alone, and a balance that holds at FF too
  (review finding CT-3).
- Clock-pin slew at TT on 14 DWA count registers, 1.2 ps over, on runs of 24 um.
- The ECO routes the whole die again, 46 minutes, because the router would not route
  only the changed nets.
- The top tree uses 234 BUFx12f as delay, where smaller cells would spend less power.
- Static drop on VSS at the top, 2.04%, with every tile at its full-rate power. The top
  grid over the tiles is unchanged from runs/006.
