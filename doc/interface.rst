.. ============================================================================
.. interface.rst : ports, word layouts, registers and reset
.. ============================================================================

=================================
Griselinia-CS interface datasheet
=================================

1 Ports
=======

Every port is synchronous to ``core_clk`` (port ``clk``) except the register
interface, which is sampled and driven on ``reg_clk``. The table below lists
every port of ``griselinia_cs``.

=====================  =====  =====  ========  =======================================
Port                   Dir    Width  Clock     Function
=====================  =====  =====  ========  =======================================
``clk``                in     1      --        Core clock, 941 ps (833 ps, section 8)
``rst_n``              in     1      core_clk  Synchronous reset, active low
``reg_clk_phase``      out    1      core_clk  Register clock phase (section 6.3)
``s_axis_tdata``       in     64     core_clk  Slice stream data
``s_axis_tvalid``      in     1      core_clk  Slice stream valid
``s_axis_tlast``       in     1      core_clk  Last word of a slice
``s_axis_tready``      out    1      core_clk  Slice stream ready
``m_axis_tdata``       out    64     core_clk  Result stream data
``m_axis_tvalid``      out    1      core_clk  Result stream valid
``m_axis_tlast``       out    1      core_clk  Trailer word of a slice
``m_axis_tready``      in     1      core_clk  Result stream ready
``s_axil_awaddr``      in     8      reg_clk   Write address (byte address)
``s_axil_awvalid``     in     1      reg_clk   Write address valid
``s_axil_awready``     out    1      reg_clk   Write address ready
``s_axil_wdata``       in     32     reg_clk   Write data
``s_axil_wstrb``       in     4      reg_clk   Write byte strobes
``s_axil_wvalid``      in     1      reg_clk   Write data valid
``s_axil_wready``      out    1      reg_clk   Write data ready
``s_axil_bresp``       out    2      reg_clk   Write response, always OKAY (0)
``s_axil_bvalid``      out    1      reg_clk   Write response valid
``s_axil_bready``      in     1      reg_clk   Write response ready
``s_axil_araddr``      in     8      reg_clk   Read address (byte address)
``s_axil_arvalid``     in     1      reg_clk   Read address valid
``s_axil_arready``     out    1      reg_clk   Read address ready
``s_axil_rdata``       out    32     reg_clk   Read data
``s_axil_rresp``       out    2      reg_clk   Read response, always OKAY (0)
``s_axil_rvalid``      out    1      reg_clk   Read data valid
``s_axil_rready``      in     1      reg_clk   Read data ready
``scan_en``            in     1      core_clk  Scan shift enable, 0 in functional mode
``scan_in``            in     8      core_clk  Scan chain inputs
``scan_out``           out    8      core_clk  Scan chain outputs, tied low in RTL
=====================  =====  =====  ========  =======================================

Both streams follow AXI4-Stream. A word is transferred in a cycle in which
valid and ready are both high. Valid never waits for ready, and data, last and
valid are held until the transfer. Ready may rise and fall in any cycle. The
register interface follows AXI4-Lite.

While a valid output is low, the data and last outputs of its channel hold the
values of the last word transferred on that channel, and are 0 from reset until
the first transfer. This holds for ``m_axis_tdata`` and ``m_axis_tlast``, for
``s_axil_rdata``, and for the response codes, which are always 0.

2 Slice input
=============

2.1 Slice format
----------------

A slice is one header word, 32 group words in group order and N crossing
words, with ``s_axis_tlast`` on the last word only. The header gives N, from 0
to 96. Bits marked reserved are ignored.

The header word is laid out as below.

=========  ===============  ==========================================
Bits       Field            Meaning
=========  ===============  ==========================================
[31:0]     ``slice_id``     Time slice number, returned in every result
[39:32]    ``region_id``    Detector region, returned in every result
[47:40]    ``count``        Number of crossing words N
[63:48]    reserved
=========  ===============  ==========================================

