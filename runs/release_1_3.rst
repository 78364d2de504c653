===========
Release 1.3
===========

Release 1.3 makes capture between shifts a mode of the sign-off and sows
spare cells into both levels, as a base-layer change of release 1.1's
routed tile and release 1.2's routed top. Pins, outline, placement and the
function in function mode are release 1.2's. This record covers the second
pass, which takes the three misses of the first (record Release 1.3, first
pass) at their causes, and the release run of commit ``c19f961`` (run
R-c19f961).

The capture fix
===============

The first pass clocked the first stage of the core reset synchronizer
67 ps early to pass capture hold, which broke the block's skew (129.7 ps
against 100 ps). Release 1.3 changes the function instead. The patch
``eco/release-1.3/reset_sync.patch``, applied after release 1.2's patches,
gives the synchronizer ``rst_n | test_mode`` as its data input, so the first
stage loads a constant one at every capture in test mode, and ``rst_n``
reaches the core in test only through the bypass, which carried it there
already. In function mode ``test_mode`` is low and nothing changes. The
patched sources pass release 1.2's bench unchanged, with coverage and
mutants (CI, ``check-bench-spare``), and the sign-off's equivalence check
compares the layout with their synthesis (``build/spare/synth``).

In the layout an OR2 of the SLVT flavor (``eco_sync_mode``) drives the
first stage's data pin from ``rst_n`` and from the ``test_mode`` net at the
reset bypass. The stage keeps its clock leaf, so no clock moves. The
function mode bounds ``rst_n`` at 1 ns from the mean clock arrival with
400 ps outside, which leaves about 50 ps inside the block to the stage's
setup time.

=====================================================  ==================  ===============
``rst_n`` to the first stage, function setup at SS      Top, tile views     Flat
=====================================================  ==================  ===============
Release 1.2, input buffer alone                        not read            +13.4 ps
OR2 on the pin, beside the input buffer                not read            +10.6 ps
OR2 behind a buffer of its own                         +3.0 ps             not run
The same, first stage SDFHx2 SLVT (release)            +10.9 ps            +4.6 ps
=====================================================  ==================  ===============

The top column comes from a timer session of the project's (function
constraints, tile views); the sign-off reads the same path at +7.7 ps.

The OR2 on the pin passed every timing check, but the sign-off's electrical
check wants a buffer or pad at each port that switches, and failed on
``rst_n``. The gate got a buffer of its own (``eco_sync_pin``, BUFx2 SLVT),
which takes 27.6 ps with the port's slow edge, and the first stage the SLVT
flavor of its cell, whose setup time is 8.1 ps shorter at SS (27.9 to
19.9 ps). The buffer ahead of the bypass inputs (``eco_capture_delay``)
stays from the first pass, because the chunk counters held capture by under
a picosecond without it. The function bound of the bypass inputs stands at
+12.3 ps flat.

Capture slack by endpoint
-------------------------

``release_1_3_capture_start.txt`` lists every register that ``rst_n``
reaches in capture on release 1.2's top, and
``release_1_3_capture_release.txt`` the same on release 1.3's final layout
(run R-c19f961, timed at the top with the tiles' views). The first stage
is no endpoint any more, since ``test_mode`` holds its input.

======================================  ===================  ===================
Endpoint, hold at FF (ps)               Release 1.2          Release 1.3
======================================  ===================  ===================
``u_reset_ctrl.u_sync.meta``            -44.7                constant in capture
``u_chunk_counters.rd_chunks[0]``       +13.8                +29.3
``u_chunk_counters.rd_chunks[1]``       +14.0                +29.5
``u_chunk_counters.rd_chunks[3]``       +14.3                +29.8
``u_chunk_counters.wr_chunks[8]``       +18.5                +34.0
======================================  ===================  ===================

Flat, the own check ``capture-timing`` gives capture hold +9.4 ps and setup
+791.5 ps on both levels, the worst hold path being a scan path inside a
tile; on release 1.2's top it gave -57.6 ps at the first stage.

The netlist case
----------------

``tb/scan/capture_tb.sv`` loads every chain of the routed netlist in test
mode, captures once with ``scan_en`` and ``rst_n`` low, and unloads. The
first stage's position comes from the database (``tb/scan/chain_order.tcl``:
chain 20, flop 11, with the inversions on both sides), and its loaded bit is
the opposite of the expected capture.

