======================
Tuberose-SCR interface
======================

``tuberose_scr`` takes write data from the write-buffer DMA on ``wr_in`` and
passes it to the channel sequencer on ``wr_out``, scrambled with the winning
seed and tagged with the seed index. Read data arrives on ``rd_in`` with its
tag and leaves descrambled on ``rd_out``. Thresholds and weights are set
through an AHB-Lite slave on ``hclk``. The streams and all other logic run on
the core clock ``clk``. The content of every beat is given bit for bit in the
specification (Tuberose-SCR specification).

Core cycles are counted at rising ``clk`` edges. A transfer in cycle ``t``
takes place at edge ``t``, and an output beat presented in cycle ``t + n`` is
valid at edge ``t + n``.

Ports
=====

Clocks and resets
-----------------

===========  ===  =====  ======================================================
Port         Dir  Width  Description
===========  ===  =====  ======================================================
``clk``      in   1      Core clock, 1.0 GHz.
``hclk``     in   1      AHB-Lite clock, 400 MHz, asynchronous to ``clk``.
                         It may run slower, or stop once the registers are
                         set while ``rst_n`` stays high. The function is
                         unchanged, and only the bounds that involve both
                         clocks assume 400 MHz.
``rst_n``    in   1      Core reset, active low. It is asynchronous at the pin
                         and synchronized inside. ``test_mode`` bypasses the
                         synchronizer.
``hresetn``  in   1      AHB reset, active low, deasserted on a rising ``hclk``
                         edge. It resets the ``hclk`` flops synchronously,
                         with no synchronizer.
===========  ===  =====  ======================================================

Write input stream
------------------

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
``wr_in_tdata``   in   256    Beat data (the specification, section Beat
                              layout).
``wr_in_tuser``   in   36     Sideband, see TUSER.
``wr_in_tlast``   in   1      Marks beat 63 of a data chunk. Checked only for
                              framing.
``wr_in_tvalid``  in   1      A beat is offered.
``wr_in_tready``  out  1      Driven by a register. Low while the core is in
                              reset and until it holds a snapshot.
================  ===  =====  =================================================

Write output stream
-------------------

=================  ===  =====  ================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================
``wr_out_tdata``   out  256    Scrambled beat or state beat, from a register.
``wr_out_tuser``   out  36     Sideband, see TUSER.
``wr_out_tlast``   out  1      Last beat of a chunk or of a save.
``wr_out_tvalid``  out  1      A beat is presented. There is no TREADY.
=================  ===  =====  ================================================

Read input stream
-----------------

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
``rd_in_tdata``   in   256    Scrambled beat as read from the NAND.
``rd_in_tuser``   in   36     Sideband, see TUSER. The head beat carries the
                              tag.
``rd_in_tlast``   in   1      Ends a read chunk early.
``rd_in_tvalid``  in   1      A beat is offered.
``rd_in_tready``  out  1      Driven by a register. Low while the core is in
                              reset and until the read path can take a beat,
                              high in all other cycles.
================  ===  =====  =================================================

Read output stream
------------------

=================  ===  =====  ================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================
``rd_out_tdata``   out  256    Descrambled beat, from a register.
``rd_out_tuser``   out  36     Sideband, see TUSER.
``rd_out_tlast``   out  1      Beat that ends a read chunk.
``rd_out_tvalid``  out  1      A beat is presented. There is no TREADY.
=================  ===  =====  ================================================

AHB-Lite
--------

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``ahb_hsel``        in   1      Slave select.
``ahb_haddr``       in   8      Byte address within the block.
``ahb_htrans``      in   2      Transfer type. Bit 1 marks NONSEQ and SEQ.
``ahb_hwrite``      in   1      Write when high.
``ahb_hsize``       in   3      0 byte, 1 halfword, 2 word.
``ahb_hburst``      in   3      Not decoded.
``ahb_hprot``       in   4      Not decoded.
``ahb_hwdata``      in   32     Write data, in the data phase.
``ahb_hready``      in   1      Previous transfer on the bus has completed.
``ahb_hrdata``      out  32     Read data, in the data phase.
``ahb_hreadyout``   out  1      Always 1 (zero wait states), also in reset.
``ahb_hresp``       out  1      Always 0 (OKAY).
==================  ===  =====  ===============================================