Group word g (g = 0 to 31) carries the measured charge and weight of group g on
each plane. Plane p is U (0), V (1) or W (2).

=====================  ===========  =============================================
Bits                   Field        Meaning
=====================  ===========  =============================================
[21p+15 : 21p]         ``m[p]``     Measured charge, unsigned 16 bit
[21p+20 : 21p+16]      ``w[p]``     Weight, unsigned Q1.4 (0 to 31/16)
[63]                   reserved
=====================  ===========  =============================================

Crossing word c (c = 0 to N - 1) carries the three group indices and the
starting charge estimate of crossing c.

=========  ===========  ==========================================
Bits       Field        Meaning
=========  ===========  ==========================================
[15:0]     ``q``        Charge estimate, unsigned 16 bit
[20:16]    ``u``        U group index
[25:21]    ``v``        V group index
[30:26]    ``w``        W group index
[63:31]    reserved
=========  ===========  ==========================================

2.2 Acceptance
--------------

``s_axis_tready`` is low while ``CONTROL.enable`` is 0 at a slice boundary, while
the order queue is full, while no slot is free for a slice with N above 0, and
while a lane load reads the staging SRAM that the next word must be written to.
A slice that waits for a slot or an order queue entry may be refused at its
header or at one of its first group words; which word is free. A slice that
has started is always received to its end, whatever ``CONTROL.enable`` does
meanwhile. A write to ``CONTROL.enable`` takes effect no later than 8 core
cycles after ``s_axil_bvalid`` rises for it.

With ``m_axis_tready`` held low, the block takes at least ``LANES`` + 4 slices
with N above 0 and at least 32 empty slices before ``s_axis_tready`` stays
low; whether it takes more is free.

A slice with N = 0 takes no slot and never wakes a lane. It is entered in the
order queue when its last word is accepted and is answered by a trailer alone,
in its turn.

2.3 Malformed slices
--------------------

Counting the header as word 0, a well-formed slice ends at word 32 + N. A
slice is malformed when its count is above 96, when ``s_axis_tlast`` comes
before word 32 + N, or when word 32 + N has no ``s_axis_tlast``. A malformed slice gives no result and no trailer, increments
``MALFORMED``, and sets ``STATUS.malformed``. The words are consumed up to and
including the next word with ``s_axis_tlast``; the word after it starts a new
slice. A malformed slice never disturbs the slices before or after it.

3 Results
=========

Results leave in the order in which slices were accepted (their last word).
Each slice gives one result word for each crossing whose final charge is
strictly above the threshold copied at dispatch, in crossing order, then one
trailer word with ``m_axis_tlast``, even when no crossing passes.

The result word is laid out as below, with ``m_axis_tlast`` low.

=========  ===============  ==========================================
Bits       Field            Meaning
=========  ===============  ==========================================
[15:0]     ``charge``       Final charge of the crossing
[22:16]    ``crossing``     Crossing index c
[23]       0
[31:24]    ``region_id``    From the header
[63:32]    ``slice_id``     From the header
=========  ===============  ==========================================

The trailer word is laid out as below, with ``m_axis_tlast`` high.

=========  ===============  ==========================================
Bits       Field            Meaning
=========  ===============  ==========================================
[7:0]      ``results``      Result words sent for this slice
[15:8]     ``count``        N from the header
[23:16]    0
[31:24]    ``region_id``    From the header
[63:32]    ``slice_id``     From the header
=========  ===============  ==========================================

4 Solver
========

4.1 Arithmetic
--------------

Charges are unsigned 16 bit. Accumulators, differences and residuals are signed
20 bit. ``sat(x)`` limits x to the range -524,288 to 524,287. ``>>`` is an
arithmetic shift of the exact value, so ``(x + 2^(k-1)) >> k`` rounds half up.
All intermediate values are exact before saturation.

4.2 Iteration
-------------

A slice is solved by ``ITERATIONS`` iterations of three passes over the
accumulator ``acc[p][g]`` of each plane p and group g.

