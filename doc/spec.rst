Tieke-DCG specification
=======================

Tieke-DCG turns eight I/Q samples per core clock into cell codes for a multiphase
Cartesian RF-DAC. Release 2.0 runs at 1.2 GHz, so it handles 9.6 GS/s. It is a speed
grade of Release 1.4, the 1.125 GHz (9 GS/s) part, and keeps its function, outline, pins,
ports, port budgets, register map and latency in cycles. Eight identical tiles
(``dcg_tile``, instances ``u_tile_0`` to ``u_tile_7``) each form one polyphase lane.
The top (``tieke_dcg``) holds the input feeders, eight copies of the correction table
in ``fakeram_256x64`` macros, the data-weighted-averaging (DWA) pointer logic and the
register port. The tile is hardened once and placed eight times.

This document gives the function, the timing plan, the floorplan and the clocking.
The ports and registers, with every access outcome, are in ``interface.rst``.

Levels, clocks and modes
------------------------

===========================  ===========================================================
Item                         Value
===========================  ===========================================================
Top level                    ``tieke_dcg``
Hardened tile                ``dcg_tile``, 8 instances ``u_tile_0`` to ``u_tile_7``
Core clock                   ``clk_core``, 833.3 ps (1.2 GHz) in ``func``
Core clock of Release 1.4    ``clk_core``, 888.8 ps (1.125 GHz) in ``func``
Register-port clock          ``clk_csr``, 4.0 ns, asynchronous to ``clk_core``
Modes                        ``func``, and ``shift`` with both clocks at 10 ns
Resets                       ``rst_core_n``, ``rst_csr_n``, asynchronous, low-active
Setup and hold uncertainty   27 ps and 8 ps, both modes, both levels
Corners                      setup at SS (0.63 V, 100 C), hold at SS and FF
===========================  ===========================================================

Every register is a scan flip-flop without asynchronous reset, since ASAP7 has no
scan flip-flop with one. Each reset input therefore passes through a reset
synchronizer and the logic uses synchronous reset. Both clocks must run while a reset
is asserted. Every clock gate is held open while its domain's synchronized reset is
asserted, so reset reaches every register behind a gate.

``scan_mode`` is a static test input. It is 0 in ``func`` and 1 through scan shift and
capture. ``scan_enable`` selects shift and is the test enable of every clock gate.

Lane function
-------------

Each lane takes one sample per core cycle, a pair of 16-bit two's-complement values
(I, Q). All arithmetic below is exact integer arithmetic.

Sector
~~~~~~

Phase vector k (k = 0 to 15) points at 22.5k degrees. Sector k lies between vectors k
and (k+1) mod 16. A point on vector k (k = 1 to 15) belongs to sector k-1. A point on
vector 0 (I > 0, Q = 0) and the point (0, 0) belong to sector 0.

The 22.5 degree boundaries use the constant T = 27146, which is round(tan 22.5 deg x
2^16). The decision rotates the point into one of four quadrants, each of which covers
a half-open range of angles, and then compares within the quadrant.

======================  =============================  ============  ============
Quadrant q              Condition                      u             v
======================  =============================  ============  ============
0, angles (0, 90]       I >= 0 and Q > 0               I             Q
1, angles (90, 180]     I < 0 and Q >= 0               Q             -I
2, angles (180, 270]    I <= 0 and Q < 0               -I            -Q
3, angles (270, 360)    I > 0 and Q < 0                -Q            I
======================  =============================  ============  ============

Points with Q = 0 and I >= 0, including (0, 0), take sector 0 directly. Otherwise u >= 0
and v > 0, and the sector is 4q + j, where j is the first row of this table whose test
holds:

===  ==============================
j    Test
===  ==============================
0    v x 65536 <= u x T
1    v <= u
2    u x 65536 >= v x T
3    always
===  ==============================

Because u and v are \|I\| and \|Q\| in swapped order in quadrants 1 and 3, the strictness
of each comparison on \|I\| and \|Q\| depends on the quadrant. In hardware the three
comparisons are made on \|I\| and \|Q\| and their products with T, and the quadrant
selects the strict or non-strict result. The only exact ties with the tan 22.5
boundaries in range are at \|I\|, \|Q\| = 32768 and 13573 (in either order). I = 0 with
Q < 0 lies on vector 12 and so in sector 11.

Examples that verification must reproduce:

=================  ======
(I, Q)             Sector
=================  ======
(1000, 0)          0
(0, 0)             0
(1000, 1000)       1
(0, 1000)          3
(-1000, 1000)      5
(-1000, 0)         7
(-32768, 13573)    6
(-32768, -13573)   8
(0, -1000)         11
(1000, -1000)      13
(32767, -1)        15
(-32768, -32768)   9
(13573, -32768)    12
=================  ======

Bin
~~~

