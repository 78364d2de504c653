==========================
Tuberose-SCR integration
==========================

``tuberose_scr`` is delivered as a hard block for ASAP7: a 418.5 um by
209.25 um rectangle with its signal pins on the west, east and south edges,
one supply pair (``VDD``, ``VSS``) on M9 straps, and two clocks (``clk`` at
1.0 GHz and ``hclk`` at 400 MHz). The eight scoring tiles and the twelve
memories are inside it, so the chip places a single instance. The function
and the port protocols are given in the specification (Tuberose-SCR
specification) and the interface description (Tuberose-SCR interface).

Release 1.2 adds the ``SEED_CTRL`` register (the interface description,
section Seed override) as a change of release 1.1's routed top. Its
outline, pins, pin order, supply straps, memories and tiles are release
1.1's, and every cell of release 1.1 that it keeps stands where it stood, so a chip that
placed release 1.1 takes release 1.2's views with no change of placement or
wiring to the block. Release 1.2's own figures come from run R-1c64f7d (record Release 1.2
change). The tables below give release 1.1's, each with its run.

Release 1.4 adds the read framing status ``STATUS.rd_frame_err`` and the
metal revision ``ID[7:0]`` = 0x01 (the interface description, section
Register map) as a metal-only change of release 1.3's routed top. Every
cell, its place, orientation and master, the fill, the pins, the pin order,
the outline and the tile are release 1.3's, so a chip that placed release
1.3 takes release 1.4's views with its base layers unchanged: the masks
that change are M1, V1, M2, V2, M3, V3, M4, V4 and M5, and V5 to M9 are
release 1.3's. Release 1.4's figures come from run R-bda7bc5 (record
Release 1.4).

Figures come from run R-518684c, release 1.1: a clean checkout of commit
518684c taken through ``make signoff`` (both levels to GDS with the ECO
stage, the sign-off command at each level and every own check), ``make
handoff`` and ``signoff run --release`` at each level (record Release 1.1
sign-off). Each table names its run. The pins of release 1.1 keep the sides,
layers and interface groups of release 1.0, but most stand elsewhere along
their span (up to 45 um), so a chip that placed release 1.0 must take the
new LEF.

Placement
=========

Outline and orientation
-----------------------

The block is 418.5 um wide and 209.25 um tall (87,571 um2), and all
figures here are given for R0 with the origin at the south-west corner. The
write and read input streams enter on the west edge and the output streams
leave on the east edge, both between y = 46 um and y = 161 um, so the block
is best placed between the write-buffer DMA and the channel sequencers. The clocks, resets, AHB-Lite and test ports are on
the south edge. The north edge has no signal pins.

Layers and keep-outs
--------------------

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only
the power grid. The abstract obstructs M1 to M8 over the whole outline,
leaving a gap of two pitches around each pin. M9 is not obstructed, but it
holds the block's own supply straps over the full height, so chip signals
must not be routed across the block. No halo around the outline was set or
checked in this project, and the chip's own rules apply.

=====  ====================================================  ===================
Layer  Use inside the block                                  Abstract
=====  ====================================================  ===================
M1     cell rails                                            obstruction
M2     signals, cell rails                                   obstruction
M3     signals, south pins                                   obstruction, pins
M4     signals, west and east pins                           obstruction, pins
M5     signals, south pins, supply straps                    obstruction, pins
M6     signals, west and east pins, supply straps            obstruction, pins
M7     signals, supply straps, the tiles' supply pins        obstruction
M8     horizontal supply straps                              obstruction
M9     vertical supply straps                                ``VDD`` and ``VSS``
=====  ====================================================  ===================

Pins
====

The table below is the top's part of ``pin_table.rst``, which
``scripts/pin_table.py`` writes in ``make handoff-earlier`` (``make
handoff`` before release 1.4) from the pin order of
the routed top (``pin_order.csv``), run R-518684c. Spans are measured along
the side from the south-west corner of the die, in um.

