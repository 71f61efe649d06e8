Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it: ordinary operation, limits and mode changes, and the
timing, area, clock and power budgets. Each finding below was shown with a failing
case, and the specification was corrected for it. A second reading of the plan added
findings R-1 to R-4. The last column names the test or run that covers the finding,
or says that it is not covered yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every register has synchronous reset behind a clock gate whose enable is a
       strobe or a valid flag. No strobe fires during reset, so mute, the flags and the
       output registers keep their power-up values (all ones gives an all-ones code).
     - high
     - Every clock gate is forced open while its domain's synchronized reset is
       asserted.
     - bench runs with resets from random starts, gate-level simulation from all ones
       and random starts
   * - DR-2
     - Forced-zero samples carried valid low, so no gated stage loaded them, and the
       outputs kept the last live code while muted.
     - high
     - Forced-zero samples are run samples until they reach the outputs. The muted
       code is the code of (0, 0), phase indexes 0 and 1.
     - bench mute run (exact muted code, pointers unchanged over the mute)
   * - DR-3
     - A core reset during a register transfer clears the core half of the bridge, so
       the request is seen again (a commit is repeated) or a read returns zero
       without an error.
     - high
     - The core half is reset only by ``rst_csr_n``. Requests that arrive while the
       core is in reset end with ``csr_error``.
     - bench core-reset run (reset in each cycle of a read and of a commit, access in
       the first cycle after reset)
   * - DR-4
     - SRAM enables held off by ``scan_enable`` alone, which is low in capture, so a
       pattern can write all eight tables.
     - medium
     - A static ``scan_mode`` holds chip and write enables off through shift and
       capture.
     - not covered yet: the scan shift and capture simulation comes with chain
       stitching
   * - DR-5
     - I > 0, Q = 0 lies between sectors 15 and 0. The two readings put the magnitude
       in different slots, so the DWA pointers diverge from the model for good.
     - medium
     - Vector 0 and (0, 0) belong to sector 0, vector k (k = 1 to 15) to sector k-1.
     - sector boundary cases in ``tests/cases``
   * - DR-6
     - Folding to absolute values reverses the angle order in quadrants 2 and 4, so one
       tie polarity gives (-1000, 1000) sector 6 instead of 5 and (0, -1000) sector 12
       instead of 11.
     - high
     - The sector rule is stated per quadrant on rotated coordinates, and I = 0 with
       Q < 0 lies on vector 12.
     - sector boundary cases, all 16 directions at several radii and the exact
       tan 22.5 ties
   * - DR-7
     - The kit's SRAM model ORs each write into the old word, so a rewrite with fewer
       ones reads back wrong in the project's own simulations.
     - high
     - The project's model of the macro overwrites the word, with the kit's ports and
       read timing.
     - bench table run (rewrite with fewer ones, readback and outputs)
   * - DR-8
     - Zero samples times an unwritten (X) table word give X counts, and rp stays X
       after the table is loaded.
     - high
     - Samples that are not live use zero coefficients.
     - four-state simulation from reset through table load and unmute
   * - DR-9
     - Taking the upper coefficient bits with a fixed shift scales the output, so at
       ``COEF_WIDTH`` = 13 a full-scale sample gives count 16 instead of 127.
     - medium
     - The tile clears the low 16 - ``COEF_WIDTH`` bits of each field. The model takes
       the width as a parameter.
     - bench full-scale case (count 127) at the chosen width
   * - DR-10
     - A nine-operand modulo-127 add after about 220 um of wire needs 940 to 970 ps at
       SS against 888.8 ps.
     - high
     - Counts are registered beside the pointer logic, prefix sums and total are
       precomputed, and the loop is a two-operand add. Latency becomes 15.
     - placed timing of the top, and the bench's latency figure of 15
   * - DR-11
     - An even split of the 3% IR-drop limit gives the top 1.5%, while its grid
       carries the whole block's current and is estimated at 1.9 to 3.9%.
     - medium
     - 1.0% for the tile and 2.0% for the top, fed over its M9 straps.
     - not covered yet: IR-drop analysis at both levels comes with routing
   * - R-1
     - The channel is muted and a table write has been handed to the write engine.
       ``rst_core_n`` alone clears the engine, and the bridge, which that reset does
       not clear, waits for a completion that never comes, so ``csr_ack`` never rises.
     - high
     - The core half ends an outstanding access with ``csr_error`` when the core
       domain enters reset and ignores any later completion. The addressed word is
       then undefined and must be rewritten.
     - bench core-reset run (reset during an outstanding table write and read)
   * - R-2
     - Mute had no reset value. After power-up the channel could unmute itself and
       drive the DAC from random table words, and the RTL and model could disagree on
       the code after reset.
     - high
     - Core reset sets ``CTRL.MUTE`` and ``STATUS.MUTED`` and loads the muted code into
       the output registers. Only a register write clears mute.
     - bench reset runs (code and status checked before any access)
   * - R-3
     - A ``rst_csr_n`` pulse of two ``clk_csr`` cycles ends the core half's reset before
       the ``clk_csr`` half clears its request, so the core half executes the stale
       request again, possibly with cleared address or data.
     - high
     - Minimum ``rst_csr_n`` of 6 ``clk_csr`` cycles and 8 ``clk_core`` cycles, and each
       half accepts a request only after it has seen the other half idle.
     - bench minimum-length reset run (``rst_csr_n`` in each cycle of a transfer)
   * - R-4
     - At the top each tile is a macro with no stated power, so the top's IR-drop
       analysis sees only its own cells and the SRAMs and passes 2.0% with a grid that
       drops far more.
     - medium
     - The top's analysis loads each tile with the power of the tile's own sign-off
       run and fails without it.
     - not covered yet: IR-drop analysis at the top comes with routing