m = min(max(\|I\|, \|Q\|), 32767) and bin = m[14:11]. The clamp keeps -32768 from
wrapping to bin 0, so a full-scale negative sample falls in bin 15.

Table and coefficients
~~~~~~~~~~~~~~~~~~~~~~

The table address is {sector, bin}, eight bits, sector in the upper four. A table word
holds four signed 16-bit coefficients:

==========  ===========
Word bits   Coefficient
==========  ===========
15:0        c0
31:16       c1
47:32       c2
63:48       c3
==========  ===========

The coefficients are the inverse of the matrix of the two adjacent phase vectors,
with the per-sector, per-bin correction folded in, in Q2.13 format (8192 is 1.0). The
table format does not depend on the coefficient width.

``COEF_WIDTH`` (13 to 16) sets how many upper bits of each field the tile uses. The
tile clears the low 16 - ``COEF_WIDTH`` bits of every field, so a coefficient keeps its
scale at every width. For example c0 = 0x2001 is used as 0x2000 at ``COEF_WIDTH`` = 13.

A sample that is not live (muted, or forced to zero during a flush) uses zero
coefficients, whatever the table returns. An unwritten table word therefore never
reaches the products.

Change of basis, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With c0 to c3 the coefficients as used::

    A = c0 x I + c1 x Q
    B = c2 x I + c3 x Q

A and B are exact (34-bit signed is enough). Each is shifted right by 16 with
rounding half up and saturated to 12 bits::

    a = clamp(floor((A + 32768) / 65536), 0, 4095)
    b = clamp(floor((B + 32768) / 65536), 0, 4095)

With c0 = 8192 and I = 32767 the result saturates at 4095, so full scale reaches every
unary cell.

Codes
~~~~~

For each vector slot (a, then b) the tile forms:

- count = value[11:5], 0 to 127, as a thermometer of 127 lines (line i lit when
  i < count)
- the binary LSBs value[4:0]
- a 4-bit phase index, the sector k for slot a and (k + 1) mod 16 for slot b

The 127 thermometer lines are rotated by the slot's start pointer p (below). Unary cell
c of a slot is lit when (c - p) mod 127 < count. The lit cells are therefore p, p+1,
... p+count-1, modulo 127.

Each lane's 272-bit code is laid out as follows. Lane l occupies ``cell_code`` bits
272l+271 down to 272l.

==========  ===============================
Lane bits   Field
==========  ===============================
126:0       unary cells of slot a, cell c at bit c
131:127     binary LSBs of slot a
135:132     phase index of slot a
262:136     unary cells of slot b, cell c at bit 136+c
267:263     binary LSBs of slot b
271:268     phase index of slot b
==========  ===============================

The muted code of a lane is the code of the sample (0, 0): no unary or binary cell on,
phase indexes 0 and 1. Only lane bit 268 is set.

Data-weighted averaging
~~~~~~~~~~~~~~~~~~~~~~~

Each slot has its own running pointer rp (0 to 126), cleared by core reset. The
samples that the eight lanes capture on one clock edge form a group. For a group with
slot counts n_0 to n_7, lane l starts at

    p_l = (rp + n_0 + ... + n_(l-1)) mod 127

and rp then advances to (rp + n_0 + ... + n_7) mod 127 for the next group. Every
group advances rp, forced-zero ones included, but their counts are zero. Groups are
taken in the order in which they reach the port registers.

Modulo 127 is one's-complement addition on seven bits. The hardware adds with an
end-around carry, whose result can be 127, the second code of zero. Up to Release 1.4
the running pointer and the start pointers mapped 127 to 0. From Release 2.0 no sum is
folded: the running pointer only feeds end-around adds, which take 127 as zero, and the
tile's rotator turns the 127-cell ring by 1 + 2 + ... + 64 = 127 places for a start
pointer of 127, which is no turn at all.

DWA bypass
~~~~~~~~~~

From Release 1.2, ``CTRL.DWA_OFF`` turns the rotation off, so that the SoC can measure
the static mismatch of the DAC cells, which rotation hides. A group that is captured
while the bit is 1 has p_l = 0 for every lane in both slots, so each unary code is the
plain thermometer code (cells 0 to n_l - 1). rp still advances by the group's total,
exactly as above, so when the bit returns to 0 the rotation goes on from rp as if it
had never been bypassed.

The setting travels with the sample, as mute does. A ``CTRL`` write takes effect in the
core domain on one edge, and the first group captured after that edge is the first one
with the new setting of both ``MUTE`` and ``DWA_OFF``. One write that changes both
therefore changes them on the same group, and all eight lanes and both slots of a group
always have the same setting. The write takes effect before ``csr_ack`` rises, so from
15 ``clk_core`` cycles after ``csr_ack`` rises ``cell_code`` shows only groups with the new
setting.

