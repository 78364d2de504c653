===========================
Tuberose-SCR specification
===========================

Tuberose-SCR is the guided write randomizer of a PCIe SSD controller. Every
64-beat chunk of write data is scrambled with eight candidate seeds in
parallel, each candidate is scored for how hard its cell pattern is on the
NAND array, and the cheapest candidate is written. The index of the winning
seed travels with the data to the spare-area tag, and reads are descrambled
with it. The block runs at 1.0 GHz in ASAP7 and has two levels: eight
identical hardened scoring tiles (``scr_tile``, instances ``u_tile_0`` to
``u_tile_7``) and the top (``tuberose_scr``), which owns all twelve SRAMs,
the streams, the seed selection and the AHB-Lite registers.

The ports and registers are listed in the interface description
(Tuberose-SCR interface). This document gives the function bit for bit, the
timing rules, and the floorplan, clock, power and size plans.

Streams and data format
=======================

Beat layout
-----------

All four streams carry 256-bit beats. A beat holds 64 cells, and bit
``64*p + j`` of TDATA is the bit of page ``p`` for cell ``j`` (p = 0 to 3,
j = 0 to 63). In TLC mode only pages 0 to 2 are used. Input bits 255:192 are
then ignored and output bits 255:192 are zero. A chunk is 64 consecutive
beats of one wordline (4,096 cells), and a wordline of a 16 KB page is 32
chunks (2,048 beats). Cell ``j`` of beat ``b`` is cell ``64*b + j`` of the
chunk along the wordline.

TUSER
-----

All four streams use one 36-bit TUSER layout.

========  ============  =====================================================
Bits      Field         Meaning
========  ============  =====================================================
1:0       ``kind``      0 data, 1 save request (``wr_in``) or state
                        (``wr_out``), 2 restore, 3 clear
2         ``head``      first beat of a chunk, a save request, a clear, or
                        the first beat of a restore
3         ``tlc``       TLC mode (three pages)
8:4       ``chunk``     chunk index within the wordline, 0 to 31
32:9      ``page``      page address
35:33     ``seed``      seed index (the tag); ignored on ``wr_in``
========  ============  =====================================================

On ``wr_in`` the fields ``tlc``, ``chunk`` and ``page`` are read from the
head beat only. On ``rd_in`` ``kind`` is ignored, and the tag (``seed``,
``tlc``, ``chunk``, ``page``) is read from the head beat only. On
``wr_out`` and ``rd_out`` every beat of a chunk carries the chunk's tag, and
``head`` marks its first beat. State beats on ``wr_out`` have ``kind`` = 1,
``head`` on the first, and zero in every other field.

Write framing
-------------

A write chunk always has 64 beats, counted inside the block from its head
beat. Inside a chunk the ``kind`` and ``head`` bits are not decoded, and
every beat is data. The sticky framing error bit (register ``STATUS``) is
set by a beat whose TLAST differs from "this is beat 63", and by a beat in a
chunk whose ``head`` bit is set at a beat other than beat 0. Framing always
follows the count, so a wrong TLAST does not shorten or extend a chunk.

After a core reset every write beat is accepted and dropped until a beat
with ``head`` set arrives, of any kind. The same holds between chunks: a
beat without ``head`` that arrives where a chunk or a marked operation
should start is dropped and sets the framing error bit.

Seeds and keystream
===================

Seed
----

The seed of candidate ``c`` for a chunk is

.. code-block:: text

   base = A * v
   seed = base xor K[c], or Z if that is zero

where ``v`` is the 29-bit vector with ``v[i] = page[i]`` for i = 0 to 23
and ``v[24+i] = chunk[i]`` for i = 0 to 4, and ``A * v`` is the exclusive
or of the columns ``A[i]`` for which ``v[i]`` is one. The columns have rank
29, so every pair of page address and chunk index has its own ``base``.
``Z`` is 0x00000001. ``base`` is linear, so candidate seeds differ only by
their constants, and the read path can form a seed from the tag in one xor
fabric. ``K[0]`` equals ``base`` of page 0x5A5A5A, chunk 19, so candidate 0
of that chunk has a zero seed and takes ``Z``. ``K[1]`` to ``K[7]`` lie
outside the span of the columns, so no other seed is ever zero.