Clock tree review
-----------------

The clock structure of the top was redesigned after the first routed run (runs/006),
and the changed plan (the clock-tree section of ``spec.rst``) was read against the
requirements by a reviewer who had no part in the design. Findings CT-1 to CT-11 and
what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Answer
     - Covered by
   * - CT-1
     - The plan aims clock slew at TT, while the spine, delay buffers and SRAM pins are
       wired outside the builder, so no slew repair covers them.
     - high
     - The 60 ps bar is sign-off's clock-pin slew at TT. Our SDCs set no clock-path
       transition limit. Leaves are cut to 24 um and 12 registers, and every other tree
       pin is held to Liberty's limits by the electrical check at SS.
     - signoff clocks (TT) and electrical (SS) on the routed top, runs/007
   * - CT-2
     - The root balances the tile pins against ``clock_top_buffer`` without either
       branch's delay, and the plan gives no figure for the top branch.
     - high
     - By design, the offset is measured after the build and the early branch is
       delayed by the balance step. The run record gives the tile pins' delay and the
       top branch's arrival.
     - balance log and flat insertion, runs/007
   * - CT-3
     - Balanced at SS only, the wire-heavy top branch and the cell-heavy tiles may part
       at FF.
     - high
     - Flat timing fails on skew over 100 ps at SS and at FF alike.
     - ``make flat-timing``, runs/007
   * - CT-4
     - The balance loop may bounce between early and late and has no round limit.
     - medium
     - The target is fixed, a point moves only when more than 0.6 of a step off, the
       loop stops after 24 rounds and the stage now fails if points still move.
     - balance log (converged in 9 rounds), runs/007
   * - CT-5
     - The tile's Liberty window (157.5 to 217.9 ps) and its flat window (45 ps wide,
       latest 233.6 ps in its own run) differ, so a plan centred on Liberty may miss by a few ps.
     - medium
     - The balance aims with the Liberty view, and flat timing on the tile's own netlist
       and SPEF is the judge of skew. The views are written from the routed tile.
     - ``make flat-timing``, runs/007
   * - CT-6
     - The SRAMs are hung on the tree after it is built, early by their gate's delay,
       and their slew is not repaired.
     - high
     - Each SRAM pin is a balance point of its own and is delayed to the target. Its
       arrival is part of flat timing, and its slew of the electrical check.
     - balance log, flat timing SRAM sinks, runs/007
   * - CT-7
     - A clock gate's input now runs ahead of its registers by its own tree, which
       shortens the enable path.
     - medium
     - Enable paths are timed like any other path. The worst after the tree was
       ``u_feeder_7.u_gate.u_icg/ENA`` at -111.7 ps before repair, and repair closed it.
     - signoff slack, runs/007
   * - CT-8
     - Scan and data paths between groups have little delay while the groups' arrivals
       differ, and the plan names no lockup latch.
     - high
     - Every chain stays in one clock, so no lockup latch is needed. Hold is repaired
       with ``scan_enable`` free after the tree, after global route and in the ECO, and
       sign-off times every scan input in shift at FF.
     - signoff slack (shift, FF), runs/007
   * - CT-9
     - The branches share little of their path, so OCV adds to cross-group setup and
       hold.
     - medium
     - Sign-off applies the 5% derate with path pessimism removal on every path, the
       pointer and SRAM loops included.
     - signoff slack, runs/007
   * - CT-10
     - BUFx12f is a costly delay element and the plan gives no count.
     - low
     - Changed for 1.1. The 233 BUFx12f of 1.0 drew 1.96 mW (runs/011). The balance now
       moves ``clock_top_buffer`` up the root tree by the top branch's lead and builds each
       remaining delay from BUFx2 with a BUFx4f (BUFx12f at an SRAM) next to the point.
     - runs/011 (1.0 count and power), runs/013
   * - CT-11
     - A rebuild can move the figures, and the tile's share has 6.4 ps of headroom.
     - medium
     - ``make signoff`` runs flat timing and the port-register report and fails on skew,
       insertion and every missing figure. Each level is built at a pinned thread count.
     - ``make signoff``