==========================  =============================================
Top                         Result
==========================  =============================================
Release 1.2                 captured 0 (expected 1), FAIL
Release 1.3                 captured 1 (expected 1), PASS
==========================  =============================================

Spare cells
===========

Clusters and cells are those of the first pass: two scan flops, a clock
gate with its enables tied low, two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, an XOR2, a buffer, tie cells and a clock buffer that feeds
the gate. The top's gates now take leaves, or the nets just above them,
off the band zones' worst cuts, and the spares' own nets are
``dont_touch``, so repair leaves their feeds alone (the first pass's repair
buffered two of them).

=======================================  =====================  ==========================
Figure                                   Tile                   Top
=======================================  =====================  ==========================
Clusters                                 8                      40
Spare cells                              128                    640
Largest register to cluster distance     13.4 um (reach 15)     18.4 um (reach 25)
Gate clocks                              leaves                 28 leaves, 12 nets above
                                                                them
Clock arrival change, estimates          0.55 ps                1.34 ps (1.61 late)
Clock arrival change, final extraction   1.05 ps                3.14 ps at SS, 1.89 at FF
=======================================  =====================  ==========================

The change is the largest over every register, midway between early and
late arrival, against release 1.1's tile and release 1.2's top.

Clock arrival at the top
------------------------

The top misses the 2 ps limit at SS: 28 registers move more than 2 ps, all
outputs of the read path below ``clknet_8_4__f_clk``, a net above the leaves
that three spare gates took, and whose wire grew by 3.3 um (19.9 to
23.2 um). The estimates that choose the nets put each of the three at
0.37 ps. Four well-founded attempts missed the limit.

===================================================  ===========  ==============
Attempt                                              Estimate     Final, SS
===================================================  ===========  ==============
First pass: every edited net routed again            1.57 ps      5.49 ps
First pass's edit, clock nets keep their wires       1.57 ps      3.55 ps
Capture patch, leaves and the nets above (release)   1.34 ps      3.14 ps
The same, each net above the leaves taken once       1.63 ps      6.82 ps
===================================================  ===========  ==============

Three more deals were rejected on their estimates before routing: leaves
only (4.49 ps, the east clusters reach only two small leaves of the read
path), every net taken once (3.25 ps) and no register below two gates
(3.71 ps). Keeping the clock wires is what helped; the choice of nets
cannot be steered by placement estimates, which miss the final change by
two to four times on the nets above the leaves. The own check
``spare-clock-change`` therefore fails in ``make signoff``, with this
figure.

Chains and crossings
====================

The restitch is the first pass's: the longest ``clk`` chain holds 703
flops, 1.32% above the mean of 693.9, and no chain ends on a
synchronizer's first stage (record Release 1.3, first pass, for every
chain). Nets across the band zones' worst cuts that release 1.1 did not
have:

=============  ======  ======  ===========  ===========  =========
Zone           Cut     Margin  Release 1.2  First pass   Release
=============  ======  ======  ===========  ===========  =========
state_west     125.0   60      12           12           2
state_east     235.0   15      11           11           4
chunk          333.0   14      8            9            2
=============  ======  ======  ===========  ===========  =========

The change of release 1.2 itself is in both tops, so the fall comes from
its scan connections, which the restitch shortened, and from feeds kept off
the cuts.

Release run
===========

A clean checkout of commit ``f82f0b5`` was taken through ``make signoff``
in one invocation (9,723 s). While it ran, the release 1.3 top's
figures were recorded in runs/signoff.csv by a run of its own with
``--record`` on the working build of the same flow (commit ``c19f961``,
which changes that file alone), and the checkout was brought to that commit
before its release 1.3 sign-off started, so the record check had a row to
compare with. The spare layouts of the clean build equal the working
build's byte for byte (final DEF, edit, route and capture reports).