=====  ==========  =====  ==========  =====  ==========
i      A[i]        i      A[i]        i      A[i]
=====  ==========  =====  ==========  =====  ==========
0      0x5E681D56  10     0x5868FA18  20     0x526B8A9A
1      0x5C9E6A8B  11     0xC93CBEAD  21     0x233E1A8F
2      0x170AD930  12     0x159516B2  22     0x2E816FF4
3      0xD7C25645  13     0x9F574F27  23     0x7A1F37C9
4      0xA641BECA  14     0x0272A50C  24     0xBA6D0F0E
5      0x2F52DFBF  15     0x3E254561  25     0xD0D182C3
6      0x57617624  16     0xDAB14D26  26     0x58D90FE8
7      0x94402EF9  17     0x8881C95B  27     0x20BB237D
8      0x1B5DA73E  18     0xA5BFB700  28     0x5A4F1A82
9      0xE1696BF3  19     0x07570315
=====  ==========  =====  ==========  =====  ==========

=====  ==========
c      K[c]
=====  ==========
0      0x86012AAF
1      0xE4D7D6DC
2      0xAE580631
3      0x379AECF6
4      0xE842982B
5      0xCA7F04D0
6      0xF3131FE5
7      0xC9C9C66A
=====  ==========

LFSR and bit order
------------------

The keystream of a chunk is the binary sequence ``a[n]`` of the
maximal-length recurrence of the primitive polynomial
x^32 + x^22 + x^2 + x + 1:

.. code-block:: text

   a[n+32] = a[n+22] xor a[n+2] xor a[n+1] xor a[n]

The seed gives the first 32 terms, ``a[i] = seed[i]`` for i = 0 to 31.
Keystream bit ``k`` of beat ``b`` is ``a[256*b + k]``, and the scrambled
beat is TDATA xor keystream, bit by bit. The LFSR state of beat ``b`` is
the 32-bit word ``S[b]`` with ``S[b][i] = a[256*b + i]``, so ``S[0]`` is the
seed. Two fixed GF(2) matrices follow from the recurrence: the 256 by 32
output matrix that gives the keystream of a beat from ``S[b]``, and the 32
by 32 jump matrix ``J`` with ``S[b+1] = J * S[b]``. A script generates both
from the recurrence for the RTL. The reference model steps the recurrence
itself, so the two are computed independently.

For seed 0x00000001 the first 64 keystream bits, ``a[0]`` first, are
``1000000000000000000000000000000010000000001000000000100000000001``, and
``S[1]`` is 0x6D019D51.

Levels and cost
===============

Level map
---------

The page bits of a cell form a Gray code ``g``, with page 3 as the most
significant bit in QLC (``g = {p3, p2, p1, p0}``, 16 levels) and page 2 in
TLC (``g = {p2, p1, p0}``, 8 levels). The level is the binary value of the
Gray code: its top bit equals the top bit of ``g``, and each lower bit is
the exclusive or of the bit above it in the level and its own bit of ``g``.

A cell is high when its level is at least the threshold of its mode
(``THRESH.qlc``, 0 to 15, or ``THRESH.tlc``, 0 to 7), and low otherwise.
``H(n)`` is the high bit of a cell on wordline ``n``.

Cost
----

Each tile scores one candidate over a chunk of 4,096 cells:

.. code-block:: text

   cost = sum over levels l of |count(l) - 4096/L| + w_wl * n_wl + w_bl * n_bl

=============  ========  ==========================================================
Term           Width     Definition
=============  ========  ==========================================================
``count(l)``   13 bits   cells of the chunk at level ``l``; ``L`` is 16 or 8
``n_wl``       11 bits   positions ``i`` = 1 to 4094 along the chunk with
                         ``H(i-1)`` high, ``H(i)`` low and ``H(i+1)`` high
                         (windows cross beat boundaries, never chunk edges)
``n_bl``       13 bits   cells with ``H(n)`` high, ``H(n-1)`` low and
                         ``H(n-2)`` high
``w_wl``       8 bits    register ``WEIGHT.wl``
``w_bl``       8 bits    register ``WEIGHT.bl``
``cost``       22 bits   at most 7,680 + 255 * 2,047 + 255 * 4,096 = 1,574,145
=============  ========  ==========================================================

The histogram term is at most 7,680 in QLC (all cells at one level) and
7,168 in TLC, so the 22-bit cost never saturates.

Selection
---------