.. table:: ``tuberose_scr``, 1,321 signal pins, run R-518684c

   ===================  =====================================================  ====  =====  ======  ========================
   Interface            Ports                                                  Pins  Side   Layers  Span along the side (um)
   ===================  =====================================================  ====  =====  ======  ========================
   Clocks and resets    ``clk``, ``hclk``, ``rst_n``, ``hresetn``              4     south  M3 M5   204.288 to 208.728
   Write input stream   ``wr_in_*`` (5)                                        295   west   M4 M6   104.640 to 159.960
   Write output stream  ``wr_out_*`` (4)                                       294   east   M4 M6   104.640 to 157.600
   Read input stream    ``rd_in_*`` (5)                                        295   west   M4 M6   46.656 to 69.432
   Read output stream   ``rd_out_*`` (4)                                       294   east   M4 M6   49.248 to 82.464
   AHB-Lite             ``ahb_*`` (12)                                         89    south  M3 M5   203.808 to 214.584
   Test                 ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  50    south  M3 M5   98.688 to 319.704
   ===================  =====================================================  ====  =====  ======  ========================

The south pins stand at the mouths of the three channels between the bottom
tiles. Single pins that the chip's clock and reset nets must reach are
listed here, with the position of the pin's center.

=============  =====  ======  ===============  ==========
Pin            Side   Layer   Position (um)    Run
=============  =====  ======  ===============  ==========
``hresetn``    south  M5      x = 204.300      R-518684c
``rst_n``      south  M3      x = 204.345      R-518684c
``hclk``       south  M5      x = 204.396      R-518684c
``clk``        south  M5      x = 208.716      R-518684c
``scan_en``    south  M3      x = 109.089      R-518684c
``test_mode``  south  M5      x = 109.452      R-518684c
=============  =====  ======  ===============  ==========

==============  ==================  ===========================================
South channel   Span (um)           Scan ports (bits of ``scan_in`` and
                                    ``scan_out``)
==============  ==================  ===========================================
West            98.700 to 109.452   0 to 3, 8 to 11, 16, 17, ``scan_en``,
                                    ``test_mode``
Center          213.633 to 214.281  18 to 20
East            308.940 to 319.692  4 to 7, 12 to 15, 21 to 23
==============  ==================  ===========================================

Clocks
======

Both clocks enter on the south edge and are buffered inside the block. They
are asynchronous to each other and need no phase relation at the chip,
because they meet only in the snapshot handshake, whose crossings are
bounded to 1 ns in both directions. ``hclk`` may run slower than 400 MHz, or
stop once the registers are set while ``rst_n`` stays high. The function is
unchanged, and only the bounds that involve both clocks assume 400 MHz.

=========  ===========  ===========  ===========================
Clock      Function     Scan shift   Setup and hold uncertainty
=========  ===========  ===========  ===========================
``clk``    1.0 GHz      100 MHz      30 ps and 10 ps
``hclk``   400 MHz      100 MHz      75 ps and 10 ps
=========  ===========  ===========  ===========================

Insertion delay
---------------

The port budgets of the block count from the mean clock arrival at its own
registers, not from the clock pin. The working constraints take that mean
through ``at_mean_arrival`` (constraints/tuberose_scr.sdc), and the
handed-over constraints represent it by the clock pin of the register
nearest it (``-reference_pin``), with the mean at each corner in the
comment at the head of the file. The chip's clock tree should therefore
treat the block's clock pin as a sink whose own insertion is the mean below.
The Liberty views keep the clock source latency at zero and carry the
insertion in their arcs.

.. table:: Mean clock arrival at the top's own registers (ps), run R-518684c

   =========  ==============  =====  =====  =====
   Clock      Mode            SS     TT     FF
   =========  ==============  =====  =====  =====
   ``clk``    func and shift  460.3  344.9  282.2
   ``hclk``   func and shift  151.4  110.6  88.2
   =========  ==============  =====  =====  =====

The means count the 4,853 ``clk`` registers of the top, the memories'
clock pins among them, and the 123 ``hclk`` registers, midway
between early and late arrival, as the handed-over constraints give them in
their heads. Both modes use the same tree. Each handed-over file takes as
reference pin the register nearest the mean at the corners of its timing
session: for a session of both SS and FF, ``clk`` counts from
``u_hub.tile_nbr[147]$_DFFE_PP_/CLK`` (within 0.04 ps of the mean at both)
and ``hclk`` from ``u_ahb_regs.snap_config[9]$_DFFE_PP_/CLK`` (0.51 ps);
the files of one corner name a register within 0.21 ps of that corner's
mean.