- Edge 0: the feeder takes the flag with the sample, on its own clock enable. A run
  flag of the pointer logic would be one cycle late here, because the run flags' clock
  gate opens one cycle after the feeder's when a flush ends (the first live group of an
  unmute write would be missed).
- Edges 1 to 11: the flag travels beside the run flags in the pointer logic, eleven
  registers on the run flags' gated clock.
- Edge 12: the edge-11 flag of the group that the start registers load gates the D input
  of each of the 112 start registers (8 lanes, 2 slots, 7 bits) after the start add.
  The pointer stage's clock gate is not used, because it also clocks the running
  pointer and, from 2.0, the group total.

Release 1.0 and 1.1 have no bypass: ``CTRL`` bit 1 reads 0 and ignores writes, and
``INFO.REVISION`` reads 0. Release 1.2 was made as an ECO on the routed top of 1.1 (the
tile is unchanged). From Release 1.3 the bypass is part of ``rtl/`` and is synthesized and
laid out with the rest of the top, and ``INFO.REVISION`` still reads 1, since the register
map is the same as in 1.2. It reads 2 from Release 1.4, whose register port refuses a
request held through ``rst_csr_n`` ("Resets"), and in Release 2.0, which has the same
register port.

Pipeline and latency
--------------------

Edges are counted from the clock edge that captures a sample at the top's port
registers (edge 0). A sample captured at edge n is on ``cell_code`` from edge n+15
until edge n+16. The latency is 15 cycles (12.5 ns at 1.2 GHz, 13.3 ns in Release 1.4),
fixed, for every sample, whatever the data, mute or table state.

=====  ========  ===================================================================
Edge   Place     Registered result
=====  ========  ===================================================================
0      top       I/Q port registers beside the west pins, mute forcing, the group's
                 ``DWA_OFF`` flag (from 1.2)
1      tile      input registers
2      tile      \|I\|, \|Q\|, quadrant, and \|I\| x T, \|Q\| x T
3      tile      sector and bin, the table address at the tile's west edge
4      top       table address captured by the SRAM (read data 218 ps later,
                 240 ps with the 10% derate on its typical-only view)
5      tile      coefficient registers (zero for a sample that is not live)
6      tile      Booth partial products
7      tile      partial-product compression
8      tile      final adds for A and B
9      tile      round and saturate, counts registered at the tile's west edge
10     top       counts of all eight lanes, registered beside the pointer logic
11     top       prefix sums of the counts in carry-save form, a sum row and a carry
                 row each (resolved mod 127 up to 1.4)
12     top       group total (resolved), running pointer, lane start pointers p_l
                 (0 for a bypassed group, from 1.2)
13     tile      start pointers, thermometer decode of the held values
14     tile      rotator levels 1 to 4
15     tile      rotator levels 5 to 7, into the output registers at the east edge
=====  ========  ===================================================================

The counts travel up to about 3.5 tile pitches (about 220 um) to the pointer logic at
mid height. A nine-operand modulo-127 add after that wire misses the period at SS, so
the wire gets its own cycle (edge 10), the prefix sums are precomputed (edge 11), and the
loop itself is a two-operand modulo-127 add beside the running pointer (edge 12).

Up to Release 1.4, edge 11 resolved each prefix sum and the total, with two 4:2
compressor levels and an end-around add in one cycle. In the 1.3 layout that path
(``u_dwa.u_slot_b.count_held`` to ``prefix_held``) had +12.2 ps at 888.8 ps after repair,
which is about -43 ps at 833.3 ps, with 55 endpoints within 20 ps of it. From 2.0 edge 11
registers each prefix in carry-save form (``prefix_sum`` and ``prefix_carry``, the two
compressor levels only), and the end-around adds move to edge 12.

A total left in carry-save form would make the loop a three-operand add. The total is
therefore resolved into a register of its own, ``group_total``, and the running pointer
lags one group: ``running_pointer`` holds the totals of every group before the one loaded
last, whose total waits in ``group_total``. Their sum is always the rp of the function
above. At edge 12:

- ``group_total`` takes the end-around add of ``prefix_sum[7]`` and ``prefix_carry[7]``.
- ``running_pointer`` takes the end-around add of ``running_pointer`` and
  ``group_total``. This two-operand add of resolved values is the whole loop.
- ``lane_start[0]`` takes ``running_pointer`` + ``group_total``.
- ``lane_start[l]`` (l = 1 to 7) takes ``running_pointer`` + ``group_total`` +
  ``prefix_sum[l-1]`` + ``prefix_carry[l-1]``, through one 4:2 compressor level and an
  end-around add. This add is feed-forward and lies outside the loop.
- A bypassed group loads 0 into its start registers and still advances both
  ``group_total`` and ``running_pointer``.

The codes and the latency are those of 1.4, and rp still advances every cycle by the
total of that cycle's group. Only the start pointer's code differs, since 2.0 can send
127 where 1.4 sent 0.