The candidate with the lowest cost wins, and of equal costs the lowest
candidate number wins. The winner's index is the chunk's tag ``seed``.

Neighbor state
==============

Neighbor state holds ``H(n-1)`` and ``H(n-2)`` for every cell of one
wordline of the open block: 2 bits a cell, 128 bits a beat, in eight
256-word by 128-bit macros. Bit ``j`` of a word is ``H(n-1)`` of cell ``j``
and bit ``64 + j`` is ``H(n-2)``. The word for beat ``b`` of chunk index
``c`` is word ``64*(c div 8) + b`` of macro ``c mod 8``.

While a chunk is scored, each beat is sent to the tiles with its
neighbor-state word, and ``H(n-1)`` of the beat is kept in the two-port
hold memory. At write-back each beat is Gray decoded again with the
chunk's own mode and threshold to form ``H_win(n)``, and the word is
replaced by ``{H(n-1), H_win(n)}``, that is ``H_win(n)`` in bits 63:0 and the
held ``H(n-1)`` in bits 127:64. A clear sets every word to zero. A core reset
cuts a write-back at a beat boundary: every beat presented on ``wr_out``
before the reset has its word written, and no later beat has.

Write path
==========

Chunk sequence and resources
----------------------------

Every write chunk gets a sequence number when its head beat is admitted.
The sequence number modulo 3 picks its chunk buffer (three 64 by 256-bit
macros) and its context bank, and modulo 2 picks its half of the two-port
hold memory (128 by 64 bits, 64 words a half). The context bank keeps the
chunk's ``base``, page address, chunk index, TLC flag, threshold of its
mode and both weights from admission to the end of its write-back, so a
register write never splits a chunk.

Three context banks are needed at the full rate: chunk ``k+2`` is admitted
while chunk ``k`` is still in write-back, and they share a bank if there are
only two. A hold-memory half is free again once the write-back of its last
user has read its first word, because that write-back reads word ``b`` in a
cycle no later than the one in which the next user writes word ``b``.

Admission
---------

A head beat waits in the input stage, with ``wr_in_tready`` low, until all
of the following hold:

* its chunk buffer is not being read by a write-back and holds no chunk
  that is still waiting for write-back,
* its hold-memory half is free as stated above,
* no admitted chunk with the same neighbor-state macro (chunk index modulo
  8) has yet to finish its write-back,
* no save, restore or clear is pending or running,
* the core holds a configuration snapshot (see Configuration snapshot).

Chunks of a wordline in index order never wait at 64 cells a cycle.
Repeated and out-of-order chunk indices wait instead of colliding in a
memory. Data beats of an admitted chunk are accepted one a cycle.

Latency
-------

The last beat of a chunk is accepted in some cycle ``t``, and the chunk's
first output beat is presented on ``wr_out`` in cycle ``t + n``. ``n`` must
not exceed 20. The design takes 18:

============================================================  ======
Stage                                                         Cycles
============================================================  ======
Input register at the west edge                               1
Move register, while the neighbor-state word is read          1
Hub register, ``base`` computed                               1
Hub straight to the tile input registers                      1
Tile pipeline to the updated accumulators                     5
Cost calculation in the tile, registered at the tile output   3
Cost capture at the top and 8-to-1 minimum                    3
Winner seed registered                                        1
Keystream of beat 0 registered beside its buffer read         1
Xor with beat 0 into the output register                      1
Total                                                         18
============================================================  ======

Write-back then streams the chunk's 64 beats on ``wr_out``, one a cycle,
with TLAST on beat 63. The output has no backpressure. Each chunk takes at
least 64 cycles to arrive and its write-back starts a fixed number of
cycles after its last beat, so write-backs never overlap.

Save, restore and clear
=======================

Marked beats on ``wr_in`` move the neighbor state of another die's open
block in and out. Each waits in the input stage until every earlier chunk
has finished its write-back, and then acts in stream order.

================  ==========================================================
Beat kind         Effect
================  ==========================================================
Save request      1,024 state beats leave on ``wr_out`` with ``kind`` = 1,
                  one a cycle, TLAST on the last. A head beat after it waits
                  until the save ends.
Restore           The head beat and the 1,023 beats after it are restore
                  beats, and the 1,023 beats after the head are accepted one
                  a cycle. Beats of other kinds wait until the restore ends.
Clear             Every neighbor-state word is set to zero in 256 cycles,
                  with ``wr_in_tready`` low.