The clock tree below gives the spread. Arrival is midway between early and
late. The tile rows give the tiles' clock pins and the tiles' flops in one
graph with the routed tile under each instance.

.. generated by scripts/clock_table.py from the clock-skew check's reports of run R-518684c

.. table:: Clock tree in function mode (ps), run R-518684c

   ===============================  =========================  =========================  =========================
   Sinks                            SS earliest, mean, latest  TT earliest, mean, latest  FF earliest, mean, latest
   ===============================  =========================  =========================  =========================
   ``clk``, top registers (4,841)   431.0, 460.3, 488.2        324.2, 344.9, 368.2        265.2, 282.2, 304.6
   ``clk``, memory clock pins (13)  433.7, 461.0, 468.8        329.6, 346.2, 351.1        274.4, 283.8, 289.6
   ``clk``, tile clock pins (8)     229.4, 249.5, 258.6        169.6, 183.5, 189.8        137.6, 147.6, 152.1
   ``clk``, tile flops (19,256)     436.0, 465.9, 487.6        312.8, 333.8, 348.4        243.7, 260.3, 271.4
   ===============================  =========================  =========================  =========================

At SS the latest late arrival of any ``clk`` sink is 524.4 ps
(``u_tile_7/scrambled_data[158]$_DFFE_PP_``), the skew over all flops of
both levels 63.0 ps, the tile insertion from the tile's clock pin 249.8 ps,
and every stream port register of the top lies within 27.9 ps of the top's
mean (own check ``clock-skew``, run R-518684c; its limits hold at SS). At TT
the figures are 393.7 ps, 56.9 ps, 172.1 ps and 23.4 ps, and at FF
327.4 ps, 65.2 ps, 129.3 ps and 20.9 ps. The tiles' port registers lie
within 9.9 ps of their tile's mean at every corner. Shift uses the same tree, and the
sign-off gives the same arrivals in both modes.

Port budgets
------------

Every budget below is an external delay counted from the mean arrival
above, and every minimum is 0. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 10 fF. In scan shift every port has
4,000 ps of the 10 ns period, and ``rst_n``, ``scan_en`` and ``test_mode``
are held by case analysis.

.. table:: Function mode budgets

   ===================================  ========  ==========  ===========
   Ports                                Clock     Input (ps)  Output (ps)
   ===================================  ========  ==========  ===========
   ``wr_in_tdata``, ``wr_in_tuser``,    ``clk``   450
   ``wr_in_tlast``, ``wr_in_tvalid``
   ``wr_in_tready``                     ``clk``               450
   ``rd_in_tdata``, ``rd_in_tuser``,    ``clk``   500
   ``rd_in_tlast``, ``rd_in_tvalid``
   ``rd_in_tready``                     ``clk``               400
   ``wr_out_*``, ``rd_out_*``           ``clk``               400
   ``ahb_*`` inputs, ``hresetn``        ``hclk``  875
   ``ahb_hrdata``, ``ahb_hreadyout``,   ``hclk``              875
   ``ahb_hresp``
   ``scan_in[22:0]``, ``scan_en``,      ``clk``   400
   ``test_mode``
   ``scan_out[22:0]``                   ``clk``               400
   ``scan_in[23]``                      ``hclk``  1,000
   ``scan_out[23]``                     ``hclk``              1,000
   ``rst_n``                            ``clk``   400
   ===================================  ========  ==========  ===========

``rst_n`` is asynchronous. In function mode its wire from the pin to the
first synchronizer stage is also bounded to 1,000 ps without clock latency,
and its hold check is cut. ``scan_en`` and ``test_mode`` are held low by
case analysis in function mode, so their budget is not timed there and the
chip must keep them static.

.. table:: Worst slack of the top with the tiles as Liberty (ps), sign-off of run R-518684c

   ======  ======  ========  ========
   Mode    Corner  Setup     Hold
   ======  ======  ========  ========
   func    SS      +16.6     +30.4
   func    TT      +170.8    +19.9
   func    FF      +252.8    +13.0
   shift   SS      +794.2    +30.4
   shift   TT      +864.8    +19.9
   shift   FF      +903.1    +13.0
   ======  ======  ========  ========