Clock leaf review
-----------------

After runs/007 the rule that cuts clock leaves at the top was widened: a leaf is also cut
when its farthest register lies more than 30 um from its driver. The changed rule was
read against the requirements and the clock-tree plan by a reviewer with no part in it.
Findings CL-1 to CL-8 and what was done with each (figures from runs/008):

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Answer
     - Covered by
   * - CL-1
     - The rule runs once, before the balance, so the net from the old driver to the new
       run buffers, the balance's delay buffers and the pins that the balance moves up a
       level are never tested against 30 um.
     - high
     - Not changed. Sign-off reads the slew at every clock pin at TT on the routed top
       (20.8 ps worst, none of 1,613 over 60 ps) and at every pin, the tree's buffers
       included, at SS, TT and FF against 320 ps. The 22 moved pins are in both figures.
     - signoff clocks and electrical
   * - CL-2
     - The 30 um threshold is a distance, not a slew, and the requirements ask that a
       clock-path slew limit be met at the slow corner.
     - high
     - The SDC sets no clock-path transition limit, so the requirement's bound is
       sign-off's 60 ps at TT, met with 20.8 ps. Clock-pin slew at SS was not reported
       against 60 ps.
     - signoff clocks
   * - CL-3
     - A cut leaf gains a buffer stage while its neighbours under the same gate do not, so
       a gate's group can widen while the balance only sets its centre.
     - medium
     - Flat skew fell from 69.8 to 55.2 ps at SS and from 50.3 to 46.5 ps at FF; the top's
       own registers spread 32.4 ps at FF.
     - ``make flat-timing``
   * - CL-4
     - Registers behind the new buffers are clocked later and the balance is done at SS
       only, so hold at FF may suffer, scan paths included.
     - medium
     - Hold at FF is +2.3 ps in func and shift at the top. The tree step inserted 2,800
       hold buffers (2,779 in runs/007). Flat timing missed by 0.7 ps on a tile to SRAM
       path, whose cause is the tile's timing view, not a cut leaf; runs/009 repairs it
       (flat +0.5 ps, sign-off +1.5 ps).
     - signoff slack, ``make flat-timing``
   * - CL-5
     - Later DWA clocks may cost setup on the single-cycle pointer loop.
     - medium
     - Setup at SS is +6.7 ps, on ``u_csr_regs.table_addr`` to
       ``u_table_engine.fetched_word``, not on the pointer loop.
     - signoff slack
   * - CL-6
     - The balance may not converge, and the plan does not say what happens then.
     - medium
     - The balance stops the flow if any point is still outside 12 ps after 24 rounds. Its
       target is fixed in round 0, after the cuts. It converged in 9 rounds.
     - runs/008, ``balance_tree.tcl``
   * - CL-7
     - Moving a misplaced leaf buffer to its registers would avoid a new tree level.
     - low
     - Not tried. The extra level is absorbed by the balance, and the figures above meet
       their limits.
     - none
   * - CL-8
     - A BUFx12f for each run costs clock power and may be legalized away from its centre.
     - low
     - The top has 57 run buffers (40 in runs/007), and its clock power on the workload is
       2.85 mW. A smaller buffer was not tried, and the buffers' moves in legalization were
       not measured.
     - signoff power

