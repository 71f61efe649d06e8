Tieke-DCG interface
===================

The block has a streaming sample input, a wide cell-code output, a register port and
test pins. Sample and code ports are in ``clk_core``, the register port is in
``clk_csr``. The function behind them is in ``spec.rst``.

Release 2.0 is the 1.2 GHz grade of the block and Release 1.4 the 1.125 GHz grade. They
have the same ports, pins, port budgets and register map. Only the ``clk_core`` period
(833.3 ps and 888.8 ps) and the time that a table access takes differ.

Top-level ports
---------------

=====================  =====  ======  ========  ==================================================
Port                   Dir    Width   Edge      Description
=====================  =====  ======  ========  ==================================================
``clk_core``           in     1       west      core clock, 833.3 ps, pin at mid height
``clk_csr``            in     1       north     register-port clock, 4.0 ns, asynchronous
``rst_core_n``         in     1       north     core-domain reset, asynchronous, low-active
``rst_csr_n``          in     1       north     register-port reset, asynchronous, low-active
``iq_i``               in     128     west      I samples, lane l at bits 16l+15 to 16l
``iq_q``               in     128     west      Q samples, lane l at bits 16l+15 to 16l
``cell_code``          out    2176    east      cell codes, lane l at bits 272l+271 to 272l
``csr_req``            in     1       north     access request
``csr_write``          in     1       north     1 for a write, 0 for a read
``csr_addr``           in     4       north     register word address
``csr_wdata``          in     32      north     write data
``csr_ack``            out    1       north     access complete
``csr_error``          out    1       north     access refused, valid while ``csr_ack`` is high
``csr_rdata``          out    32      north     read data, valid while ``csr_ack`` is high
``scan_mode``          in     1       north     static test mode, 0 in functional operation
``scan_enable``        in     1       north     scan shift enable
``scan_in``            in     9       north     scan chain inputs
``scan_out``           out    9       south     scan chain outputs
=====================  =====  ======  ========  ==================================================

Each lane's I/Q pins lie on the west edge beside its tile. The ``cell_code`` pins lie on
the east edge in index order from north to south, which is the DAC array's cell order.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers, because the interpolator
and the DAC array balance to our insertion delay.

================================  =============  ===============================
Ports                             Clock          Budget
================================  =============  ===============================
``iq_i``, ``iq_q``                ``clk_core``    input delay 400 ps
``cell_code``                     ``clk_core``    output delay 311 ps
``csr_*`` inputs and outputs      ``clk_csr``     2.0 ns each way
================================  =============  ===============================

Samples are taken on every rising edge of ``clk_core``. There is no valid strobe, so a
sample is captured in every cycle and 8 samples per cycle go in and 8 codes per cycle
come out. A sample captured at edge n appears on ``cell_code`` after edge n+15 and
stays until edge n+16.

Register port
-------------

The port is a four-phase request/acknowledge handshake. Every signal is sampled on the
rising edge of ``clk_csr``.

1. The initiator drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises
   ``csr_req``. They must stay stable while ``csr_req`` is high.
2. The block performs the access and raises ``csr_ack``. ``csr_error`` and
   ``csr_rdata`` are valid while ``csr_ack`` is high. ``csr_rdata`` is 0 for a write
   and for a refused access.
3. The initiator lowers ``csr_req``.
4. The block lowers ``csr_ack``. The initiator may raise ``csr_req`` for the next
   access in any cycle after it has seen ``csr_ack`` low.

The handshake works at any ratio of the two clocks in normal operation. Timing is closed
with ``clk_csr`` at 4.0 ns, and the testbench also runs the port faster than the flush
(0.75 ns), to reach its cases. After a ``rst_csr_n`` of the minimum length in both clocks
(``spec.rst``, "Resets"), the first access needs a ``clk_csr`` period of at least 300 ps.
At 150 ps the two halves of the bridge can leave reset in an order in which neither
answers, which was seen in simulation in two of twelve clock phases. ``csr_req`` may be
at either level during ``rst_csr_n`` ("Register-port reset" below).

One access is in progress at a time. Outside resets, an access completes within 5
``clk_csr`` cycles plus 11 ``clk_core`` cycles of the request (7 ``clk_csr`` cycles with
``clk_csr`` at 4.0 ns). Either clock may stop between accesses while neither reset is
asserted. A request raised while ``clk_core`` is stopped is answered after it restarts.