================  ==========================================================

State beat ``i`` (i = 0 to 1023) of a save or a restore carries word
``i mod 256`` of macro ``2*(i div 256)`` in bits 127:0 and of macro
``2*(i div 256) + 1`` in bits 255:128. A restore beat writes both words.
The save, restore and clear beats need the ``head`` bit, so after a core
reset the rest of a cut restore is dropped and cannot hang the stream.

Read path
=========

Read chunks start at a head beat and run in order. The head beat's TUSER
holds the tag. The read path has its own copy of ``A``, ``K``, ``Z`` and
the LFSR: the first beat's keystream comes from the tag in one xor fabric,
and later beats from the stepped state. A read chunk ends at its 64th beat
or at a beat with TLAST, whichever is first. Non-head beats outside a chunk
are dropped, and from release 1.4 they set the read framing error bit (see
Read framing status). A head beat inside a chunk ends it and starts a new
one.

``rd_in_tready`` is driven by a register. It is low while the core is in
reset and until the read path can take a beat, and high in every other
cycle, so it never throttles reads. A beat accepted in cycle ``t`` leaves
on ``rd_out`` in cycle ``t + n`` with ``n`` at most 6, with TLAST on the
beat that ends its chunk. The read path sustains one beat a cycle. The
design takes 4 cycles: the input register and the seed register at the west
edge, the band register beside the keystream fabric, and the output
register at the east edge. The plan allowed one register between the edges,
but the head's seed fabric and the 330 um crossing did not fit one cycle at
the slow corner after placement, so the seed is registered before the beat
crosses.

Configuration snapshot
======================

Thresholds and weights sit in ``hclk`` registers behind AHB-Lite. The core
uses a snapshot of them, and each admitted chunk copies the snapshot into
its context bank. The two clock domains meet only in a four-phase request
and acknowledge handshake that the core runs continuously while it is out
of reset:

#. The core raises ``req`` once it sees ``ack`` low, with its status
   counters held stable beside it.
#. ``hclk`` sees ``req`` through a two-stage synchronizer, copies the
   registers into a hold register that it never resets, copies the core's
   status, and raises ``ack``.
#. The core sees ``ack`` through a two-stage synchronizer, loads the hold
   register into its snapshot and drops ``req``.
#. ``hclk`` drops ``ack`` when it sees ``req`` low.

A register write, and the end of ``hresetn``, mark the configuration as
changed. ``STATUS.busy`` reads 1 from then until the core has loaded a
snapshot taken after the change. Heads admitted after ``STATUS.busy`` reads
0 use the new values. A register write in the same ``hclk`` cycle as a
capture is not in that capture, and keeps ``STATUS.busy`` set for the next
round.

After a core reset the core holds no snapshot, and ``wr_in_tready`` stays
low until the first round completes. With ``hclk`` at 400 MHz and
``hresetn`` high, ``wr_in_tready`` rises within 48 core cycles of ``rst_n``
rising. A reset of either domain alone leaves the other side able to
finish or restart the handshake, because each side waits for the other
side's signal to reach the value it expects.

Seed override
=============

Release 1.2 adds ``SEED_CTRL`` (the interface description, section Seed
override), which makes every chunk be written with one chosen candidate.
Release 1.1 lacks the register. It is built as a functional change of
release 1.1's routed top, and the tiles, the ports and every latency stay as
they are.

``force`` and ``index`` travel in the snapshot beside the thresholds, so the
hold register and the core's snapshot grow by 4 bits, and each context bank
keeps the chunk's own copy. The write-back reads ``base`` from the bank of
the next chunk that it writes, by its own sequence slot, and hands the
override of the same bank entry to the selection. The selection's last
stage registers candidate ``index`` in place of the cheapest candidate when
that entry holds ``force`` = 1. Because the write-back takes the seed and
the tag from that register, both follow the override, and the seed fabric,
the keystream and the tag path stay as they are. The selection still runs
and its result is left unused for a forced chunk.

The override is never read from the newest bank or the live snapshot. At
the specified latency the next chunk is admitted about 15 cycles before
this chunk's winner is registered, and it may carry a snapshot loaded in
between. The write-back's slot is that of the chunk in the selection's last
stage, because the previous write-back started at least 64 cycles earlier.

Read framing status
===================