Release 1.2 review
------------------

The DWA bypass of Release 1.2 is made as an ECO on the routed 1.1 top, so its plan was
read against the 1.1 block (specification, interface and top RTL) for faults between the
parts before the RTL patch was written (ECO-1 to ECO-3). The patch (in ``rtl/`` since 1.3)
was then read by a reviewer who wrote none of it and had only the specification, the interface
and the change (ECO-4 on).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The 1.1 hold ECO routes the whole die again, since the router reworks every net
       over old wires. That moved three untouched SRAM write-data paths by 17 ps, and 1.2
       starts from setup +8.8 ps and flat hold +8.1 ps, so an untouched path such as
       ``u_csr_regs.table_addr[8]`` to ``u_table_engine.fetched_word[19]`` could fail.
       Legalization of the 1.1 ECO also moves resized cells.
     - high
     - The changed nets are routed in a scratch session from the DEF with every other
       net held as special wiring, and their wires are spliced into the patched database
       (``flow/eco/splice_route.py``). Every 1.1 cell is locked while the new cells are
       legalized, and no 1.1 cell is resized.
     - sign-off ``frozen`` (cells moved, nets rerouted), runs/015 (untouched paths)
   * - ECO-2
     - A flag pipeline of thirteen stages is one cycle late at both ends. With rp 40 and
       counts of 10, a write that sets ``DWA_OFF`` before group G1 zeroes G2 instead (lane 3
       of G1 shows cells 70 to 79, not 0 to 9). After a flush an edge-0 flag beside the run
       flags misses G1 of an unmute write that also sets ``DWA_OFF``, because the run flags'
       gate opens one cycle after the feeder's.
     - high
     - Twelve flag registers: edge 0 in the feeder on its own enable, edges 1 to 11 beside
       the run flags, and the start registers forced by their group's edge-11 flag.
     - bench runs ``mute`` and ``flush`` against the model (the unmute write with
       ``DWA_OFF`` after a flush, set and cleared in mid-traffic, with ``MUTE`` in one
       write, written during and at the end of a flush)
   * - ECO-3
     - Forcing through the pointer stage's clock gate holds the old start pointers and
       stops rp. With counts of 10 and rp 40, lane 3 keeps 70 instead of 0, and rp stays at
       40 instead of 120, so rotation resumes from a pointer that 1.1 would not use. The
       start registers have no clear pin of their own in the 1.1 netlist.
     - medium
     - A gate on the D input of each of the 112 start registers after the modulo-127 add,
       driven by the edge-11 flag. No clock gate changes.
     - bench (the first rotated group after a bypass matches the model, which advances rp
       through it), sign-off ``equiv`` on the ECO netlist
   * - ECO-4
     - A request that ``clk_csr`` samples 300 ps before ``rst_core_n`` rises is performed,
       not refused: the request level and the reset cross in separate two-stage
       synchronizers, so both arrive on the same core edge. The block left reset unmuted
       with ``DWA_OFF`` set, and the write was acknowledged without error. The
       specification said that every request in the synchronizer delay is refused.
     - medium
     - Specification and interface corrected: a request within about two ``clk_core``
       cycles of the end of core reset may be performed or refused, and later ones are
       performed. The RTL is as in 1.1.
     - reviewer's simulation (a sweep in 150 ps steps)
   * - ECO-5
     - The interface said a ``CTRL`` write ends with ``csr_error`` during core reset only if
       the core half saw it in reset. A write taken one cycle before the reset also ends
       with ``csr_error``, because the reset ends the access before its acknowledge.
     - low
     - Interface row corrected. A write refused with ``csr_error`` leaves ``CTRL`` at
       0x00000001, and one acknowledged without it may have taken effect after the reset.
     - reviewer's simulation (48 offsets), bench ``core_reset`` (core reset in each
       offset of a ``CTRL`` write)
   * - ECO-6
     - With ``csr_req`` held high through ``rst_csr_n``, the bridge's ``clk_csr`` half sees a
       new request when it leaves reset, so a write in progress ran twice (40 of 48
       offsets). The interface said it is never repeated.
     - low
     - Interface: the initiator holds ``csr_req`` low while ``rst_csr_n`` is asserted, and the
       rows say what happens otherwise. The RTL is as in 1.1.
     - reviewer's simulation; the bench lowers ``csr_req`` during its register-port resets
   * - ECO-7
     - With ``clk_csr`` at 150 ps, the core half can leave reset after the ``clk_csr`` half
       has raised its request, see the request already present and wait for it to fall,
       while the ``clk_csr`` half waits for an acknowledge (2 of 12 phases). The interface
       said the handshake works at any ratio.
     - low
     - Interface: the first access after ``rst_csr_n`` needs a ``clk_csr`` period of at least
       300 ps. Timing is closed at 4.0 ns, where the case does not arise. The RTL is as in
       1.1.
     - reviewer's simulation at 4.0 ns, 300 ps and 150 ps; not in the bench
   * - ECO-8
     - The patch adds the edge-0 flag to all eight feeders, and only lane 3's is used.
     - low
     - No change. Synthesis removes the seven unused flags, so the patched netlist and the
       ECO layout hold one (sign-off ``equiv`` against that netlist). The eight feeders
       stay one module without a parameter.
     - sign-off ``size`` and ``equiv`` on the ECO level
   * - ECO-9
     - The interface said a write of ``CTRL.MUTE`` = 1 while muted changes nothing, but the
       write also loads ``DWA_OFF`` from bit 1, so 0x1 written while ``CTRL`` is 0x3 clears
       ``DWA_OFF``.
     - low
     - Interface row corrected.
     - bench ``refusals`` (a write of 0x1 while ``CTRL`` is 0x3 and muted, read back as
       0x1)
   * - ECO-10
     - The specification left out where the flag sits in the pipeline table, when
       ``cell_code`` shows the new setting relative to ``csr_ack``, and that the ``INFO``
       value holds for ``COEF_WIDTH`` 16 only.
     - low
     - Pipeline table, the bypass section (all groups after 15 cycles from ``csr_ack`` carry
       the new setting) and the register map completed.
     - documents