The worst setup path at SS is the bound of ``rst_n`` into its synchronizer.
Flat timing of both levels in one graph, with the routed tile under each
instance, gives setup +13.5 ps and hold +9.4 ps in function mode (own check
``flat-timing``, run R-518684c).

Resets
======

Both resets are active low and act synchronously inside, so ``clk`` must run
while ``rst_n`` is low and ``hclk`` while ``hresetn`` is low. Either may be
asserted alone, and they may be released in either order.

===========  ==============  ===================================  =====================
Reset        Minimum length  At the pin                           Released
===========  ==============  ===================================  =====================
``rst_n``    8 ``clk``       asynchronous, two-stage              at any time
             cycles          synchronizer inside
``hresetn``  2 ``hclk``      synchronous, no synchronizer, timed  on a rising ``hclk``
             cycles          as an AHB input                      edge, as AHB requires
===========  ==============  ===================================  =====================

The ports behave as follows after a reset, with ``hclk`` at 400 MHz.

* From the fifth rising ``clk`` edge after ``rst_n`` falls (the sixth if the
  fall is inside the first synchronizer stage's setup window), every stream
  TVALID and both TREADY outputs are low.
* ``rd_in_tready`` rises within 8 core cycles of ``rst_n`` rising.
* ``wr_in_tready`` rises within 48 core cycles of the later of ``rst_n``
  and ``hresetn`` rising. The four-state reset simulation of the routed
  netlists measured 21 to 24 cycles, and 3 for ``rd_in_tready`` (run
  R-518684c).
* The AHB transfer whose address phase ends at the first rising ``hclk``
  edge with ``hresetn`` high completes normally.

Neither reset clears the memories. The neighbor state of the open block is
therefore undefined after power-up until a clear or a restore has been sent
on ``wr_in``.

Test
====

The block has full scan in both clock domains, with 24 chains between
``scan_in`` and ``scan_out``. Each chain ends at its output port through a
buffer, and the scan flops invert along a chain.

===============  ==================================  ======  =============
Scan ports       Chains                              Clock   Flops a chain
===============  ==================================  ======  =============
``[2t+1:2t]``    the two chains of tile ``t``        clk     1,204 and
                 (t = 0 to 7)                                1,203
``[22:16]``      core flops of the top               clk     692 (16 to 19),
                                                             691 (20 to 22)
``[23]``         ``hclk`` flops of the top           hclk    123
===============  ==================================  ======  =============

The chain lengths are those of run R-518684c. In release 1.2 the 16 new
``clk`` flops join chains 16 to 22, which then hold 694 flops (16 to 21)
and 693 (22), and the 9 new ``hclk`` flops join chain 23, which then holds
132 (run R-1c64f7d). A full load takes 1,204
shift cycles, set by the tile chains, which is 12.04 us at 100 MHz. The
shorter chains must be padded by the tester. All 24 chains of the routed
top shift 200 bits through correctly in simulation (own check
``scan-shift-top``, run R-518684c).

For shift, ``test_mode`` and ``scan_en`` are driven high and ``rst_n`` is
held high, which is the case that the shift constraints time. ``scan_en``
also opens the clock gate of every tile, so the tile chains shift with no
chunk in flight. ``test_mode`` bypasses the core reset synchronizer so that
``rst_n`` drives the core reset directly in test. Both ports must be low in
function mode and change only between core clock edges.

Capture between shifts (``scan_en`` low, ``test_mode`` high, the clocks at
the shift frequency, ``rst_n`` free with the test ports' budget of 40% of
the period late and 0 early) is a mode of the sign-off of releases 1.3 and
1.4 at both levels, and its constraints are handed over as ``MODE``
``capture`` (``constraints/tuberose_scr.capture.sdc`` and
``constraints/scr_tile.capture.sdc`` in the project).

A capture cycle must pulse ``clk`` or ``hclk``, never both. ``hclk`` reaches
its registers about 300 ps before ``clk`` reaches its own, so at a common
edge the 28 ``clk`` registers that take data from ``hclk`` (the first stage
of the acknowledge synchronizer and the snapshot registers of ``THRESH``,
``WEIGHT`` and ``SEED_CTRL``) would miss hold by up to 302.4 ps at SS and
199.7 ps at FF. The capture constraints therefore leave hold between the two
clocks untimed and bound setup between them to 1 ns.

From release 1.3 the core reset synchronizer's first stage loads a constant
one while ``test_mode`` is high, so ``rst_n`` may change at any time of a
capture cycle. Flat over both levels, capture passes hold within each clock
by 9.4 ps, and setup by 791.5 ps in release 1.3 and 655.6 ps in release 1.4
(run R-6da045c, record Capture between the clocks).

Releases 1.1 and 1.2 are timed in capture by the own check only (``make
capture-timing``, ``make eco-check-capture-timing``). They pass setup by
791.5 ps and fail hold by 57.5 ps (release 1.1) and 57.6 ps (release 1.2)
at that first stage, which loads ``rst_n`` there (run R-15debbf, record
Release 1.2 rebuilt, and capture timing). Patterns for those releases must
not change ``rst_n`` within 60 ps after a capture edge at the block's pin,
or must mask that flop. No test patterns or fault coverage were produced in
this project.

Spare cells
===========

Release 1.3 holds spare cells for changes in the metal layers: 8 clusters
in each tile and 40 at the top, placed so that every register lies within
15 um (tile) or 25 um (top) of a cluster. A cluster holds two scan flops
(SDFHx1), a clock gate (ICGx1), two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, an XOR2 and a buffer, with every input tied low through
the cluster's tie cells and every output open. The flops are clocked
through the gate, whose enables are tied low, and are on no scan chain. The
gate's clock comes through a buffer of the cluster (``spare_N_clkbuf_0``)
from a clock leaf, or the net above the leaves, of the domain around it,
never a leaf of a port register. Every spare cell but the flops is
``dont_touch``, and their names start with ``spare_``.

``spare_cells.txt`` in each level's hand-over folder lists every spare cell
with its cell, its place in um and, for the clock buffers, the clock net it
hangs on. A metal-only change cuts a spare's input from its tie net and
connects it, and connects its output. A spare flop is used by raising the
gate's enable (``spare_N_gate_0``, pins ``ENA`` and ``SE``) or by moving the
flop's clock pin to the clock net of its neighbours. Note that the spare
flops' scan inputs are tied, so a flop taken into use is not scanned unless
the change stitches it into a chain.

Release 1.4 uses 28 of the top's spare cells (4 flops, 2 gates with their
2 clock feeds, 4 buffers and 16 logic cells, in clusters 2, 3, 4, 13, 21,
24 and 25) and leaves 612 at the top, 76 flops and 38 gates among them, and all
128 in each tile. Its hand-over folder lists them in ``used_spares.txt``
with their roles and registers. The four new flops are stitched into the
top's chains 17, 19 (``clk``) and 23 (``hclk``), which then hold 694, 697
and 133 flops; the others keep release 1.3's lengths (run R-bda7bc5).
Clusters 0 and 36 lie where nearly every M3 track above their cells
carries a wire (62 of 63 and 80 of 82), so a later change should not count
on them for logic, and every spare clock feed but those of clusters 8 and
14 runs on M6 or M7.