========================  =======  ==========================================
Part of ``make signoff``  Time     Result
========================  =======  ==========================================
release 1.1 build         373 s    passed
tile sign-off             505 s    SIGNOFF PASS, 28 checks
top sign-off              1,527 s  SIGNOFF PASS, 30 checks
own checks, release 1.1   1,115 s  passed
release 1.2 build         79 s     passed
release 1.2 sign-off      1,703 s  SIGNOFF PASS with ``--release``, 31 checks
own checks, release 1.2   940 s    passed
release 1.3 build         403 s    passed
spare tile sign-off       472 s    SIGNOFF PASS with ``--release``, 29 checks
release 1.3 top sign-off  1,598 s  SIGNOFF PASS with ``--release``, 31 checks
own checks, release 1.3   1,007 s  failed: ``spare-clock-change`` alone
========================  =======  ==========================================

``make signoff`` therefore ended with an error, on the listed miss alone.

===========================  =================  =================  ===================
Sign-off, release run        Release 1.2 top    Release 1.3 top    Release 1.3 tile
===========================  =================  =================  ===================
Setup, SS, function          +16.5 ps           +7.7 ps            +41.5 ps
Hold, FF, function           +13.0 ps           +13.2 ps           +9.3 ps
Capture setup and hold       not timed          +794.2 / +13.2 ps  +5,666 / +9.3 ps
Cells added                  143                666                128
Cells removed, resized       18, 0              44, 1              0, 0
Cells moved                  0                  0                  0
Nets routed again            874 of 1,262       1,245 of 1,265     66 of 436
Power (sign-off)             159.5 mW           160.0 mW           9.58 mW
IR drop                      1.51%              1.52%              0.19%
===========================  =================  =================  ===================

The top's setup slack fell to +7.7 ps, at the bound of ``rst_n`` into the
synchronizer's first stage, through the capture fix's buffer and OR2. The
top's hold is a scan path of the read path, as in release 1.2. The 44
removed cells are the swept buffers that the configuration lists, and the
resized cell is the first stage. The frozen check counts 1,245 nets routed
again, where the route stage took 266 nets off and routed them; the first
pass showed the same gap (1,247), which was not traced, so the figure
stands 20 under its limit.

Own checks of release 1.3 in the same run, all passing but the clock
arrival change:

=============================================  ===========================================
Check                                          Result
=============================================  ===========================================
``scan-shift-tile``, ``scan-shift-top``        2 of 2, 24 of 24 chains
``scan-capture-top``                           captured 1 (expected 1)
``flat-timing``                                function +4.6 / +9.4 ps, shift +791.5 /
                                               +9.4 ps
``capture-timing``                             +791.5 / +9.4 ps
``clock-skew``                                 skew 63.6 ps, insertion 525.3 ps, tile
                                               250.6 ps, port registers 28.4 ps (tiles
                                               10.0 ps)
``spare-shares``                               gated flops tile 99.3%, top 95.8%; SLVT
                                               2.5% and 9.2%
``spare-tile-utilization``, bump sources       pass
``sram-enables``, ``reset-four-state``         12 of 12, none unknown
``power-ratios``                               write 122.6 mW (108.6 standard cells),
                                               idle 3.2%, read 11.9%
``spare-floorplan-check-top``                  10 of 10
``spare-zone-crossings``                       2, 4 and 2 new nets
``spare-clock-change``                         FAILED: tile 1.05 ps, top 3.14 ps at SS
=============================================  ===========================================

``make handoff`` then wrote release 1.3's views beside the earlier
releases' in ``build/handoff/release-1.3/``, with the capture constraints
and each level's spare cell list. It first stopped at the tile's first
spare flop, which has no clock arrival for the standalone constraints' mean;
the script now leaves spare flops out of the mean (commit ``1a7a495``,
which changes no file of releases 1.1 and 1.2), and the second ``make
handoff`` on the same build passed in 252 s. The GDS check found the spare
tile under all eight instances, 54 of 54 layers equal, and each standalone
constraint file gave the same worst slack as the project's constraints, 90
figures a level over function, shift and capture, all equal.

What was not done: the LVS netlists of the hand-over were not compared with
the GDS, the memories' views stay typical only, and no test patterns were
generated.

Pictures
========

``tuberose_scr_spare.png`` shows release 1.3's top with the spare cells and
the other new cells picked out, and ``scr_tile_spare.png`` the spare tile.