The limit on latency is 20 cycles. We keep the other 5 cycles for repairs found in
layout (an added wire stage). Each one used will be recorded here.

Mute and flush
--------------

The mute bit (``CTRL.MUTE``) is set by core reset and changed only by register writes.
While it is set, the feeders force I and Q to zero from the next captured sample on.
The forced-zero samples travel through every stage, the count and pointer stages
included, with their stage enables on.

The status bit ``STATUS.MUTED`` rises 16 core cycles after ``CTRL.MUTE`` is set. By
then every lane shows the muted code on ``cell_code``, every count is zero and the
pointers hold. The stage clocks then stop. Clearing ``CTRL.MUTE`` clears
``STATUS.MUTED`` on the same edge, and the next captured sample is live. A mute write
takes effect in the core domain before its access is acknowledged, so the change of
samples lies between the request and the acknowledge of that write.

Core reset sets ``CTRL.MUTE`` and ``STATUS.MUTED`` and loads the muted code into every
output register, so the block comes out of reset muted, with rp at zero. Only a
register write clears mute.

The forced-zero groups of a flush carry their ``DWA_OFF`` flag like any group, but their
counts are zero, so no unary cell is on whatever their start pointers are. A change of
``DWA_OFF`` during a flush or while muted is therefore not seen on ``cell_code``, and rp
holds. The first live group after an unmute uses the setting in force when it is
captured, which includes a ``DWA_OFF`` change made by the unmute write itself.

Table writes and table reads through the register port are accepted only while
``STATUS.MUTED`` is set. A table write goes to one address of all eight copies and is
acknowledged after the last copy is written, so a later unmute can never overtake it.
A table access steals the SRAM port from the tile's read. That read returns a wrong
word, but its sample is not live, so it uses zero coefficients and the lane keeps the
muted code.

Table engine
------------

The table engine (``u_table_engine``) runs every table access from the register port in
a fixed sequence of ``clk_core`` edges, counted from the edge that registers its command.
A write goes to all eight copies, a read to copy ``TABLE_ADDR[10:8]``.

=====  =========================================================================
Edge   Registered result
=====  =========================================================================
0      command in the engine (write or read, copies selected)
1      address, write data and write flag in each selected copy's command stage
       beside its SRAM
2      command taken by the SRAM, which writes the word or delivers the read word
       218 ps later (240 ps with its derate)
3      for a read, the word in the copy's read register ``read_word`` beside its
       SRAM
4      the engine's done flag, and for a read ``fetched_word``, taken from
       ``read_word`` of the copy that the engine's ``read_select`` names
=====  =========================================================================

The read register is behind a clock gate of its own, opened by ``read_held``, which
marks an engine read of that copy, so tile reads never load it. The word then leaves a
register for its trip along the 456 um column to the engine, where the 8:1 choice among
the copies is made. The choice takes its select from ``read_select``, a copy of
``TABLE_ADDR[10:8]`` that the engine registers with the command, and not from the
address register in the register block. Each copy also takes the core reset through a
register of its own (``local_reset_n``), one cycle late, so that the reset net has one
load per copy instead of every gate enable and register along the column. For the same
reason each tile takes ``rst_core_n`` from a distribution register of its own
(``u_tile_reset_0`` to ``u_tile_reset_7``), fed from the core reset synchronizer and placed
in the west strip beside the tile's north-west corner, where up to 1.4 one register at
the pointer logic served all eight tiles.

Up to Release 1.4 the engine took ``fetched_word`` straight from the SRAM outputs at edge
3, so the wire and the 8:1 choice followed the SRAM's slow output in one cycle. That path
was the worst of 1.1 (+8.8 ps) and of the routed 1.3 top before repair (-12.2 ps at
``fetched_word[13]``), which is about -68 ps at 833.3 ps. From 2.0 every table access,
read or write, is done one ``clk_core`` cycle later. The SRAMs stay beside their tiles,
and the lane's own path from its SRAM to the tile's coefficient registers is unchanged.

Valid and live samples
----------------------

Each sample carries two flags along the pipeline.

- live: the sample was taken from the ports, not forced to zero. Only a live sample
  uses the table's coefficients.
- run: the sample must travel to the outputs. Live samples and the forced-zero
  samples of a flush are run samples. A sample captured while ``STATUS.MUTED`` is set
  is not.

A stage is enabled while the sample arriving or the sample it holds is a run sample.
After a flush the last run sample is a zero sample, so every stage holds the code of
(0, 0) and the stage clocks stop with the outputs at the muted code.

Resets
------

Each reset alone acts as follows.