Power
=====

Supply
------

The block has one supply domain with ``VDD`` at 0.70 V (TT) and ``VSS``.
Its supply pins are the M9 straps, 2.0 um wide, running over the full
height of the block. Each strap pair repeats every 6.25 um, eight pairs to
the bump pitch. The M8 straps below them run east to west at the same
pitch and appear in the abstract only as stubs at the edges.

=======  ================================  ======  ===========
Net      M9 strap centers (um)             Straps  Run
=======  ================================  ======  ===========
``VSS``  x = 3.000 + 6.25 k, k = 0 to 66   67      R-518684c
``VDD``  x = 6.125 + 6.25 k, k = 0 to 65   66      R-518684c
=======  ================================  ======  ===========

Bumps
-----

The IR analysis assumes a bump array of 9 columns by 5 rows at a 50 um
pitch, centered on the block. The bump centers are at x = 9.25 + 50 c and
y = 4.625 + 50 r (c = 0 to 8, r = 0 to 4) in block coordinates. A bump is
``VDD`` where c + r is even and ``VSS`` where it is odd, which gives 23
``VDD`` and 22 ``VSS`` bumps. Each bump feeds the M9 straps of its net under
a 16 um pad, at points 4 um apart. The chip's bump plan must keep this
pattern over the block, or the IR figures below no longer apply.