Release 1.3 review
------------------

Release 1.3 lays both levels out again with spare-cell islands and carries the 1.2
function in ``rtl/``. The spare plan was read against the requirements, the 1.1 and 1.2
block (specification, flow hooks, ECO scripts and run records) and the sign-off tool's
notes on ECOs, for faults between the parts, before the flow was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The plan kept the 1.2 repair stage, which only swaps RVT and LVT twins. A swap
       changes the implant layers, so a metal-only change cannot make it. In 1.2 the
       rerouted wires cost an untouched path 6.6 ps by coupling and only swaps won it
       back, and a flop-to-scan-input hold miss cannot be swapped at all.
     - high
     - The swap repair leaves with the ECO level. A metal-only change repairs by wiring
       spare buffers and hold delay cells into a path through the splice route, so every
       island holds two delay cells. The base aims for 10 ps of setup and hold slack at
       the top and in flat timing, and a base below that is listed as a weakness.
     - ``make spare-report`` (two delay cells in each of the 6 tile and 18 top
       islands, runs/023 and runs/025); the base's slack against the 10 ps aim in
       runs/025: top setup +12.2 ps and hold +17.6 ps in sign-off, flat setup +12.2 ps,
       flat hold +9.7 ps (inside the tiles, whose own sign-off reads +8.7 ps), so the
       aim is missed for hold inside the tile and listed as a weakness. The base's own
       closure still swaps thresholds (runs/025: 34 cells RVT to LVT); a metal-only
       change cannot
   * - SP-2
     - With the spare gate's enable tied low the gate is closed during reset, against the
       block's rule that every gate is open during its domain's reset. A spare flop used
       as a "request seen low" flag keeps its old 1 through ``rst_csr_n``, and it is X in
       four-state simulation.
     - high
     - Each spare flop's D is the AND of its domain's synchronized reset and a tied-low
       input, and the gate's enable is the domain's in-reset signal, so spares load 0 in
       reset and stop after it.
     - ``make fourstate-netlist`` (the final netlists with every spare watched: QN held
       at 1 and no gated clock edge after reset); ``make spare-report`` (reset gate
       inputs and gate enables by source and polarity)
   * - SP-3
     - The distance rule ignored the clock domain. A core-half flop of the bridge at
       about (5, 452) um is 45 um from the nearest ``clk_core`` island and passes only
       through the ``clk_csr`` island beside it.
     - medium
     - The rule is per domain, and the register port island holds a ``clk_csr`` pair and
       a ``clk_core`` pair.
     - ``make spare-report`` (largest register-to-island distance per domain, at both
       levels); the placement step stops on a register farther than 30 um
   * - SP-4
     - The tile's pre-CTS step swaps every ``SDFHx*_ASAP7_75t_L`` to RVT, so spare flops
       made after global placement would become RVT. A dont_touch spare flop or clock
       gate stops the tree builder (ODB-0370), and the top's balance step puts buffers
       ahead of every clock gate's clock pin.
     - medium
     - One list (the ``spare_`` name) that the flow's threshold swaps skip. Logic gates,
       reset gates and ties are dont_touch, so no repair changes them. Flops and clock
       gates are left free for the tree builder and hold repair, and their masters are
       checked. ``global_connect`` passes by dont_touch cells, so the spares get their
       supplies before dont_touch is set (found at the first placement).
     - ``make spare-report`` on both routed databases (master, position, connections)
       and its selftest
   * - SP-5
     - 1.3 resynthesizes the top and lays out both levels again, so no 1.2 figure
       carries over, and the margins were small (top setup +2.2 ps, tile power 165 uW
       under 12.0 mW, tile clock-pin slew 54.2 ps against 60 ps at SS). Islands among
       the table engine's registers would sit on the worst top path, and spare gates
       away from register clusters would stretch leaves near the slew limit.
     - medium
     - 1.3 is a new closure with every limit measured again. Islands keep off the cells
       of the 50 worst paths at placement and, at the top, of the paths from
       ``u_csr_regs.table_addr`` to ``u_table_engine.fetched_word`` (64 endpoints, four
       paths each). Each spare gate sits in its island at a register cluster of its
       domain.
     - the 1.3 release run's figures for every held limit, and the flat clock-pin slew
       at SS and FF (runs/025: 54.1 and 37.3 ps against 60 ps; tile power 11.843 mW;
       block power 131.33 mW; flat skew 91.3 ps at SS against 100 ps)