``rst_core_n`` clears every register in the ``clk_core`` domain except the core half
of the register-port bridge. Control registers take their reset values
(``CTRL.MUTE`` = 1, ``CTRL.DWA_OFF`` = 0, ``STATUS.MUTED`` = 1), the staging and address registers clear,
the pipelines clear, rp clears and the output registers load the muted code.
``cell_code`` shows the muted code from the fifth ``clk_core`` edge after ``rst_core_n``
falls (the sixth if the fall meets an edge). Until then a lane may still show the code
of an earlier sample. While the core domain is in reset the bridge's core half answers
every request with ``csr_error`` and no effect. If the core domain enters reset while an accepted access
is outstanding (a table write or read that has not completed), the bridge ends that
access with ``csr_error`` and ignores any later completion. After such an error on a
table write, the addressed table word is undefined in every copy and must be
rewritten.

``rst_csr_n`` clears the ``clk_csr`` half of the bridge and, through its own
synchronizer in the ``clk_core`` domain, the core half, except the core half's last
answer (read data and error flag), which is kept. It leaves the core registers, the
tables and the pipeline alone. An access in progress is dropped without an acknowledge,
unless the core half answered it before the reset reached the ``clk_csr`` half, which
takes two or three ``clk_csr`` edges against the core half's two ``clk_core`` edges: the
``clk_csr`` half then finishes it with the kept data and error flag, and the reset clears
``csr_ack`` one cycle later. After reset each half accepts a new request only once it has seen the
other half idle, so a request that was pending when the reset came is never executed
again.

The ``clk_csr`` half also keeps the flag ``seen_low``, "``csr_req`` seen low since this
reset began". It is cleared at the first ``clk_csr`` edge of a reset, the first at which
the half's synchronized reset is low, and set by every later edge with ``csr_req`` low:
the edges during the reset and the two of the synchronizer's delay after ``rst_csr_n``
rises count. After that first edge the reset does not force it. A second register,
``reset_held``, holds the synchronized reset one edge late to find that first edge. In
IDLE a request goes on to the core half only with ``seen_low`` set. With it clear the
request was held high through the reset, and the half answers it at once with
``csr_ack`` and waits in DONE for ``csr_req`` to fall, as for any answer. ``csr_error`` is
the answer's error flag or ``csr_ack`` with ``seen_low`` clear, which holds only in such a
refusal, and ``csr_rdata`` is still 0 from the reset. So a request raised after the reset began, with ``csr_req`` low
at some edge since, is performed, and no access is performed twice. Neither register has
a reset term, so at power-up the flag's value is not defined until ``csr_req`` is low at
an edge, and a request held high through the power-up reset is either performed once or
refused.

Minimum lengths, with both clocks running:

===============  ======================  ===============================================
Reset            Minimum asserted time   Reason
===============  ======================  ===============================================
``rst_core_n``   8 ``clk_core`` cycles   two-stage synchronizer, the distribution
                                         register of a tile or a table copy and
                                         one cycle of reset at every register,
                                         with margin
``rst_csr_n``    6 ``clk_csr`` cycles    two-stage synchronizer in ``clk_csr`` and one
                 and 8 ``clk_core``      in ``clk_core``, so both halves of the bridge
                 cycles                  are in reset together for at least one
                                         ``clk_csr`` cycle. ``rst_csr_n`` does not clear
                                         the register block or the table engine, so a
                                         table access that the core half accepted
                                         before the reset completes up to 6
                                         ``clk_core`` cycles later. It must have
                                         completed before the core half leaves reset
===============  ======================  ===============================================

A reset released after its minimum length leaves every register of its domain in its
reset value, from any start state. The first register access may start in the first
``clk_csr`` cycle after ``rst_csr_n`` rises. A request that reaches the core half while
the core domain is in reset ends with ``csr_error`` and has no effect. The request level
and the reset come through separate two-stage synchronizers. A request that the
``clk_csr`` half takes (at the ``clk_csr`` edge that first samples ``csr_req`` high) one
``clk_core`` cycle or more after ``rst_core_n`` rises is always performed, and one taken
earlier may be performed or refused. Software that must not have a write performed
across a core reset waits for the reset to end before it starts the write.

Clock-domain crossings
----------------------

The register port's bridge is the only crossing. The ``clk_csr`` half holds the
address, the write data and a request level. The core half sees the request level
through a two-stage synchronizer, takes the address and data (stable while the level
is high), performs the access and returns an acknowledge level, the read data and the
error flag, which the ``clk_csr`` half sees through another two-stage synchronizer.
The read data and error flag are stable while the acknowledge level is high. The
handshake is four-phase in both directions. Each reset input has its own synchronizer
for each domain that it resets.

Clock gating and scan
---------------------