Power and IR drop
-----------------

===============================================  ============  ===========
Figure                                           Value         Run
===============================================  ============  ===========
Full write, whole block                          122.0 mW      R-518684c
Full write, the top's own cells                  31.7 mW       R-518684c
Full write, each tile                            9.54 mW       R-518684c
Full write, twelve memories by rule              14.0 mW       R-518684c
Full-rate read                                   14.2 mW       R-518684c
Idle                                             4.2 mW        R-518684c
Static IR drop of the top at 159.4 mW            1.51%         R-518684c
                                                 (10.6 mV)
Static IR drop of a tile at its 9.55 mW          0.18%         R-518684c
===============================================  ============  ===========

The workload figures come from the own power check at the typical corner
(TT, 0.70 V, 25 C), with the activity of the routed netlists in simulation
over the bench's windows (write: ``+test=workload``, 3,071 core cycles;
read: ``+test=read``; idle: ``+test=idle``, 2,000 cycles) and the
sign-off's extracted parasitics. By group, the full write is 40.9 mW in
sequential cells, 41.9 mW combinational, 25.2 mW in the clock network and
14.0 mW in the memories by the specification's rule. Idle is 3.5% and read
11.7% of the full write; counting standard cells only, as the
specification's limits do, idle is 2.9% (own check ``power-ratios``). The
reports by group, with the window and activity source of each workload, are
in ``power/`` of the hand-over. The memories' figures rest on the
typical-only views and the rule, and are estimates.

The sign-off's power of 165.4 mW counts the kit's Liberty power of the
memories (37.0 mW) in addition to the rule, so it is higher than the
workload figure above. Scaled to 1.25 times the settled write, the drops
stay within the 3% budget of the specification (record Power).

Memories
========

The twelve memories are the kit's example macros (three
``fakeram7_64x256``, eight ``fakeram_256x128`` and one
``fakeregfile_128x64``). They have no layout in the kit, so the GDS holds
them as empty cells referenced by name, and the chip's DRC and LVS see no
devices there. Their timing views are typical only and are used at every
corner with a 10% derate, so every path through a memory is an estimate.
Memory power is the specification's rule scaled by the access rate, and
the IR drop that it feeds is an estimate as well. Timing the block's
Liberty needs the kit's LEF and Liberty of these memories.

Hand-off views
==============

``make handoff-earlier`` (``make handoff`` before release 1.4) writes one
folder a level under ``build/handoff/`` from the final routed databases, release 1.2's views of both levels in
``build/handoff/tuberose_scr-1.2``, where the tile's files are release
1.1's, and release 1.3's in ``build/handoff/release-1.3``, with the capture
constraints and each level's ``spare_cells.txt``. The pins, pin order and
outline of releases 1.2 and 1.3 are release 1.1's at both levels, so their
LEF differs from release 1.1's only in the obstructions. ``make handoff``
writes release 1.4's top in ``build/handoff/release-1.4`` with ``used_spares.txt``, the spares
left in ``spare_cells.txt`` and ``changed_masks.txt``; its tile files are
release 1.3's and are not repeated. In run R-bda7bc5 its GDS check found
the spare tile under all eight instances, 54 of 54 layers equal, and its
standalone constraint files gave the same worst slack as the project's, 90
figures over function, shift and capture, all equal (record Release 1.4). The chip needs the
top's folder, and the tile's folder for LVS and for timing the top flat.

=========================================  ==================================================
File                                       Contents
=========================================  ==================================================
``tuberose_scr.gds``                       layout, with the tile's layout merged under all
                                           eight instances and the memories by name only
``tuberose_scr.lef``                       abstract, pins, supply straps and obstructions
``tuberose_scr_slow.lib``                  timing models at SS (0.63 V, 100 C), TT and FF,
``tuberose_scr_typical.lib``               each written in a session of its own
``tuberose_scr_fast.lib``
``tuberose_scr.v``                         routed netlist without physical cells
``tuberose_scr.lvs.v``                     routed netlist with supply connections, decaps
                                           and taps, for LVS