Release 1.4 review
------------------

The metal-only fix of the register port's reset (ECO-6 of 1.2) was read against the 1.3
bridge, reset synchronizer, clock gate and register map RTL, the interface, the spare
islands as built in 1.3, the 1.2 run records and the sign-off tool's rules for an ECO
level. Five findings were shown, and the change was made with each fix in place.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MF-1
     - ``rst_csr_n`` rises before ``clk_csr`` edge r and the initiator raises
       ``csr_req`` after it. The synchronized reset is still low at edges r and r+1, so
       a flag that follows ``csr_req`` while the reset is low takes the new request for
       one held through the reset, and the port and the initiator wait for each other.
     - high
     - ``seen_low`` is cleared only at a reset's first edge, found by ``reset_held``
       (the synchronized reset one edge late), and set by every later edge with
       ``csr_req`` low, the synchronizer's delay edges included.
     - the patched bench: a request raised at each delay edge and in the first
       ``clk_csr`` cycle after the reset, each performed; ``rtl`` and ``equiv`` at
       ``tieke_dcg_eco2``
   * - MF-2
     - The SoC pulses ``rst_csr_n`` during a ``CTRL`` write while its bus converter, not
       reset, holds ``csr_req`` until it sees ``csr_ack``. A fix that neither performs
       nor answers the held request leaves the register bus waiting until the initiator
       is reset.
     - high
     - The held request is answered once without effect: ``csr_ack`` with ``csr_error``
       high and ``csr_rdata`` 0, then the usual end of the handshake. The answer gate
       opens on the refusal as on a finish.
     - the patched bench: ``rst_csr_n`` at every offset of a ``CTRL``, register and
       table write with an initiator that waits for ``csr_ack``; the patched four-state
       testbench on the ECO netlist
   * - MF-3
     - The spare flop's D is the AND of the synchronized reset and its free input, so a
       change that wires only the free input clears the flag at every reset edge, and
       the held write runs again or every first request after a reset is refused.
     - medium
     - The change rewires both reset AND gates of the island's ``clk_csr`` pair: one
       feeds ``reset_held`` with the in-reset signal, the other feeds ``seen_low`` with
       its two terms. The patched RTL describes both registers with no reset term, as
       the gates make them. The spare report and the four-state run list them as used.
     - ``equiv`` and ``rtl`` at ``tieke_dcg_eco2``; the four-state simulation of the
       ECO netlist with ``csr_req`` high and low through ``rst_csr_n``
   * - MF-4
     - The register-port island has 12 free logic cells. The flag, the error answer and
       the ``INFO`` change together need more, and cones copied from a new synthesis come
       in cell kinds that the islands do not hold.
     - medium
     - The patch is written by hand in the spares' kinds (``eco/spare_patch.txt`` of
       1.4): the flag takes 9 cells and the error answer 7, 10 of the 12 free gates of
       the port island and a NAND2 of ``lane0feed``; ``INFO`` takes one AND gate and the
       tie-high cell of the ``lane1feed`` island, 15 um from ``u_csr_regs``' read gates.
     - the patch's count per function in runs/027 and runs/028; ``equiv``, ``frozen`` (no cell added,
       removed, resized or moved) and the spare report on the ECO database
   * - MF-5
     - The ``INFO`` wiring lies near ``u_csr_regs``, where some of the top's worst setup
       paths start, and in 1.2 spliced wires cost such a path 16 ps, which on 1.3's
       +12.2 ps would give a miss with no swap to win it back. The 1.2 splice also
       rerouted more held nets than its first bound allowed.
     - medium
     - The splice keeps a track's pitch clear beside the 569 nets of the setup paths
       within 20 ps of the worst (55 endpoints) and times those endpoints again before
       the route is accepted. The nets-rerouted bound (72) was set in the level's
       configuration from the patch before the first route.
     - the worst paths before and after the splice in runs/027 and runs/028 (no watched
       endpoint lost time); sign-off's ``slack``, ``goals`` and ``frozen`` at ``tieke_dcg_eco2``,
       and flat timing on the ECO layout