Every register group is behind an integrated clock gate (wrapper ``dcg_clock_gate``
around the kit's ICG cell). The test enable is ``scan_enable``. The enable is the
group's load condition, forced on while the domain's synchronized reset is asserted.
Datapath stages are enabled by the run flags above, control registers by their write
strobes.

Each tile has eight scan chains (``scan_in[7:0]`` on its north edge, ``scan_out[7:0]``
on its south edge). The top strings chain k through the tiles from tile 0 to tile 7,
adds its own ``clk_core`` registers to those chains, and puts the ``clk_csr``
registers on a ninth chain of their own, so no chain crosses domains. No chain ends on
the first stage of a synchronizer. During scan test ``scan_mode`` holds the SRAM chip
and write enables off, so neither shift nor capture ever writes a table.

Floorplan
---------

The tiles form one column on the east side of the die, tile 0 at the north, all in R0
so every lane has the same pin order. The feeders, the SRAMs and the rest of the top
logic form a strip on the west side. Data flows west to east in every lane.

::

    north: register port, resets, scan in       clk_csr logic and bridge
    +-----------+------------------------------+
    | SRAM 0    |  tile 0                      |-> cell_code lane 0
    | feeder 0  |                              |
    +-----------+------------------------------+  channel up to 12 um
    |   ...     |   ...                        |
    | pointer logic at mid height, clk_core pin on the west edge
    |   ...     |   ...                        |
    | SRAM 7    |  tile 7                      |-> cell_code lane 7
    +-----------+------------------------------+
    south: scan out

Sizes, from the first synthesis at ``COEF_WIDTH`` = 16 and the macros' LEFs:

- Tile. 14,897 cells and 1,914.6 um2 at synthesis. At 52% utilization the core is
  85.8 x 42.7 um and the die 88.0 x 45.1 um, about 2:1. The plan had 22,000 cells and
  92 x 46 um.
- Column. The tile pitch is 56.16 um, which leaves channels of 11.09 um between tiles.
  With the north and south bands the die is 455.76 um high and 130.46 um wide (3.49:1).
- SRAM. 16.72 x 42 um, mirrored (MY) so that its pins, all on one edge, face its tile,
  and centred beside it against the west core edge.
- West strip. Between the SRAMs and the tiles an 18.6 um band holds the feeders, the
  table command and read registers and the pointer logic at mid height.
- Cell-code pins. 2,176 pins on the east edge, each level with the tile pin that drives
  it, on M4 and M6. A strip of 5.3 um between the tiles' east edges and the die edge
  holds the port buffers.
- Inside the tile the output registers lie along the east edge, the count and address
  registers along the west edge, and the rotators between the thermometer decoders
  and the output registers.

Tile pins are by side: ``clk_core`` at the middle of the west edge, samples, the
table address and coefficients, the counts and the start pointers on the west edge,
``cell_code`` on the east edge in bit order from north to south, scan inputs and reset
on the north edge and scan outputs on the south edge.

Clock tree
----------

Insertion delay from ``clk_core`` to every register and SRAM clock pin is at most
595 ps and skew at most 100 ps, at SS. We aim at 90 ps of skew at SS and FF, so that a
rebuild stays under 100 ps, and at 60 ps of slew on every clock pin at TT. All figures
below are late arrivals at SS with the 5% derate.

The tree has two branches from the west pin, built so that every group of sinks ends at
one target arrival:

- Root. The builder balances the eight tile clock pins and one buffer,
  ``clock_top_buffer``, to one arrival (``-no_insertion_delay``, so the tiles' own
  insertion is not counted here). The top branch behind ``clock_top_buffer`` is deeper
  than a tile's own tree, so the balance step then moves ``clock_top_buffer`` up the root
  tree by that lead (89 ps at placement), and the tiles' own insertion becomes the
  target.
- Top branch. ``clock_top_buffer`` sits in the west strip level with the pin and drives
  a binary spine of BUFx12f buffers down the strip (halves, quarters, then one tap level
  with each tile), so every tap is three buffers and the same wire length from it. Each
  top clock gate and ungated register hangs on the tap of its band. The builder then
  builds a tree for each tap and for each gate's output, and nothing else, since the
  spine is left out of its net list.
- Leaves. Where the builder's leaf reaches registers more than 30 um apart, or its
  farthest register lies more than 30 um from the leaf's driver (the builder leaves some
  leaf buffers at the branch point), the leaf is cut into runs along its long side of at
  most 24 um and 12 registers, each behind a BUFx6f of its own at its registers. The
  builder's own trees also use BUFx6f, with no dummy loads.
- SRAMs. The SRAM clock pins are kept off the tree while it is built and then clocked
  from the net that feeds their own table's command gate, which lies beside them.