Test
----

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
``scan_en``    in   1      Scan shift enable. Low in functional operation.
``test_mode``  in   1      High in test. Bypasses the core reset synchronizer,
                           so that ``rst_n`` drives the core reset directly.
                           From release 1.3 it also holds the synchronizer's
                           input high. Low in functional operation.
``scan_in``    in   24     Scan chain inputs, allocated as below.
``scan_out``   out  24     Scan chain outputs, allocated as ``scan_in``.
=============  ===  =====  ====================================================

=================  ========================================
Bits               Chains
=================  ========================================
``[2t+1:2t]``      the two chains of tile ``t`` (t = 0 to 7)
``[22:16]``        core clock flops of the top
``[23]``           ``hclk`` flops of the top
=================  ========================================

Scan flops are inserted and stitched during layout. In the RTL, before
insertion, each tile passes ``scan_in[2t+1:2t]`` to ``scan_out[2t+1:2t]``,
and ``scan_out[23:16]`` reads 0.

TUSER
=====

All four streams use one 36-bit TUSER layout.

=====  ==========  ============================================================
Bits   Field       Meaning
=====  ==========  ============================================================
1:0    ``kind``    0 data, 1 save request (``wr_in``) or state beat
                   (``wr_out``), 2 restore, 3 clear.
2      ``head``    First beat of a chunk, a save request, a clear, or the
                   first beat of a restore.
3      ``tlc``     TLC mode (three pages).
8:4    ``chunk``   Chunk index within the wordline, 0 to 31.
32:9   ``page``    Page address.
35:33  ``seed``    Seed index, the tag.
=====  ==========  ============================================================

Each stream reads or drives the fields as follows.

==========  ===================================================================
Stream      Use of TUSER
==========  ===================================================================
``wr_in``   ``kind`` and ``head`` are decoded only where a chunk or an
            operation can start. ``tlc``, ``chunk`` and ``page`` are taken
            from the head beat of a data chunk. ``seed`` is ignored.
``wr_out``  Every beat of a data chunk carries ``kind`` = 0 and the chunk's
            tag (``seed``, ``tlc``, ``chunk``, ``page``), and ``head`` marks
            beat 0. State beats carry ``kind`` = 1 and ``head`` on the first
            beat, and every other field is zero.
``rd_in``   ``kind`` is ignored. The tag is taken from the head beat.
``rd_out``  Every beat carries ``kind`` = 0 and the tag of its chunk, and
            ``head`` marks the first beat.
==========  ===================================================================

Transfers
=========

Handshake
---------

A beat is transferred on ``wr_in`` or ``rd_in`` at a rising ``clk`` edge at
which TVALID and TREADY are both high. The source must hold TVALID and the
beat until then, as AXI4-Stream requires.

``wr_out`` and ``rd_out`` have no TREADY. The channel sequencers accept every
beat, and the write-back leaves at a fixed latency that has no room for
backpressure. The receiver must take each beat in the cycle in which TVALID
is high. TDATA, TUSER and TLAST of an output are defined only while its
TVALID is high.

Note that ``rd_in_tready`` never throttles reads. It only keeps the source
from sending beats that the read path could not take after a reset.

Write stream
------------

A head beat on ``wr_in`` starts one of four operations.

============  ==============  =================  ==============================
``kind``      Beats on wr_in  Beats on wr_out    ``wr_in_tready`` after the head
============  ==============  =================  ==============================
0 data        64              64, tagged         high for beats 1 to 63
1 save        1               1,024 state beats  low until the save starts. A
                                                 head beat is then taken and
                                                 waits in the input stage until
                                                 the save ends, and beats
                                                 without head are taken and
                                                 dropped.