Release 1.4 adds the sticky read framing error ``STATUS.rd_frame_err`` and
the metal revision ``ID[7:0]`` (the interface description, section Register
map), so ``ID`` reads 0x5C520101. Releases 1.0 to 1.3 read ``STATUS[3]`` as
0 and ``ID`` as 0x5C520100. Release 1.4 is made in metal only on release
1.3's routed top, and the streams, the latencies, the other registers and
test mode behave exactly as in release 1.3.

The bit follows the rule of the write framing error and takes four flops:

=========================  ==========  =======================================
Flop                       Clock       Function
=========================  ==========  =======================================
``rd_head_seen``           ``clk``     Set by a head beat that starts a read
                                       chunk, cleared by the core reset.
``rd_frame_err``           ``clk``     Set by a beat of the read path's input
                                       register that has no head while no
                                       chunk is open and ``rd_head_seen`` is
                                       set. Cleared only by the core reset.
``status_rd_frame_err``    ``clk``     The core's status copy, loaded beside
                                       the write framing error when the core
                                       raises its request. No reset.
``held_rd_frame_err``      ``hclk``    Captured with the other status fields,
                                       cleared by ``hresetn``, read as
                                       ``STATUS[3]``.
=========================  ==========  =======================================

Well-framed reads never set the bit, whether their chunks end at the 64th
beat, at TLAST or at the next head beat. Beats without head that arrive
after a core reset and before the first head beat are dropped and leave it
clear, so a stream cut by the reset reports no error. A core reset during a
round clears ``rd_head_seen`` and ``rd_frame_err`` at once, but the status
copy keeps its values until the next request, because ``hclk`` may still
capture it on the old one. ``STATUS[3:1]`` therefore always come from one
capture. ``hresetn`` alone clears only ``held_rd_frame_err``, so
``STATUS[3]`` reads 0 until the first capture after it, which brings the
core's bit back.

Resets
======

======================  ================================  ================================
Reset                   Effect                            Minimum length
======================  ================================  ================================
``rst_n`` (core)        all core and tile control state,   8 core cycles
                        neighbor-state and buffer
                        control, the handshake's core
                        side; memory contents are kept
``hresetn`` (AHB)       the registers to their reset       2 ``hclk`` cycles
                        values and the handshake's
                        ``hclk`` side; the hold
                        register is kept
======================  ================================  ================================

``rst_n`` is asynchronous at the pin. It passes a two-stage synchronizer
and one more register to the core reset, and then a two-stage reset
pipeline to the tiles. ``test_mode`` bypasses the synchronizer and the
register. The port ready registers take the reset from the synchronizer
itself, one cycle ahead of the core, so ``wr_in_tready`` and
``rd_in_tready`` fall at the same edge as the core reset and rise no
earlier than it. 8 cycles cover the synchronizer (2), the core register
(1), the pipeline (2) and the tiles' synchronous clear (1), with 2 cycles of
margin. The tile clock gate opens in the first cycle of the core reset. ``hresetn`` is deasserted on a
rising ``hclk`` edge, as AHB requires, and resets the ``hclk`` flops
synchronously with no synchronizer, so the transfer in the first cycle
after it rises completes normally. Either reset alone, or both together,
leaves every port idle: no stream output is valid and no input is accepted
(``wr_in_tready`` and ``rd_in_tready`` low) while the core is in reset, and
AHB transfers complete with OKAY while ``hresetn`` is low without writing.

Every functional flop has a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. Memory contents survive both resets.

Tile clock gate
---------------

Each tile's clock passes a gate in the top. The gate is open while the tile
has a chunk in flight (from its head beat at the hub until its cost has
been captured and its pipeline has drained), while the synchronized core
reset or any stage of the reset pipeline is asserted, and for one more
cycle after the released reset has reached the tile. Its test enable is
``scan_en``. Idle and read-only traffic therefore stop the tiles, while
reset and scan shift reach every tile flop.

Test
====

Scan is full scan in both clock domains, with ``scan_en`` and
``test_mode`` at the south edge. The chains are stitched by location after
the timing-driven global placement, one clock domain a chain, in strips
from west to east in the order of their ports. A synchronizer's first stage
always shifts into its own second stage, so no chain ends on it. The SDFH
cells invert along a chain, and each chain reaches its output port through
a buffer.