- Balance. Each group (a tile clock pin with the tile's Liberty insertion behind it, a
  clock gate, an SRAM pin or an ungated register) is a balance point. The target is the
  later of the latest tile's centre and the median centre of the top's points, fixed at
  the start. An early point gets a buffer in front of it, and a late one is moved up one
  level of the tree, one step a round, until every centre lies within 12 ps of the target.
  The buffer next to the point is a BUFx4f (a BUFx12f at an SRAM's 25 fF clock pin), and
  each buffer before it in the chain is a BUFx2, which spends a fifth of a BUFx12f's
  energy for the same step.

The groups' own spreads set the skew. Inside the tile the registers lie 157.5 to
217.9 ps behind its pin in its Liberty view at SS (45 ps apart in flat timing). The
top's gated groups spread by up to 35 ps (the DWA gates' trees) and are centred on the
target within 12 ps, so they fall inside the tiles' window and the skew stays near the
tiles' own spread plus the tile pins' mismatch.

Insertion budget, with the figures of the routed top (runs/007, flat figures runs/009):

============================================  ========  ================================
Segment                                       Budget    Measured
============================================  ========  ================================
Pin to a tile clock pin, balance included     300 ps    255.7 to 270.1 ps
Tile clock pin to its latest register         240 ps    233.6 ps (tile's own run, runs/004)
Margin                                        55 ps
Pin to any register or SRAM (flat)            595 ps    491.8 ps at SS, 310.0 ps at FF
============================================  ========  ================================

The tile's share was 230 ps in the first plan. Its routed tree reaches 233.6 ps in its
own run, so the share is set to the measured figure rounded up, and the top's share stays
at 300 ps. Flat skew over every register and SRAM is 54.7 ps at SS and 46.3 ps at FF
(runs/009), of which the tiles' own registers take 51.7 ps and 46.3 ps.

Power grid
----------

Tiles have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top
has M8 and M9 straps over the whole die at 10.8 um, tied to the tile pins through M7
straps at 10.8 um, and the same lower grid in the west strip. The top's supply pins are
its M9 straps. Nearly all of the top's drop lies between the M9 straps and the tiles'
pins, where the current runs along the M7 and M8 straps. At 21.6 um for M8 and M9 the
tiles' VSS sat at 2.04% (runs/007). ``make top-grid-study`` loads only the tiles, each
at its 13.52 mW, and gives 14.3 mV (2.04%) on VSS at 21.6 um, as sign-off did, 10.7 mV
with M8 at 10.8 um, and 9.2 mV (1.32%) with both at 10.8 um, which the top now uses. M8
and M9 carry no signals, so their density costs no routing. The 3% static
IR-drop limit is shared as 1.0% for the tile and 2.0% for the top, with 3 mW for each
SRAM. The top's analysis loads each tile's supply pins with the power measured in the
tile's own sign-off run, and fails if that load is missing.

Signal routing stops at M6 in the tile and at M7 at the top.

Spare cells
-----------

Every hardened level carries islands of spare cells, so that a later fix can be made in
the metal layers alone. An island holds the cells that a late change usually needs: a
gate on a control path, a register with reset and a hold-or-load input, a drive buffer
and hold delay. The mix follows the 1.2 change, which needed 13 scan flops, 112 AND2
gates, NOR2, AND3 and AND4 gates, AND-OR gates, inverters and buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Kind
     - Cell
     - Count
     - Use
   * - register pair
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register of the domain, on the scan chain of its neighbours
   * - reset gate
     - ``AND2x2_ASAP7_75t_L``
     - 2
     - one on each spare register's D, its second input tied low
   * - clock gate
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - clocks the pair; open during reset, closed after it
   * - logic
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2`` (2 each), ``OAI21x1``, ``AO22x1``, ``XOR2x1``
     - 9
     - inputs on a tie cell, outputs open
   * - inverter, buffer
     - ``INVx2`` (2), ``BUFx4f``
     - 3
     - inversion and drive, inputs tied low
   * - hold delay
     - ``HB2xp67``, ``HB4xp67``
     - 2
     - hold repair by metal (the kit's delay cells give 13 to 35 ps at FF)
   * - ties
     - ``TIEHIx1``, ``TIELOx1``
     - 2
     - constants for the island's inputs and for a change

An island is 21 cells and 2.6 um2 of cells. All are LVT, since a metal-only change cannot
swap a threshold later. The clock gate is the one-times cell because it drives only the
pair, which keeps the load on its leaf of the tree small. The NAND2 inputs are tied high
and all other free inputs low.

The spare registers reset like every other register, so a change that uses one needs no
new reset logic. Each D is the AND of the domain's synchronized reset (low-active) and a
tied-low input, and the clock gate's enable is the domain's in-reset signal (the
synchronizer's inverted output). The gate is therefore open during reset, as every gate
of the block is, and the pair loads 0. After reset the gate is closed, so the pair holds
0 and draws no clock power in functional mode. In scan mode the gate passes the clock
through its test enable ``scan_enable`` and the pair shifts on the chain of its
neighbours, so every flop of the block is on a chain. A change that uses a spare register
connects the free input of its reset gate, takes its QN, and ORs its load condition into
the clock gate's enable.

Islands are placed by query from the registers that they serve, so that every
standard-cell register of a level lies within 30 um (Manhattan, centre to the island's
centre) of an island with a register pair of its own clock domain.

- Tile: a grid of 3 by 2 islands over the 85.8 x 42.7 um core. Each starts at the
  centroid of the registers in its sixth of the core, so the farthest register is about
  25 um from an island.
- Top: two islands for each lane in the west strip, one at the pointer logic's
  mid-height, and one at the register port with a ``clk_csr`` pair and a ``clk_core``
  pair (18 islands, 383 cells). The register port island starts among the ``clk_csr``
  half of the bridge and its reset synchronizers. Its ``clk_core`` pair takes the
  bridge's reset (``rst_csr_n`` synchronized into ``clk_core``), as the core half of the
  bridge does, because the next planned fix lay there in 1.3. The pointer island starts
  among the edge-12 registers of the pointer logic (from 2.0 the group totals and the
  start registers of every lane with the running pointers) and its run flags. Each lane
  band splits its other registers into two clusters, started from the feeder and table
  registers of the lane and from the rest, by a few rounds of nearest-centroid
  assignment.

From its start an island moves to the emptiest clear spot within a few microns. It keeps
3 um from the core edges, where the pins are, 1 um from the cells of the 50 worst setup
paths at placement, 2.5 um from the tile's output registers, 1.5 um from the macros, and
clear of the islands already placed. At the top it also keeps 1 um from the cells of the
paths from ``u_csr_regs.table_addr`` to ``u_table_engine.fetched_word`` (64 endpoints, four
paths each) and stays in the west strip, since the channels between the tiles are kept
for routing. The spare clock gate is part of the
island, which lies at a register cluster of its domain, so it joins a nearby leaf of the
tree.

Spares are made after global placement, before the scan chains are stitched, and are
fixed after legalization. Every spare is named ``spare_<island>_<kind>_<index>``, or
``spare_<island>_<domain>_<kind>_<index>`` for the register pair, and that name is the one
list that the flow's own threshold swaps skip (the tile's swap of its flops to RVT before
the tree, the top's swap after the ECO stage). The logic gates, reset gates and ties are
dont_touch, so no repair resizes, buffers or removes them. The registers and clock gates
are left free, because the tree builder must connect their clock pins and hold repair may
pad their scan inputs. No step of the flow changes their master, and the spare report
checks that on the routed database.

Release 1.3 is the first release with spares, and Release 1.4 used them for its register
port fix. Release 2.0 lays both levels out again with the same islands. A later change can
use them by rewiring in the metal layers, repairing timing by wiring spare buffers and
delay cells into a path with the splice route (``flow/eco/``). It cannot swap a threshold,
and it cannot serve a change that needs more cells near one place than an island holds.

Threshold voltage
-----------------

Synthesis maps to LVT and RVT. SLVT is used only by timing repair, and a project script
counts SLVT cells at each level and in all against the limit of 25%. The tile's flops are
RVT, because an RVT scan flop's clock pin draws about 7% less energy a cycle than the LVT
one at TT, and the tile's 2,061 flops carry over 40% of its power. Hold is padded with the
kit's delay cells (``HB1xp67`` to ``HB4xp67``) at both levels.

RTL freeze
----------

The RTL under ``rtl/`` was frozen for Release 1.1 as of commit c656373. The first full
pass through both levels (clock trees, routing, GDS and sign-off) called for no RTL
change: every miss it found lay in the flow or the constraints. A later change to the
RTL needs a reason from a report, a review or a failing test, written in its commit.

Release 1.2 changed the RTL only through a patch that was applied to a copy, and its
ECO level was signed off against the patched RTL. Release 1.3 puts the 1.2 function into
``rtl/``, ``model/`` and the top testbench exactly as patched, and nothing else changes in
them. The constraints are those of 1.1.

Release 1.4 changed the register port's reset behaviour and ``INFO.REVISION`` through
patches that were applied to copies, as 1.2 did, and was made in the metal layers of the
1.3 top with its spare cells. ``rtl/``, ``model/``, the testbenches and the constraints
stayed 1.3's.

Release 2.0 puts the 1.4 register port into ``rtl/`` as ordinary logic (``seen_low``,
``reset_held`` and the refusal in the ``clk_csr`` half, the kept answer in the core
half), and the top and four-state testbenches are 1.4's patched ones. The ECO level of
1.4 is retired. Two changes to the top's RTL have the reasons given above, both taken
from the 1.1 and 1.3 reports and scaled to 833.3 ps: the carry-save prefixes with the
lagging running pointer ("Pipeline and latency") and the read register of each table copy
("Table engine"). The tile's RTL and ``model/`` are unchanged. Every constraint that
stands for one core period follows it: the clock in the mode and view constraints of both
levels, the one-period maximum delays on the reset and bridge crossings in both modes,
and the synthesis period of both flows.