2 restore     1,024           none               low for at least one cycle,
                                                 then high for beats 1 to 1,023
3 clear       1               none               low for the 256 cycles of the
                                                 clear
============  ==============  =================  ==============================

Any head beat may have to wait before its operation starts (see Outcomes).
While a beat waits in the input stage, ``wr_in_tready`` is low. Because
``wr_in_tready`` is registered, a beat that has to wait can be transferred at
once and wait in the input stage, or stay on the port until the wait ends.
The same holds for the beat after a save or a clear. The outputs are the same
in both cases.

Data chunks with chunk indices in order (0 to 31, then 0 of the next
wordline) are accepted at one beat a cycle with ``wr_in_tready`` held high,
so the sustained write rate is 64 cells a cycle.

The write-back of a data chunk presents 64 beats on ``wr_out`` in 64
consecutive cycles, with TLAST on beat 63, however the input beats were
spaced. A save presents 1,024 state beats in 1,024 consecutive cycles, with
TLAST on the last.

Framing follows the specification, section Write framing. In addition:

* beats dropped after a core reset, before the first head beat, do not set
  ``STATUS.frame_err``,
* a dropped beat sets ``STATUS.frame_err`` at its transfer,
* TLAST is ignored on save, restore and clear beats,
* the 1,023 beats after a restore head are restore beats and must carry
  ``head`` = 0, and ``kind`` is not decoded in them.

Read stream
-----------

A read chunk starts at a head beat and ends at its 64th beat, at a beat with
TLAST, or at the next head beat, whichever comes first. Each accepted beat
of a chunk leaves on ``rd_out`` after a fixed latency, so the spacing of the
input beats is kept. Beats outside a chunk are dropped and produce no
output. From release 1.4 such a beat also sets ``STATUS.rd_frame_err``,
unless no head beat has been taken since the core reset, as for
``STATUS.frame_err`` on the write stream. ``rd_out_tlast`` is set on the
64th beat or on the beat that had TLAST. A chunk that is ended by a head
beat has no TLAST on ``rd_out``, because its last beat has already left
when the head arrives.

Latency and bounds
------------------