=================  ==============================================  =============
Scan ports         Chains                                          Flops a chain
=================  ==============================================  =============
``[2t+1:2t]``      the two chains of tile ``t`` (t = 0 to 7)       1,204 and 1,203
``[22:16]``        core clock flops of the top                     692 or 691
``[23]``           ``hclk`` flops of the top                       123
=================  ==============================================  =============

The chain lengths are those of the routed top of commit 82cc30c. The
longest chain sets a full load at 1,204 shift cycles.

``test_mode`` bypasses the core reset synchronizer so that ``rst_n``
controls the core reset directly in test.

From release 1.3 the synchronizer's data input is ``rst_n`` or
``test_mode``, so its first stage loads a constant one at every capture in
test mode. ``rst_n`` then reaches the core in test only through the bypass,
and a capture with ``rst_n`` changing cannot race the first stage's clock.
In releases 1.1 and 1.2 the first stage loads ``rst_n`` in test mode too,
and patterns must keep ``rst_n`` steady at a capture or mask that flop.

Scoring tile
============

Each tile scores one candidate, selected by ``cand``, which the top ties
to the instance number. The top drives the tile inputs straight from its
hub register, and the tile registers them at its edge.

===============  =====  =====  ===============================================
Port             Dir    Width  Meaning
===============  =====  =====  ===============================================
``clk``          in     1      core clock, gated at the top
``rst_n``        in     1      synchronous reset, active low, from the top's
                               reset pipeline
``in_valid``     in     1      a beat is on the inputs
``in_head``      in     1      the beat is beat 0 of a chunk
``in_data``      in     256    the beat as received
``in_nbr``       in     128    the beat's neighbor-state word
``in_base``      in     32     ``base`` of the chunk, valid with ``in_head``
``in_tlc``       in     1      TLC mode, valid with ``in_head``
``in_thr``       in     4      threshold of the chunk's mode, valid with
                               ``in_head``
``in_w_wl``      in     8      ``WEIGHT.wl`` of the chunk, valid with
                               ``in_head``
``in_w_bl``      in     8      ``WEIGHT.bl`` of the chunk, valid with
                               ``in_head``
``cand``         in     3      candidate number, tied at the top
``cost``         out    22     the chunk's cost, from a register
``cost_valid``   out    1      one-cycle strobe with ``cost``
``scan_en``      in     1      scan shift enable
``scan_in``      in     2      scan chain inputs
``scan_out``     out    2      scan chain outputs
===============  =====  =====  ===============================================

The beats of a chunk arrive one a cycle, 64 in all, and chunks may follow
each other with no gap. ``cost_valid`` rises a fixed 8 cycles after beat
63 was in the tile's input register: 5 stages to the updated accumulators
and 3 for the cost, the last of which is the output register.

Size
====

``CELLS_PER_CYCLE`` is 64: every tile scores a whole beat each cycle, which
is the largest value the plan allows and the one nearest the tile's
22,000-cell estimate. The estimate assumed one-hot level counters over all
64 cells with an adder tree per level. The RTL keeps 4-bit level codes
between stages and counts in groups of 16, and it forms the histogram term
as ``2 * (4096 - sum of min(count(l), 4096/L))``, which equals the sum of
absolute differences for a complete chunk and needs no sign handling.
Nothing was added to reach a size.

Synthesis runs at the slow corner with inferred clock gates and every
register kept as written. The block total counts eight tiles and the top,
whose own count leaves out the tiles and the twelve SRAMs. Placed counts
include the clock trees and every buffer of repair, and leave out fillers
and decaps.

================  ========  ===============  ===========  ===========
Level             Estimate  Trial synthesis  Synthesized  Placed
================  ========  ===============  ===========  ===========
``scr_tile``      22,000    10,410           10,433       12,264
``tuberose_scr``  16,000    13,167           16,513       38,500
Block             192,000   96,447           99,977       136,612
================  ========  ===============  ===========  ===========

The trial synthesis is that of the record Trial synthesis (tile commit
b2d13e1, top commit ac4172d). The synthesized and placed counts are those
of release 1.1 (run R-518684c, record Release 1.1 sign-off). Placed counts
are every cell of the routed level but taps, end caps, fillers, decaps,
memories and tiles, as the sign-off's placement check counts them. The
sign-off limits plan 44,000 cells for the tile and 32,000 for the top, and
bound the synthesized counts at 1.5 times those.