Register map
------------

Addresses are word addresses on ``csr_addr``. Unused bits read as 0 and ignore writes.

=======  ==================  ======  ======================================================  ===========
Address  Name                Access  Fields                                                  Reset
=======  ==================  ======  ======================================================  ===========
0x0      ``CTRL``            RW      bit 0 ``MUTE``, bit 1 ``DWA_OFF``                       0x00000001
0x1      ``STATUS``          RO      bit 0 ``MUTED``                                         0x00000001
0x2      ``TABLE_ADDR``      RW      bits 7:0 word address {sector, bin}, bits 10:8 copy     0x00000000
                                     selected for reads
0x3      ``TABLE_WDATA_LO``  RW      staged word bits 31:0 (c1, c0)                          0x00000000
0x4      ``TABLE_WDATA_HI``  RW      staged word bits 63:32 (c3, c2)                         0x00000000
0x5      ``TABLE_WRITE``     WO      any write commits the staged word                       none
0x6      ``TABLE_RDATA_LO``  RO      a read fetches a word and returns its bits 31:0         none
0x7      ``TABLE_RDATA_HI``  RO      bits 63:32 of the last fetched word                     0x00000000
0x8      ``INFO``            RO      bits 4:0 ``COEF_WIDTH`` (16), bits 7:5 ``REVISION``     0xDC600F50
                                     (2), bits 15:8 latency in cycles (15), bits 31:16
                                     0xDC60
=======  ==================  ======  ======================================================  ===========