1. Forward. ``acc[p][g] = 0`` for all p and g. Then, for c = 0 to N - 1 in
   order and for each plane p, ``acc[p][idx[p][c]] = sat(acc[p][idx[p][c]] +
   q[c])``.
2. Residual. For each g and p, ``d = sat(m[p][g] - acc[p][g])`` and
   ``acc[p][g] = sat((w[p][g] * d + 8) >> 4)``.
3. Update. For each crossing c, with ``r[p] = acc[p][idx[p][c]]``,
   ``s = sat(sat(r[0] + r[1]) + r[2])``. With ``k = SHIFT``, ``t = s`` when k
   is 0, else ``t = (s + 2^(k-1)) >> k``. Then ``e = sat(t - LAMBDA)`` and
   ``q[c] = min(max(q[c] + e, 0), 65535)``.

After the last iteration each crossing with ``q[c] > THRESHOLD`` gives a result
word. The bit-exact reference is the Python model of the repository.

4.3 Configuration copy
----------------------

A lane copies ``ITERATIONS``, ``SHIFT``, ``LAMBDA`` and ``THRESHOLD`` when a
slice is dispatched to it. A write whose response (``s_axil_bvalid``) is given
before the first word of a slice is accepted applies to that slice and every
later one. A write never changes a slice that was dispatched before the write
address was accepted. For a slice between the two, either value may apply.

5 Registers
===========

5.1 Register map
----------------

Addresses are byte addresses of 32-bit registers. An address whose two low
bits are not 0 is not listed. Writes honour
``s_axil_wstrb`` by byte. An address that is not listed reads 0 and ignores
writes, with an OKAY response. Bits not listed read 0.

=======  ===================  ======  =========  =================================================
Offset   Register             Access  Reset      Fields
=======  ===================  ======  =========  =================================================
0x00     ``CONTROL``          RW      0x1        [0] ``enable``; [1] ``clear`` (write 1, reads 0)
0x04     ``ITERATIONS``       RW      0x10       [4:0] iteration count, 1 to 16
0x08     ``SHIFT``            RW      0x4        [3:0] update shift, 0 to 15
0x0C     ``LAMBDA``           RW      0x0        [15:0] regularization constant
0x10     ``THRESHOLD``        RW      0x0        [15:0] result threshold
0x14     ``STATUS``           RO/W1C  0x0        see 5.2
0x18     ``ACCEPTED``         RO      0x0        [31:0] well-formed slices accepted
0x1C     ``RETIRED``          RO      0x0        [31:0] trailers sent
0x20     ``MALFORMED``        RO      0x0        [31:0] malformed slices dropped
0x24     ``RESULTS``          RO      0x0        [31:0] result words sent, trailers excluded
0x28     ``ID``               RO      see 5.4    [31:16] 0x4743, [15:8] version, [7:0] lane count
=======  ===================  ======  =========  =================================================

The iteration count is taken from bits [4:0] of a write whose byte 0 strobe is
set. Values from 1 to 16 are stored as written and values from 17 to 31 store
16, so the register never holds an illegal count. A value of 0 stores 16 from
version 0x02 and stores 1 in version 0x01.

The counters count modulo 2^32 and are cleared by writing 1 to
``CONTROL.clear``. From version 0x02 the same write also clears
``STATUS.malformed``, in the same core cycle as the counters. In version 0x01
it leaves that bit alone. A count and a clear in the same core cycle leave the
counter at 0.

5.2 Status
----------

The status register gives levels sampled from ``core_clk`` logic. Each
counter and each ``STATUS`` field shows a port transfer that changes it within
8 core cycles of that transfer.

=======  ==================  ======  ==========================================
Bits     Field               Access  Meaning
=======  ==================  ======  ==========================================
[3:0]    ``lane_busy``       RO      Lane l holds a slice (bit l), from its
                                     dispatch until its trailer leaves the
                                     lane, which can be before the trailer is
                                     sent; bits of lanes that the block lacks
                                     read 0