The tile keeps its 2,407 flops and ends within 1% of its trial count. The
top grew by 3,284 cells from the trial synthesis, with 4,964 registers
against about 3,400, mostly because the band crossings that did not fit a cycle
at placement were registered (neighbor-state write data, the read path's
seed, the write-back keystream and the long band crossings). Placement
then multiplied the top by 2.6, against 1.26 in the tile, mostly with the
buffers of repair (about 27,400 of 40,500 placed cells at the first
floorplan, record Top floorplan).

The corrected estimates for this architecture are therefore about 10,400
cells a tile and 16,500 for the top at synthesis, about 100,000 in all, and
about 13,100 and 42,800 placed. The sign-off limits plan 44,000 cells for
the tile and 32,000 for the top, so both synthesized counts stand well
inside them.

Floorplan
=========

The tile outline follows from the first synthesis at 52% utilization. Its
cell area of 1,686.7 um2 grows to 1,862.2 um2 when the scan flops are
swapped in, so the core needs 3,581 um2. Four tiles and three 12 um
channels must span a 2:1 die around a band of at least 120 um, which gives
tile height = tile width - 52.75 um with the plan's die margins. The core is
92.178 x 38.88 um (1,707 sites by 144 rows), and the tile outline is
93.258 x 40.50 um with 1.08 um below the core for the pins.

The top places the tiles at a pitch of 105.12 um (a whole number of 0.144 um
tracks, so that the tile pins stay on the top's M3 and M5 tracks), in two
rows of four, with the bottom row mirrored (MX) so that every tile's pins
face the band. The die is 418.5 x 209.25 um and the band between the rows
is 120 um tall.

==============  ==============  ================================================
Band zone       x (um)          Contents
==============  ==============  ================================================
West I/O        0 to 45.9       input registers of both streams
Neighbor state  45.9 to 143.8   neighbor-state macros 0 to 3, each with its
                                pins facing the hub
Hub             143.8 to 188.1  ``base``, broadcast copies, cost capture and
                                selection, control, the hold memory, AHB
                                registers and synchronizers
Neighbor state  188.1 to 301.0  neighbor-state macros 4 to 7, each with its
                                pins facing the hub
Chunk buffers   301.0 to 394.5  two stacked buffers (93.6 um) facing the
                                third across one channel
East I/O        394.5 to 418.5  write-back, neighbor-state update, end of the
                                read path, output registers
==============  ==============  ================================================

Each macro has a 4 um keep-out on its pin edge and 2 um elsewhere. Stream
inputs are on the west edge and stream outputs on the east edge, within the
band's height. AHB-Lite, the clocks, the resets and the test ports are on
the south edge at the mouths of the channels between the bottom tiles, with
``clk`` in the center channel. Tiles route signals on M2 to M6 and carry
their supply pins on M7. The top routes signals on M2 to M7, and M1 holds
only the cell rails. M8 and M9 carry only power.

As built
--------

The routed top of commit 82cc30c places the macros as follows, with the
lower left corner of each in um. The neighbor-state macros stood back to
back in pairs until commit a818c23, and the outer macro of each pair faced
away from the hub logic on its pins. Each now has a pin channel of its own
on the side of the hub.

===============================  =============  ===========  ====================
Macros                           x (um)         y (um)       Orientation
===============================  =============  ===========  ====================
Tiles 0 to 3                     4.896, then    164.625      N
                                 every 105.12
Tiles 4 to 7                     4.896, then    4.125        FS
                                 every 105.12
Neighbor state 0 to 3            47.88, then    62.64        FN, pins east
                                 every 23.97
Hold memory                      160.76         87.84        FN, pins east
Neighbor state 4 to 7            199.12, then   62.64        N, pins west
                                 every 27.72
Chunk buffers 0 and 1            303.0          57.312 and   FN, pins east
                                                105.168
Chunk buffer 2                   359.25         81.264       N, pins west
===============================  =============  ===========  ====================

The two stacked chunk buffers stand about 1 um apart, because the wire into
the lowest pin of the upper one broke the M4 spacing to the lower one's
obstruction when they abutted. The core reset synchronizer and its test
bypass are fenced at the band's edge above the center channel, where
``rst_n`` enters, so that the pin's wire needs one buffer only. Each
broadcast from the hub to the tiles takes one planned repeater a tile
column, and each neighbor-state write data bit one a side of the hub, so
that a bit crosses a macro zone once. The repeaters and their nets are kept
from repair.

Clock plan
==========

=============================================  ===========  ==================  ==================
Segment at SS                                  Budget (ps)  dda8745             82cc30c
=============================================  ===========  ==================  ==================
Block pin to the tree root in the band         60           not measured alone  not measured alone
Block pin to each tile clock pin (gate incl.)  240          210.4 to 255.1      218.9 to 245.1
Tile clock pin to any tile flop                250 (350)    246.6               246.4
Block pin to any flop or SRAM clock pin        490 (595)    501.4               510.8
Skew over all flops of the block               70 (100)     95.9                76.6
Port registers, top                            30 of mean   45.3                26.2
Port registers, tiles                          30 of mean   6.5                 6.5
=============================================  ===========  ==================  ==================

The measured figures come from the own clock-tree check of the routed top
of each commit, in one timing graph with the routed tile under each tile
instance, with late arrivals. The tree uses more of its margins than
planned. At commit dda8745 the top's port registers missed their 30 ps,
because a clock gate of the west input registers was legalized outside its
fence, 40 um from its branch buffer. Commit 82cc30c meets it with clock
gates fenced with their registers, gates sized up on slow branches and a
buffer ahead of early stream registers after routing (record Closure).

The mean arrivals from which the block's port budgets count are given in
the integration notes (Tuberose-SCR integration, section Clocks).

The tile ports take their budgets from the mean clock arrival at the tile's
registers. The hub register reaches a tile input through up to 250 um of
buffered wire (about 340 ps with clock-to-output, the split to four tiles
and skew), so the tile inputs get 550 ps. The cost register reaches the
top's capture register in about 260 ps, so the tile outputs get 500 ps.

Power plan
==========

The supply is a bump array at 50 um pitch over the whole block, VDD and VSS
alternating in a checkerboard, so each rail's nearest bumps are 70.7 um
apart. Each bump is a set of feed points on the M9 straps under its pad.
The static drop must stay under 3% at 1.25 times the power of a sustained
QLC write, which is 2.4% at the workload's own power, shared as 1.8% for the
top and 0.6% inside a tile. The tile grid has M1 and M2 rails, M5 straps
every 2.16 um, M6 straps every 5.4 um and M7 supply pins every 2.7 um,
densest where the xor fabrics are. The placement estimate of the tile's
own drop was 0.41% on each rail (estimate, TT, activity 0.5, no clock
tree).

As built, the top's grid has the following straps (``VDD`` and ``VSS`` in
pairs). M7 is kept off the tiles, whose own supply pins lie there, and the
M8 straps reach them through vias.