``tuberose_scr.spef``                      parasitics of the top, the tiles excluded, one
                                           extraction for every corner
``tuberose_scr.func.sdc``                  standalone constraints of function mode and scan
``tuberose_scr.shift.sdc``                 shift for a timing session of SS and FF together,
                                           with reference pins for the budgets
``tuberose_scr.MODE.CORNER.sdc``           the same for a session of one corner alone (MODE
                                           ``func`` or ``shift``, and ``capture`` in release
                                           1.3, CORNER ``slow``, ``typical`` or ``fast``)
``spare_cells.txt``                        release 1.3: every spare cell with its cell,
                                           place and clock net
``pin_order.csv``                          signal pins by side in order, with layer,
                                           position and width
``pin_table.rst``                          the pin tables of both levels by interface
``power/``                                 power reports of the idle, read and write
                                           workloads at both levels, and a summary
``scr_tile/``                              the same views of the tile
=========================================  ==================================================

The project's constraints take the register nearest the mean clock arrival
at the corners that a timing session loads, so the hand-over has a file
for each kind of session; use the one that matches the session's corners.
In run R-518684c the GDS check of the hand-over found the tile's layout
under all eight instances, equal on all 54 layers, and each standalone file,
read in a fresh timer session with the routed database and SPEF, gave the
same worst setup and hold slack as the working constraints in a session of
the same corners, over all paths, from the inputs and to the outputs: 120
figures of both levels, all equal (record Release 1.1 sign-off). The LVS
netlists were not compared with the GDS.

Each timing model is written with one corner loaded, because with several
loaded every model takes the slow corner's clock-to-output and hides hold
misses at the chip. In run R-518684c the clock-to-output arc of
``wr_out_tvalid`` starts its table at 588.5 ps at SS, 428.2 ps at TT and
340.4 ps at FF, and the tile's ``cost_valid`` at 324.5, 223.8 and
166.8 ps, so each model carries its own corner's delays (the first entry of
each table in the hand-over's views of that run).

Open items
==========

In run R-518684c both levels gave SIGNOFF PASS, also with ``--release``, and every own
check passed: top port registers 27.9 ps from the mean at SS (at most 30;
20.9 ps at FF), flat timing of both levels setup +13.5 ps and hold +9.4 ps,
east-west usage of the band zones 68.2%, 69.5% and 69.5% (under 70%), and
the floorplan check of the placed top 9 of 9. What stays open for the chip:

* The band zones' margin is 0.5 points, so a change of the top may push one
  over 70% (record Recovery).
* The pins of release 1.1 stand elsewhere along their spans than those of
  release 1.0 (record Release 1.1 sign-off).
* The memories' views are typical only, so SRAM paths, memory power and IR
  drop are estimates, and the sign-off's power counts each memory's view
  power on top of the specification's rule (record Power).
* The memories have no layout, so the chip's DRC and LVS see no devices in
  them, and the LVS netlists were not compared with the GDS here.
* Releases 1.1 and 1.2 miss capture hold by 57.5 and 57.6 ps from ``rst_n``
  to the first stage of the core reset synchronizer, so their patterns must
  keep ``rst_n`` steady for 60 ps after a capture edge, or mask that flop.
  Releases 1.3 and 1.4 pass capture. In every release a capture cycle must
  pulse ``clk`` or ``hclk``, never both, because hold between the clocks is
  not timed in capture (see Test). No test patterns or fault coverage were
  produced.
* Release 1.3's spare gates moved the clock arrival of 28 read-path output
  registers at the top by up to 3.1 ps at SS, against the change's own
  limit of 2 ps; the sign-off's port register and skew checks pass with it
  (record Release 1.3).
* Top mutant 14 (tile clocks left running) survives the sign-off's mutant
  runs; it changes power only (record Closure).
* Release 1.2's new flops join chains far from some of them, so the longest
  scan connection of the change runs about 199 um across the band, and its
  shift paths carry hold buffers (record Release 1.2 change).