``CTRL.MUTE`` forces the samples to zero and flushes the pipeline (``spec.rst``, "Mute
and flush"). ``CTRL.DWA_OFF`` starts every lane at cell 0, so the unary codes are plain
thermometer codes, while the running pointers keep advancing (``spec.rst``, "DWA
bypass"). Both take effect on the first sample group captured after the write takes
effect in the core domain, which is before the write is acknowledged.

``INFO.REVISION`` tells the register maps and port behaviours apart. It reads 2 from
Release 1.4 on, whose register port answers a request held through ``rst_csr_n`` with
``csr_error`` ("Register-port reset" below). It reads 1 in Releases 1.2 and 1.3, which
perform such a request again. In 1.0 and 1.1 it reads 0, ``CTRL`` bit 1 reads 0 and
writes to it are ignored. ``INFO`` reads 0xDC600F50 in both grades, so software cannot
tell the 1.2 GHz part of Release 2.0 from the 1.125 GHz part of Release 1.4 by its
registers.

Writing ``TABLE_WRITE`` writes the staged 64-bit word to address ``TABLE_ADDR[7:0]`` of
all eight table copies. The access is acknowledged after the last copy is written.

Reading ``TABLE_RDATA_LO`` reads address ``TABLE_ADDR[7:0]`` of copy
``TABLE_ADDR[10:8]``, returns bits 31:0 and keeps bits 63:32 in ``TABLE_RDATA_HI``.

From Release 2.0 each table copy registers the read word beside its SRAM and the table
engine waits one more step for it, so every table access, read or write, takes one
``clk_core`` cycle more than in 1.4 (the specification, "Table engine"). Register
accesses have no fixed latency, and software waits for ``csr_ack`` in both grades.

Refused accesses
----------------

A refused access completes with ``csr_error`` high and ``csr_rdata`` 0, and has no
effect on any register or table.

=======================================================  =========================================
Access                                                   Outcome
=======================================================  =========================================
Any address from 0x9 to 0xF                              refused
Write to ``STATUS``, ``TABLE_RDATA_LO``,                 refused
``TABLE_RDATA_HI`` or ``INFO``
Read of ``TABLE_WRITE``                                  refused
Write to ``TABLE_WRITE`` or read of ``TABLE_RDATA_LO``    refused, and the table is not touched
while ``STATUS.MUTED`` is 0
Any access while the core domain is in reset             refused
Access outstanding when the core domain enters reset     ends once with ``csr_error``, and a
                                                         later completion is ignored; after a
                                                         table write the addressed word is
                                                         undefined in every copy
=======================================================  =========================================

Staging registers, ``TABLE_ADDR`` and ``CTRL`` can be written at any time outside core
reset.

First access after a reset
--------------------------

==========================================  ==============================================
Reset                                       First access, in the first cycle allowed
==========================================  ==============================================
``rst_core_n`` alone                        refused with ``csr_error`` while the core is
                                            still in reset. A request that the
                                            ``clk_csr`` half takes one ``clk_core`` cycle
                                            or more after ``rst_core_n`` rises is always
                                            performed, and one taken earlier may be
                                            performed or refused (``spec.rst``,
                                            "Resets"). After the reset ``CTRL`` reads
                                            0x00000001 (``DWA_OFF`` cleared)
``rst_csr_n`` alone                         accepted in the first ``clk_csr`` cycle after
                                            the reset. ``CTRL`` keeps its value, for
                                            example 0x00000003 if ``MUTE`` and ``DWA_OFF``
                                            were set
Both together                               as for ``rst_core_n``: ``CTRL`` reads
                                            0x00000001
==========================================  ==============================================

Where requests meet
-------------------

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Table write against a tile's read of the same copy     the write wins the SRAM port. The tile's sample is
                                                       not live while muted, so it uses zero coefficients
                                                       and the lane keeps the muted code
Table read against a tile's read                       the register read wins. The tile's sample is not
                                                       live, as above
Write of ``CTRL.MUTE`` = 0 after a table write         cannot overtake it: the write is acknowledged only
                                                       after all eight copies are written
``CTRL.MUTE`` = 0 while a flush is in progress         the flush ends, ``STATUS.MUTED`` stays 0 and the
                                                       next captured sample is live
``CTRL.MUTE`` = 1 while already muted                  ``MUTE`` and ``STATUS.MUTED`` do not change.
                                                       ``DWA_OFF`` takes bit 1 of the write, so a write
                                                       of 0x1 clears it
One ``CTRL`` write that changes ``MUTE`` and           both change on the same sample group, the first
``DWA_OFF``                                            captured after the write takes effect
``CTRL.DWA_OFF`` changed during a flush                the zero groups show no unary cell either way and
                                                       rp holds. The first live group after the next
                                                       unmute uses the value in force when it is captured
``CTRL.DWA_OFF`` written in the cycle the flush ends   as above: ``STATUS.MUTED`` rises as it would, and
                                                       the value applies from the next captured group
``CTRL.MUTE`` = 0 and ``DWA_OFF`` = 1 in one write     the first live group is bypassed
after a flush
``rst_core_n`` during a ``CTRL`` write                 the write is acknowledged, with ``csr_error`` if
                                                       the core half saw it while the core was in reset
                                                       or the core entered reset before the acknowledge.
                                                       A write refused with ``csr_error`` leaves ``CTRL``
                                                       at 0x00000001. One acknowledged without it may have
                                                       taken effect after the reset, so ``CTRL`` reads
                                                       0x00000001 or the written value
``rst_csr_n`` during a ``CTRL`` write                  both bits of the write take effect together or
                                                       neither does, and the write is never repeated
                                                       ("Register-port reset" below)
``rst_csr_n`` during an access                         the access may or may not have taken effect, and
                                                       it is never repeated ("Register-port reset"
                                                       below)
``rst_core_n`` during an access                        see the table above
Two accesses                                           cannot meet: the handshake carries one at a time
=====================================================  ==================================================

Register-port reset
-------------------

``rst_csr_n`` clears both halves of the register-port bridge and no register of the
core. The ``clk_csr`` half keeps a flag, "``csr_req`` seen low since this reset began"
(``spec.rst``, "Resets"). A request is performed only with the flag set, so a request
that was high through the reset is answered once, with ``csr_error`` high, ``csr_rdata``
0 and no effect, and the handshake then ends as usual. The initiator may hold
``csr_req`` at either level through the reset, and one that is not reset with the port
is never left waiting. The flag is cleared at the third ``clk_csr`` edge after
``rst_csr_n`` falls, the first at which the half is in reset, and set at any later edge
with ``csr_req`` low, including the two edges of the synchronizer's delay after
``rst_csr_n`` rises.

The outcome of a write (``CTRL``, a staging register or ``TABLE_WRITE``) with
``rst_csr_n`` asserted at each point of its handshake:

======================================  ==============================================  ==========================================
``rst_csr_n`` asserted                  Initiator holds ``csr_req`` until ``csr_ack``   ``csr_req`` low during the reset
======================================  ==============================================  ==========================================
before ``csr_req`` rises, with          performed once after the reset                  nothing happens
``csr_req`` low at an edge after the
flag is cleared
before ``csr_req`` rises, with          answered once with ``csr_error``, no effect      not applicable
``csr_req`` high at every edge after
the flag is cleared
after ``csr_req`` rises, before         if the core half answered before the reset      if the core half answered before the reset
``csr_ack`` rises                       reached the port, that answer comes with its    reached the port, that answer still raises
                                        data for one ``clk_csr`` cycle and the write    ``csr_ack`` for one ``clk_csr`` cycle in the
                                        has taken effect. Otherwise the write may or    reset's first edges, with its data, and the
                                        may not have taken effect, and the held         write has taken effect. Otherwise it is
                                        request is answered once with ``csr_error``     dropped without acknowledge and may or may
                                        after the reset. It is never performed again    not have taken effect. It is never
                                                                                        performed again
after ``csr_ack`` rises, before it      the write has taken effect. If ``csr_req`` is   the write has taken effect; no further
falls                                   still high after the reset, it is answered      answer
                                        once more with ``csr_error``
at power-up                             performed once, or answered once with           nothing happens
                                        ``csr_error`` and no effect, as the flag's
                                        power-up value decides
======================================  ==============================================  ==========================================

A read behaves in the same way. It changes no register, except that a ``TABLE_RDATA_LO``
read that may have taken effect may have loaded ``TABLE_RDATA_HI``. A ``TABLE_WRITE``
that takes effect writes all eight copies. A request raised in the first ``clk_csr`` cycle after
``rst_csr_n`` rises, or during the reset after ``csr_req`` was low at an edge, is
performed. The flag has no reset term, so its value at power-up is not defined: a
request held high through the power-up reset is performed once or refused, never
performed twice. Hold ``csr_req`` low at power-up for a known outcome.

Test pins
---------

In functional operation ``scan_mode`` and ``scan_enable`` are 0 and ``scan_in`` is
ignored. ``scan_out`` is then undefined. In scan shift both clocks run at 10 ns.
Chains 0 to 7 run through the tiles in order and then through the top's ``clk_core``
registers. Chain 8 holds the top's ``clk_csr`` registers. ``scan_mode`` holds the
SRAM chip and write enables off.

Tile ports
----------

The tile is hardened and placed eight times. Its ports connect only to the top.

The tile registers ``rst_core_n`` once before use, so its registers take their reset
values at the second rising edge after ``rst_core_n`` is sampled low, and leave reset
one edge after it is sampled high. A non-run sample is loaded by a stage only while
that stage still holds a run sample, and its data and live flag are used as they are
(a live non-run sample takes the word on ``tbl_coef``). The top sends non-run samples
only with zero data. A start pointer of 127 turns the 127-cell ring by a whole turn, so
it acts as 0. The top sends 127 from Release 2.0, where the start add leaves out the fold
to 0.

==================  =====  ======  ======  ===================================================
Port                Dir    Width   Edge    Description
==================  =====  ======  ======  ===================================================
``clk_core``        in     1       west    core clock, pin at the middle of the edge
``rst_core_n``      in     1       north   synchronous core reset from the top, low-active
``scan_enable``     in     1       north   scan shift enable
``scan_in``         in     8       north   scan chain inputs
``scan_out``        out    8       south   scan chain outputs
``iq_i``, ``iq_q``  in     16      west    sample from the top's port registers (edge 0)
``iq_live``         in     1       west    the sample is live
``iq_run``          in     1       west    the sample is a run sample
``tbl_addr``        out    8       west    table address (edge 3)
``tbl_read``        out    1       west    the table read at edge 4 is needed (run sample)
``tbl_coef``        in     64      west    table word from the SRAM, read at edge 4
``dwa_count_a``,    out    7       west    counts of slots a and b (edge 9)
``dwa_count_b``
``dwa_start_a``,    in     7       west    start pointers of slots a and b (edge 12)
``dwa_start_b``
``cell_code``       out    272     east    lane code (edge 15), bit 0 at the north end
==================  =====  ======  ======  ===================================================