=====  ==========  ============  ===============================================
Layer  Width (um)  Pitch (um)    Use
=====  ==========  ============  ===============================================
M1     0.018       0.54          cell rails
M2     0.018       0.54          cell rails
M5     0.12        5.4           band straps, and 1.08 over every memory
M6     0.288       10.8          band straps, and 2.7 over the hold memory
M7     0.544       10.8          band straps
M8     2.0         6.25          mesh, east to west
M9     2.0         6.25          mesh, south to north, the block's supply pins
=====  ==========  ============  ===============================================

The M8 and M9 pitch is one eighth of the bump pitch. The bumps that the IR
analysis feeds form a 9 by 5 array at 50 um, centered on the die, with the
first bump at (9.25, 4.625) um. A bump is ``VDD`` where its column plus
its row is even, and it feeds the M9 straps of its net under a 16 um pad
(``scripts/gen_bumps.py`` writes the points into the sign-off
configuration). The whole sign-off runs of commit 8d11499 measured a static
drop of 1.52% in the top at 163.4 mW and 0.18% in the tile at 10.16 mW.
Scaled to 1.25 times the settled write of 126.0 mW, the drops are at most
1.90% and 0.22%, 2.10% together (record Power).

The kit's SRAM Liberty charges clock energy on every edge whatever the
enable, so each macro's power is set from the requirement's figures scaled
by its access rate in the sustained write. These figures rest on the SRAM
models alone and are estimates.

=======================  =====  ======================  ============
Macro                    Count  Accessed                mW each
=======================  =====  ======================  ============
Chunk buffer             3      2 of 3 cycles           2.03
Neighbor state           8      1 of 4 cycles           0.83
Hold memory (two-port)   1      every cycle             1.50
Sum                                                     14.2
=======================  =====  ======================  ============