[4]      ``receiving``       RO      A slice has started and not ended
[5]      ``pending``         RO      A slice is accepted and not retired
[8]      ``malformed``       W1C     A malformed slice was dropped (sticky)
=======  ==================  ======  ==========================================

The malformed bit is cleared by a write of 1 to bit 8 and, from version 0x02,
by a write of 1 to ``CONTROL.clear``. A malformed slice in the same core cycle
as either clear leaves the bit set. Section 7 gives the counter's outcome.

5.3 Access rules
----------------

The slave accepts a write when both the address and the data are valid
(``s_axil_awready`` and ``s_axil_wready`` rise together) and no write response
is waiting, and it gives ``s_axil_bvalid`` on the next ``reg_clk`` cycle. It
accepts a read when no read data is waiting and gives ``s_axil_rvalid`` on the
next ``reg_clk`` cycle. ``s_axil_awready`` and ``s_axil_wready`` rise together
for one ``reg_clk`` cycle after a ``reg_clk`` edge at which both valid inputs
are high and no write response remains waiting, so a write is accepted one
``reg_clk`` cycle after it is first offered, and never at the edge that takes
the previous response. ``s_axil_arready`` does the same for a read. A read and
a write may be accepted in the same cycle. If they name the same register, the
read returns the value from before the write.
Each write reaches the core logic as a pulse of exactly one core cycle, so a
counter is cleared once and a sticky bit is cleared once.

5.4 Versions
------------

``ID`` bits [15:8] give the version of the register behaviour, so software
can tell the releases apart. Besides ``ID`` itself, the two versions differ
only in the value stored by an ``ITERATIONS`` write of 0 (section 5.1) and in
the clear of ``STATUS.malformed`` by ``CONTROL.clear`` (sections 5.1 and 5.2).
``ID`` reads as below with four lanes.

=======  ==============  ===============
Version  Releases        ``ID``
=======  ==============  ===============
0x01     1.0 to 1.3      0x4743_0104
0x02     1.4, 1.5        0x4743_0204
0x02     1.6, 3 lanes    0x4743_0203
=======  ==============  ===============

Release 1.5 is the 1,200 MHz grade of release 1.4 (section 8). It has the
register behaviour of release 1.4, and ``ID`` reads 0x4743_0204 in both.

Release 1.6 is a three-lane derivative of release 1.4 for a lower slice rate.
It has the register behaviour of version 0x02, and ``ID`` bits [7:0] give its
three lanes: ``ID`` reads 0x4743_0203. Software takes the lane count from
``ID``. In ``STATUS``, ``lane_busy`` has bits 0 to 2, and bit 3 reads 0, so a
block with every lane busy reads 0x7 there, not 0xF. Every other register and
field is that of release 1.4.

6 Clocks and reset
==================

6.1 Clocks
----------

``core_clk`` is the clock on port ``clk``, 941 ps. ``reg_clk`` is ``core_clk``
passed by a clock gate in every second cycle, a divide-by-two with a 25% duty
cycle (1,882 ps). Both clocks come from one source, so the block has no
asynchronous crossing. In the 1,200 MHz grade ``core_clk`` is 833 ps and
``reg_clk`` 1,666 ps. Every time in this datasheet that is counted in core
cycles holds for both.

6.2 Reset
---------

``rst_n`` is sampled on ``core_clk``. It must stay low for at least 16 core
cycles, which covers the reset tree, the clock gates' enable registers, the
register clock and every handshake. It resets every flop of both clocks, and
every clock gate is held open while its part of the block is in reset. There
is no reset of one clock alone.

Every ready and valid output is low from the third core edge at which
``rst_n`` is sampled low until the times given below, and ``reg_clk_phase`` is
high from the first such edge. Let E0 be the first ``core_clk`` edge at which
``rst_n`` is sampled high. The block then behaves as follows.

* ``reg_clk`` rises at every core edge while the block is in reset, including
  E0, then at E0 + 1 and every second core edge after it.