The patched bench found a sixth fault, older than 1.4. When ``rst_csr_n`` falls just after
the core half has answered a read, the core half's reset (two ``clk_core`` edges) cleared
the answer's data and error flag while the ``clk_csr`` half, whose reset takes two or
three ``clk_csr`` edges, still finished the access from its synchronizer. The initiator
got ``csr_ack`` with ``csr_error`` low and ``csr_rdata`` 0 (an ``INFO`` read at offset 2
in ``test=csr_reset``), in 1.3 as in the first 1.4 patch. The core half's answer gate now
opens on an answer only, not in reset, so the kept answer is the one that the
``clk_csr`` half reads; a refused request therefore no longer loads the ``clk_csr``
half's answer registers, and ``csr_error`` is their error flag or ``csr_ack`` with
``seen_low`` clear. Covered by the patched bench (``test=csr_reset``, held reads and
writes at every offset), ``equiv`` and ``rtl`` (runs/028).

Release 2.0 review
------------------

Release 2.0 is the 1.2 GHz grade of the 1.4 block. Its plan (the period, the RTL changes
for the shorter cycle, the power split, the layout and its closure) was read against the
requirements, the 1.4 block (specification, interface, RTL and constraints) and the run
records of 1.1 to 1.4, for faults between the parts, before the RTL and the flow were
changed. Five faults were shown with a failing case, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.0-1
     - The plan registers the prefix sums in carry-save form at edge 11. With the total
       kept in that form too, the pointer loop becomes a three-operand add (rp plus a sum
       and a carry row). With the total resolved at edge 11 instead, the tree keeps the
       depth that fails, about -43 ps at 833.3 ps.
     - high
     - The loop stays a two-operand add of resolved values. The total is resolved at
       edge 12 into ``group_total``, the running pointer lags one group, and each start
       pointer adds ``group_total`` as a feed-forward operand (the specification,
       "Pipeline and latency"). The latency stays 15.
     - the top bench (latency 15, DWA against the model, the ``DWA_OFF`` runs); the
       start registers' paths with the ``DWA_OFF`` gate timed at SS in the trial
       placement, runs/030
   * - 2.0-2
     - The power split leaves the top almost nothing for its speed work. Scaled to
       1.2 GHz, a tile draws about 12.63 mW and the top's own cells about 39.0 mW.
       Against goals of 13.0 mW for the tile and 143.2 mW for the block, the top's own
       cells keep 39.2 mW if every tile uses its whole goal, which leaves 0.2 mW for
       every added register, threshold swap and hold cell. About 100 pipeline flops
       alone draw about 0.25 mW.
     - high
     - Our own budget holds each tile to 12.75 mW, which gives the top's own cells about
       2 mW over their scaled figure. The specification's goals stay figures for a whole
       level.
     - the power breakdown by level and by kind of cell in each 2.0 run record;
       sign-off's ``power_mw`` goals at both levels
   * - 2.0-3
     - The list of paths that fail at 833.3 ps leaves out the table read-back, an 8:1
       choice among the SRAM outputs along the 456 um column in one cycle, which starts
       at the SRAM's slow output. It was the worst path of 1.1 (+8.8 ps) and of the
       routed 1.3 top before repair (-12.2 ps), about -68 ps at 833.3 ps. The plan also
       lets the SRAMs move, which stretches the lane's path from edge 3 to edge 5 that
       the tile's budgets take as about 20 um.
     - high
     - Each copy registers its read word beside its SRAM, and the engine takes it one
       step later (the specification, "Table engine"). The SRAMs stay beside their tiles.
     - the table read runs of the top bench; the read-back path at SS in runs/030
   * - 2.0-4
     - The plan routes the top from a negative placement and counts on repair. In
       runs/025 the 1.3 top fell from +15.1 ps at global route to -12.2 ps routed, and
       reached +12.2 ps only after two repair rounds and 11 threshold swaps. Each reroute
       of the whole die moved untouched paths by more than 10 ps. From -42 ps the same
       loss gives about -70 ps routed.
     - high
     - The top is detail-routed only when its setup at SS after global route is at
       least +15 ps. The RTL changes carry the 55.5 ps of the shorter period, and repair
       only wins back what routing loses.
     - the global-route and routed setup of each top attempt in its run record, runs/030
       on
   * - 2.0-5
     - The plan asks for a defined power-up value of the register port's flag, which
       cannot be built. Registers have no asynchronous reset, and ``reset_held``, which
       marks a reset's first edge, is random at power-up. A rule that clears the flag in
       every power-up reset must clear it at every reset edge, and then a request raised
       during the reset synchronizer's delay edges is refused. The 1.4 bench requires
       such a request to be performed (its MF-1 runs) and accepts either outcome at
       power-up.
     - medium
     - 2.0 keeps the 1.4 rule. A request held high through the power-up reset is
       performed once or refused, as the interface states.
     - the top bench's MF-1 and power-up runs; the four-state simulation of the final
       netlist

Less serious points were taken into the plan as well. The one-period maximum delays, the
views' constraints and the synthesis period follow the period. The I/Q input paths lose
55.5 ps like every other path, so they are listed as a class of their own, and input hold
is repaired with as few cells as possible. The tile is expected to close with its 1.3
structure, and since it is laid out again it is held to the 10 ps flat hold aim, with a
hold margin of 16 ps in its flow. ``INFO`` reads the same in both grades. The bench
prints the streaming window in whole nanoseconds, which moves the power figure by less
than 0.1%. A resolution-time figure for the synchronizers was not taken, because the kit
gives no metastability data.