The latencies are fixed. Every chunk has the same write latency and every
read beat the same read latency. The bounds that involve both clocks hold
with ``clk`` at 1.0 GHz and ``hclk`` at 400 MHz, and the last three with both
resets high.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Interval, in core cycles
     - Limit
     - Planned
   * - Last beat of a data chunk accepted to its first ``wr_out`` beat
     - 20
     - 18
   * - ``rd_in`` beat accepted to its ``rd_out`` beat
     - 6
     - 4
   * - ``rst_n`` rising to ``wr_in_tready`` rising, with ``hresetn`` high
     - 48
     -
   * - The later of ``rst_n`` and ``hresetn`` rising to ``wr_in_tready``
       rising
     - 48
     -
   * - ``rst_n`` rising to ``rd_in_tready`` rising
     - 8
     -
   * - ``rst_n`` falling to every stream TVALID and both TREADY outputs low,
       counted in rising ``clk`` edges from the fall (one more if the fall is
       inside the first synchronizer stage's setup window)
     - 5
     -
   * - The later of a save request's transfer, the last beat of the last
       earlier write-back or save, the last beat of an earlier restore and
       the end of an earlier clear, to the save's first state beat
     - 20
     -
   * - End of what a waiting head beat waits for (the last beat of a
       write-back or save on ``wr_out``, the last restore beat on ``wr_in``,
       the end of a clear) to its admission
     - 8
     -
   * - Data phase of a write to ``THRESH``, ``WEIGHT`` or ``SEED_CTRL``, or
       ``hresetn`` rising, to ``STATUS.busy`` reading 0
     - 100
     -
   * - ``hresetn`` rising to the first capture
     - 100
     -
   * - A change in the core's status to its copy in ``STATUS``,
       ``WR_CHUNKS`` or ``RD_CHUNKS``
     - 100
     -

Registers
=========

AHB-Lite transfers
------------------

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` always 0 (OKAY). A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high at a rising ``hclk`` edge,
which ends its address phase. A write takes ``ahb_hwdata`` in the next cycle
(the data phase) and updates the register at the edge that ends the data
phase. A read drives ``ahb_hrdata`` from the register during its data phase,
so a read that directly follows a write to the same register returns the
written value. Reads return the whole word whatever ``ahb_hsize``.

Writes honour the little-endian byte lanes given by ``ahb_hsize`` (0, 1
or 2) and ``ahb_haddr[1:0]``. A transfer wider than 32 bits, or a halfword
at an odd address, is not allowed by AHB-Lite on this bus and must not be
used. ``ahb_hburst`` and ``ahb_hprot`` are not decoded, so each beat of a
burst is handled as a single transfer. Addresses not listed read 0 and
ignore writes.

Register map
------------

======  =============  ======  ===========
Offset  Name           Access  Reset value
======  =============  ======  ===========
0x00    ``ID``         RO      0x5C520101
0x04    ``THRESH``     RW      0x00000408
0x08    ``WEIGHT``     RW      0x00000404
0x0C    ``STATUS``     RO      0x00000001
0x10    ``WR_CHUNKS``  RO      0x00000000
0x14    ``RD_CHUNKS``  RO      0x00000000
0x18    ``SEED_CTRL``  RW      0x00000000
======  =============  ======  ===========

``SEED_CTRL`` exists from release 1.2 on. Release 1.1 reads it as 0 and
ignores writes to it, like any unlisted address, so software can tell the
releases apart by writing ``force`` and reading it back.

``STATUS.rd_frame_err`` and ``ID.metal_rev`` exist from release 1.4 on.
Releases 1.0 to 1.3 read ``STATUS[3]`` as 0 and ``ID`` as 0x5C520100.

=============  =====  ================  =====  ==================================
Register       Bits   Field             Reset  Description
=============  =====  ================  =====  ==================================
``ID``         7:0    ``metal_rev``     0x01   Metal revision of the release,
                                               0x01 in release 1.4.
``THRESH``     3:0    ``qlc``           8      QLC high threshold, 0 to 15.
``THRESH``     10:8   ``tlc``           4      TLC high threshold, 0 to 7.
``WEIGHT``     7:0    ``wl``            4      Wordline weight ``w_wl``.
``WEIGHT``     15:8   ``bl``            4      Bitline weight ``w_bl``.
``STATUS``     0      ``busy``          1      A write to ``THRESH``,
                                               ``WEIGHT`` or ``SEED_CTRL``, or
                                               the end of ``hresetn``, is not
                                               yet in a snapshot that the core
                                               holds.
``STATUS``     1      ``frame_err``     0      Sticky write framing error.
                                               Cleared only by the core reset.
``STATUS``     2      ``core_ready``    0      The core holds a snapshot.
                                               Cleared by the core reset.
``STATUS``     3      ``rd_frame_err``  0      Sticky read framing error, set
                                               by a dropped read beat (see
                                               Read stream). Cleared only by
                                               the core reset.
``WR_CHUNKS``  15:0   ``count``         0      Data chunks whose write-back has
                                               ended since the core reset,
                                               wrapping.
``RD_CHUNKS``  15:0   ``count``         0      Read chunks that have left
                                               ``rd_out`` with TLAST since the
                                               core reset, wrapping.
``SEED_CTRL``  0      ``force``         0      Write every chunk with candidate
                                               ``index`` instead of the
                                               cheapest one.
``SEED_CTRL``  6:4    ``index``         0      Candidate of a forced chunk, 0
                                               to 7.
=============  =====  ================  =====  ==================================

Bits not listed read 0 and ignore writes.

Snapshot and status
-------------------

The core scores and writes back with a snapshot of ``THRESH``,
``WEIGHT`` and ``SEED_CTRL``. A request and acknowledge handshake between the two clock
domains runs continuously while the core is out of reset, one round every
few tens of core cycles (the specification, section Configuration
snapshot). In each round the ``hclk`` side captures ``THRESH``,
``WEIGHT`` and ``SEED_CTRL``, and at the same edge copies the core's frame errors, snapshot
flag and chunk counts into ``STATUS[3:1]``, ``WR_CHUNKS`` and
``RD_CHUNKS``. These fields show the core as of the last capture, and each
read returns fields of one capture. The core's copy of them is loaded when
it raises its request and has no reset, so a core reset during a round
cannot change a copy that ``hclk`` may still capture.

A write to ``THRESH``, ``WEIGHT`` or ``SEED_CTRL`` sets ``busy``, even if it
leaves the value unchanged, and so does the end of ``hresetn``. ``busy`` clears once
the core has loaded a snapshot captured after the last such event. Chunks
whose head beat is admitted after ``busy`` has read 0 use the new values. A
chunk admitted while ``busy`` reads 1 can use the old or the new values. A
core reset alone does not set ``busy``, because the core loads the current
registers in its first round after the reset.

While the core is in reset no round runs, and ``STATUS[3:1]``,
``WR_CHUNKS`` and ``RD_CHUNKS`` keep the values of the last capture before
it. After ``hresetn`` they read 0 until the first capture (see Latency and
bounds), which brings back the core's values, because ``hresetn`` leaves
the core untouched.

Seed override
-------------

``SEED_CTRL`` lets software choose the candidate of every chunk, to
characterize a NAND part with a known seed or where the cost misjudges a
part. Each admitted data chunk copies ``force`` and ``index`` from the
snapshot into its context bank, beside the thresholds. A chunk whose copy
holds ``force`` = 1 is written back with candidate ``index``:

* its tag carries ``index`` as the seed,
* its data is scrambled with the seed of candidate ``index`` (the
  specification, section Seed),
* the neighbor state is updated from the data as written, so the next
  wordline's bitline costs follow it.

The tiles still score a forced chunk and the selection still runs, so the
write latency, both throughputs and the timing of every port are those of
a chunk chosen by cost. The read path needs no setting, because it takes
the seed from the tag. A chunk whose copy holds ``force`` = 0 is written
exactly as in release 1.1.

The override of a chunk always comes from its own context bank, never from
the current snapshot. The next chunk is admitted while this one is still
being scored and can carry a newer snapshot, which does not change this
chunk's tag or data. State beats (save) carry no seed and are not affected.

Like the other registers, ``SEED_CTRL`` is cleared by ``hresetn`` and kept
by ``rst_n``. The first round after a core reset loads it, so chunks
admitted after a core reset alone are forced if ``force`` was 1.

Resets
======

===========  ==============  ==========================  ======================
Reset        Minimum length  Clears                      Keeps
===========  ==============  ==========================  ======================
``rst_n``    8 ``clk``       Core and tile control,      Memory contents, AHB
             cycles          stream ports, snapshot,     registers
                             frame errors, counters and
                             the core side of the
                             handshake
``hresetn``  2 ``hclk``      AHB registers, the status   The hold register, the
             cycles          copies and the ``hclk``     core's snapshot and
                             side of the handshake       all core state
===========  ==============  ==========================  ======================

Both resets act synchronously inside, so ``clk`` must run during ``rst_n``
and ``hclk`` during ``hresetn``.

From the fifth rising ``clk`` edge after ``rst_n`` falls (the sixth if the
fall is inside the first synchronizer stage's setup window), every stream
TVALID and both TREADY outputs are low, and they stay low until the
release. A beat transferred or in flight before then can leave or be lost. After
``rst_n`` rises, ``rd_in_tready`` rises within 8 core cycles and
``wr_in_tready`` once the core holds a snapshot (see Latency and bounds).
``wr_out_tvalid`` and ``rd_out_tvalid`` stay low until a head beat has been
taken.

While ``hresetn`` is low, AHB transfers complete with OKAY and write
nothing. A write is done only if ``hresetn`` is high at the edge that ends
its address phase and at the edge that ends its data phase. The read data
of a transfer that meets ``hresetn`` low in either phase is undefined. The
transfer whose address phase ends at the first rising ``hclk`` edge with
``hresetn`` high completes normally.

Outcomes
========

The tables below give the result wherever two requests meet on one
register, memory or port. Where the order is free, the table says so.

Registers and snapshot
----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write to ``THRESH``, ``WEIGHT`` or ``SEED_CTRL`` updates the
       register at the same ``hclk`` edge as a capture
     - The capture holds the old value. ``busy`` stays 1, and the next round
       carries the new value.
   * - A write to ``THRESH``, ``WEIGHT`` or ``SEED_CTRL`` while chunks are
       in flight
     - Admitted chunks keep the values they were admitted with until their
       write-back ends. Later chunks follow the ``busy`` rule above.
   * - A write to ``SEED_CTRL`` while chunks are in flight
     - A chunk admitted after ``busy`` reads 0 is written with the new
       value. A chunk admitted while ``busy`` reads 1 is written wholly with
       the old or wholly with the new value: its tag and its data always
       agree.
   * - The snapshot is loaded between the admissions of two back-to-back
       chunks
     - The earlier chunk is written with the old ``SEED_CTRL`` value, although
       the later one is admitted before the earlier one's winner is known.
   * - A forced chunk whose candidate has the highest cost
     - Written with the forced candidate all the same.
   * - ``hresetn`` alone while ``force`` = 1 and chunks flow
     - After the reset ``SEED_CTRL`` reads 0 and ``busy`` reads 1. Chunks already
       admitted, and chunks admitted before the next round loads, stay
       forced. Chunks admitted after ``busy`` reads 0 are chosen by cost.
   * - ``rst_n`` alone while ``force`` = 1
     - ``SEED_CTRL`` keeps its value, and the chunks after the reset are
       forced.
   * - A head beat is admitted at the same ``clk`` edge at which the core
       loads a snapshot
     - The chunk takes the snapshot from before the load.
   * - Two writes to one register
     - Applied in bus order, each to its own byte lanes. A capture takes the
       register as it stands, so a value overwritten before a capture never
       reaches the core.
   * - A read in the transfer after a write to the same register
     - Returns the written value.
   * - A read of ``STATUS``, ``WR_CHUNKS`` or ``RD_CHUNKS`` during a round
     - Returns the values of the last capture before its data phase.
   * - ``hresetn`` alone while ``rd_frame_err`` is set in the core
     - ``STATUS[3]`` reads 0 until the first capture after the reset, and 1
       from that capture on. ``STATUS[3:1]`` change together.
   * - A write to ``ID``, ``STATUS``, ``WR_CHUNKS``, ``RD_CHUNKS`` or an
       unlisted address
     - Ignored. ``busy`` is unchanged.

Write path
----------

Each admitted data chunk holds a chunk buffer, a context bank and a half of
the hold memory, chosen by its sequence number, and the neighbor-state macro
of its chunk index modulo 8, until its write-back ends. The admission rules
are in the specification, section Admission.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Chunk indices in order, across wordlines
     - No wait, one beat a cycle.
   * - A head beat whose chunk index equals that of an earlier chunk modulo
       8, before the earlier chunk's write-back has ended (3 then 11)
     - The head waits until that write-back has ended. The chunk is then
       scored against the state that the write-back left.
   * - A repeated chunk index (3 then 3)
     - As above. The second chunk is scored as the same chunk of the next
       wordline.
   * - Out-of-order indices on different macros (3 then 5)
     - No wait. The hold-memory half follows the sequence number, not the
       chunk index.
   * - A head beat whose chunk buffer, context bank or hold-memory half is
       still in use
     - The head waits until they are free. At the specified write latency
       this does not occur, because the previous user (three chunks back for
       the buffer and the bank, two for the half) has released it before the
       head can arrive.
   * - A head beat while the core holds no snapshot
     - The head waits until the first round after the core reset ends.

Save, restore and clear
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A save request while earlier chunks have not finished their
       write-back
     - The save waits until every earlier write-back has ended, and then
       presents its state beats.
   * - Beats that follow a save request
     - A head beat after a save request waits until the last state beat has
       been presented. Beats without head are taken and dropped while the
       save runs, and set ``frame_err``.
   * - State beats and write-back beats on ``wr_out``
     - They never overlap, and leave in ``wr_in`` order.
   * - A restore or a clear while earlier chunks have not finished their
       write-back
     - It waits in the same way as a save.
   * - Data beats against a restore
     - The 1,023 beats after the restore head are taken as restore beats. A
       head beat after them waits until the restore ends (see Latency and
       bounds), and is scored against the restored state.
   * - A head beat after a clear
     - It waits until the clear ends, and is scored against all-zero state.

Read path
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read chunk against a write-back, a save, a restore, a clear or
       scoring
     - Independent paths, so the order is free. ``rd_out`` is unaffected.
   * - A head beat inside a read chunk
     - It ends the chunk and starts a new one with its own tag. The ended
       chunk has no TLAST on ``rd_out`` and is not counted in
       ``RD_CHUNKS``.
   * - Chunks of 64 beats, chunks ended by TLAST and chunks ended by the
       next head beat
     - ``rd_frame_err`` is not set.
   * - A beat after the 64th beat or after a TLAST beat
     - Dropped unless it is a head beat. From release 1.4 a dropped beat
       sets ``rd_frame_err`` if a head beat has been taken since the core
       reset.
   * - A head beat with TLAST
     - A one-beat chunk, with ``head`` and TLAST on one ``rd_out`` beat.

Reset cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``rst_n`` during a save
     - The state beats stop without TLAST. The neighbor state is unchanged.
   * - ``rst_n`` during a restore
     - Every restore beat transferred before ``rst_n`` falls is written, and
       later beats may or may not be. Words that are not written keep their
       old values. The remaining restore beats have no head and are dropped.
       The state must be restored again or cleared.
   * - ``rst_n`` during a clear
     - Only part of the state is cleared. The clear must be sent again.
   * - ``rst_n`` during a write-back
     - ``wr_out`` stops without TLAST. Neighbor-state words written so far
       hold the new state. The chunk and any chunk admitted after it are
       lost and not counted.
   * - ``rst_n`` while a chunk is scored
     - The chunk is lost and the neighbor state is unchanged.
   * - ``rst_n`` during a read chunk
     - ``rd_out`` stops without TLAST. Beats after the reset are dropped
       until a head beat, and they do not set ``rd_frame_err``.
   * - ``rst_n`` during a round
     - The handshake restarts. The core holds no snapshot until its first
       complete round. Both framing errors clear at once, and the core's
       status copy keeps its values until its next request, so every read
       of ``STATUS[3:1]`` returns the bits of one capture, old or new.
   * - ``hresetn`` during an AHB transfer
     - OKAY, no write, and the read data is undefined (see Resets).
   * - ``hresetn`` alone during stream traffic
     - The streams and ``wr_in_tready`` are unaffected. The core keeps its
       snapshot until the first round after ``hresetn`` brings the reset
       values, and ``busy`` reads 1 until then.
   * - ``hresetn`` during a round
     - The handshake restarts. The hold register is not reset, so the core
       never loads a partial snapshot.
   * - ``rst_n`` and ``hresetn`` together
     - All ports are idle. After both rise, ``wr_in_tready`` rises within 48
       core cycles of the later one.
   * - The first stream beat after ``rst_n``
     - Taken once its TREADY is high. A head beat starts normally and is
       scored or descrambled like any other. Beats without head are dropped.
   * - The first AHB transfer after ``hresetn``
     - Completes normally. A read returns the reset value, and a write takes
       effect and sets ``busy``.