* The register interface is in reset at every ``reg_clk`` edge up to E0 + 1
  and out of reset from E0 + 3 on. Its ready and valid outputs are low until
  E0 + 3, so an access offered from E0 on is accepted at the ``reg_clk`` edge
  E0 + 5 at the earliest. Two ``reg_clk`` edges seen by the register interface
  out of reset are always two core cycles apart.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low in reset. ``s_axis_tready``
  is high at edge E0 + 8 at the latest.
* Every register holds its reset value, the queues and lanes are empty, and the
  counters are 0.

6.3 Register clock phase
------------------------

``reg_clk_phase`` is a registered copy of the divider state. Sampled high at a
core edge, it means that ``reg_clk`` also rises at that edge. It is high
throughout reset. A bus master on ``core_clk`` uses it to launch and sample
the register interface on ``reg_clk`` edges.

7 Shared resources
==================

Where two requests can meet on one address or resource, the outcome is fixed
or the order is stated to be free, as below.

========================================  ==============================================================
Meeting                                   Outcome
========================================  ==============================================================
Staging SRAM: lane load and ingest        The load read wins. The ingest write waits with
                                          ``s_axis_tready`` low, so a load is never stretched.
Lane SRAM: read and write, one word       Never issued. A pass that reads crossings after an update
                                          waits until the update's write of each crossing is issued.
Register: read and write together         The read returns the value from before the write.
Register write while lanes are busy       Slices already dispatched keep their copy (section 4.3).
Counter: count and clear together         The counter is 0 afterwards.
Malformed slice and ``STATUS`` W1C        In one core cycle, the bit stays set and ``MALFORMED``
                                          counts the slice.
Malformed slice and ``CONTROL.clear``     In one core cycle, the bit stays set and ``MALFORMED`` is 0,
                                          in both versions. From version 0x02 the clear acts on the
                                          bit, and the slice sets it again.
Free lanes at dispatch                    The lowest-numbered free lane takes the slice.
========================================  ==============================================================

8 Timing and throughput
=======================

8.1 Port timing
---------------

The block is made in two speed grades with one set of ports: 1,062.5 MHz
(releases 1.3 and 1.4) and 1,200 MHz (release 1.5). The port budgets of both
are given below. Each budget is the maximum input delay and the maximum
output delay of its ports in functional mode, counted from the mean clock
arrival at the block's registers, and every minimum delay is 0. The stream and
register budgets are set by the neighbours and are the same in both grades.
The reset, phase and scan budgets are half the core period.

==========================================  ============  ==============  ==============
Ports                                       Clock         941 ps          833 ps
==========================================  ============  ==============  ==============
``s_axis_*``                                ``core_clk``  360 ps          360 ps
``m_axis_*``                                ``core_clk``  330 ps          330 ps
``s_axil_*``                                ``reg_clk``   850 ps          850 ps
``rst_n``, ``scan_*``, ``reg_clk_phase``    ``core_clk``  470.5 ps        416.5 ps
==========================================  ============  ==============  ==============

In shift mode (10 ns) the budgets are 30% of the period in both grades.

8.2 Throughput
--------------

Both grades and the three-lane derivative take the same number of cycles in
a lane. A lane solves a full slice (96 crossings, 16 iterations) in at most
3,854 core cycles (edges from the transfer of its last input word to that of
its trailer). With four lanes busy a slice
is retired every 963 cycles on average, and with the derivative's three lanes
busy every 1,284 cycles. The rates are given below; the derivative runs at
1,062.5 MHz only.

========================================  =======  ==================  ==================
Figure                                    Cycles   1,062.5 MHz         1,200 MHz
========================================  =======  ==================  ==================
Full slices per second, one lane          3,854    275,700             311,400
Full slices per second, four lanes        963      1.103 million       1.246 million
Full slices per second, three lanes       1,284    827,500             (not offered)
(release 1.6)
========================================  =======  ==================  ==================

The slice interval times the lane count stays within 4,100 cycles: 3,852
with three lanes and 3,852 with four.
