=======================
Release 1.3, first pass
=======================

Release 1.3 makes capture between shifts a mode of the sign-off and sows
spare cells into both levels, as a base-layer change of release 1.1's
routed tile and release 1.2's routed top. This record covers the first pass
on the working build of run R-15debbf (the layouts of releases 1.1 and 1.2
as that run built them), with the flow of commit ``e6dc70c``. The spare
tile is complete and signed off. The top's change passes the whole
sign-off, but it breaks the requirements' clock skew of 100 ps and three
targets of the change, so it is not released (section Open below). No clean ``make signoff`` of release
1.3 was run.

Capture before any change
=========================

The sign-off's timing and crossing groups (slack, clocks, constrained, sdc,
exceptions, crossings) ran in mode ``capture`` on release 1.2's routed top,
with the configuration of release 1.3 pointed at release 1.2's layout and
release 1.1's tile views (``signoff run signoff/tuberose_scr_spare.toml
--only slack,clocks,constrained,sdc,exceptions,crossings -D
top=build/tuberose_scr_eco/results -D tile=build/scr_tile``). Only three
items failed, all at one endpoint:

::

  fail hold/capture/SS: -0.049306 ns (at least 0), rst_n to u_reset_ctrl.u_sync.meta$_DFF_P_/D
  fail hold/capture/TT: -0.041288 ns (at least 0), rst_n to u_reset_ctrl.u_sync.meta$_DFF_P_/D
  fail hold/capture/FF: -0.038665 ns (at least 0), rst_n to u_reset_ctrl.u_sync.meta$_DFF_P_/D

The clocks group passed in capture: its bar for registers on port paths is
5% of the 10 ns period there, 0.5 ns, and the worst port register stood
21 ps from the mean at FF. The first stage of the synchronizer is therefore
inside the sign-off's bar in capture; the 30 ps bar that the review's
finding M1 applies holds in function alone. The crossings group passed with
the new entry (``other/rst_n``, 183 crossings) beside the reset entry of
``func``.

Every register that ``rst_n`` reaches in capture is listed with its hold and
setup slack in ``release_1_3_capture_start.txt`` (183 endpoints, timed at the
top with the tiles' views). The own flat check of both levels gives the
same order with tighter figures:

==========================================  ==================  ====================
Endpoint                                    Flat hold, FF (ps)  Top, tile views (ps)
==========================================  ==================  ====================
``u_reset_ctrl.u_sync.meta``                -57.6               -44.7
``u_chunk_counters.rd_chunks[0]``           +0.9                +13.8
``u_chunk_counters.rd_chunks[1]``           +1.2                +14.0
``u_chunk_counters.rd_chunks[3]``           +1.4                +14.3
``u_chunk_counters.wr_chunks[8]``           +5.6                +18.5
==========================================  ==================  ====================

The fix chosen
==============

The data path is the port, its input buffer and the first stage's D pin.
The function mode bounds the same path at 1 ns from the mean clock arrival
with +13.4 ps of flat slack at SS, so the data cannot be made later. Holding
the synchronizer's data input high in test mode puts a gate in that path:
an OR2 of the SLVT flavor takes 23.0 ps at SS with the input slew and load
of this net, which leaves the function bound 9.6 ps short. The clock was
moved instead. The first stage gets a clock buffer of its own
(``eco_clkbuf_capture``, BUFx2 SLVT) on ``clknet_7_4__f_clk``, the net four
buffers above its old leaf, placed beside that net's load, and a buffer
(``eco_capture_delay``) goes ahead of the two reset bypass inputs, which
delays every capture path from ``rst_n`` and costs the function mode
nothing, since the bypass is deselected there.

Two earlier tries are kept here. Moving the stage's clock pin up three
levels onto ``clknet_leaf_8_clk`` put a 30 um wire on that net and moved
the other registers' clock arrivals by up to 10.1 ps on placement
estimates. The own buffer alone, without the bypass delay, left the chunk
counters at +0.6 ps in flat capture.

======================================  =======  ==================  =================
Endpoint                                Start    First pass, flat    First pass, top
======================================  =======  ==================  =================
``u_reset_ctrl.u_sync.meta``            -57.6    +9.5                +29.6
``u_chunk_counters.rd_chunks[0]``       +0.9     over +9.5           +33.2
======================================  =======  ==================  =================

Hold in ps at FF. The flat report gives the worst endpoint only, and every
other capture hold path of the layout is at least +9.4 ps (a scan path
inside the tiles). ``release_1_3_capture_pass1.txt`` lists every endpoint at
the top. In function the flat bound of ``rst_n`` stands at +14.3 ps, now at
the bypass inputs, which the delay took from +43.7 ps. The first stage's
own path went from +13.4 to +17.5 ps, since its input buffer drives one
load less.

The capture fix clocks the first stage 67 ps before the earliest other
register at SS, and that register sets the block's skew: 129.7 ps at SS
against the requirements' 100 ps (63.6 ps over the other registers, 83.5 ps
at FF). A clock for the stage that keeps the skew within 100 ps comes about
30 ps later at SS and about 17 ps later at FF, where its hold stands at
+9.5 ps, so no clock position serves both. The fix must take the stage out
of the ``rst_n`` path in capture, which is the RTL change, with its gate in
place of the input buffer rather than behind it (section Open).

Spare cells
===========

Each cluster holds two scan flops of the design's own cell (SDFHx1), a
clock gate (ICGx1) with both enables tied low, two NAND2, two NOR2, two
inverters, an AOI22, an OAI22, an XOR2 and a buffer, tie cells at up to 15
loads each, and a clock buffer that feeds the gate. The clock gate's own pin
moved the registers below a tile leaf by 1.5 to 2 ps at SS, and 40 gates
stacked on shared branches of the top moved some by up to 13 ps; a buffer's
input cuts that to about a quarter. Names start with ``spare_``, every cell
but the two flops is ``dont_touch``, and no flop is on a chain. The
clusters stand on a grid over the registers, in free sites, and a cluster
whose point lies in a placement region joins that region.

=======================================  =====================  ==========================
Figure                                   Tile                   Top
=======================================  =====================  ==========================
Clusters                                 8                      40
Spare cells                              128                    640
Largest register to cluster distance     13.4 um (reach 15)     18.4 um (reach 25)
Gate clocks                              leaves                 leaves, the clock buffer
                                                                up to 150 um off
Clock arrival change, estimates          0.55 ps (0.62 late)    1.57 ps (1.87 late)
Clock arrival change, final extraction   1.05 ps (1.10 late)    5.49 ps at SS, 3.15 at FF
=======================================  =====================  ==========================

The arrival change is the largest over every register, midway between early
and late arrival at each corner (late in parentheses), against the start's
layout: release 1.1's tile, release 1.2's top, with the first stage of the
synchronizer left out. At the top the capture fix alone moved the other
registers by 1.19 ps on estimates.

The final figure at the top misses the 2 ps limit: 264 registers move more
than 2 ps at SS. The repair and route stage takes every net whose pins
changed off the layout and routes it again, the clock leaves of the spare
buffers and the capture buffer's net included, and the router also moves
their neighbours. On the first pass's layout, registers below both a spare
leaf and the capture buffer's net moved up to 4.4 ps, those below a spare
leaf alone up to 2.2 ps, and 12 registers below neither up to 3.7 ps. The
estimates before routing, which keep the old wires' shape, stay under 2 ps.

Two spare clock feeds (``spare_5_clk``, ``spare_37_clk``) ran about 150 um,
and the repair stage buffered them, so the buffers' outputs reach a cell
that is no spare. The own checks that meet spares (scan chains, shares,
floorplan) fail on exactly these two cells.

Chains
======

Release 1.2's 25 flops were taken out of their chains and put, by location,
into the nearest chain of their clock, each where it adds the least wire.
The 44 buffers that repair had put on the old long connections drove
nothing afterwards and were swept (the frozen table lists them).

=====  =====  ===============  ==============  ====================
Chain  Clock  Flops, 1.2       Flops, 1.3      Shift wire, um
=====  =====  ===============  ==============  ====================
16     clk    694              692             1,843 to 1,123
17     clk    694              692             2,419 to 2,006
18     clk    694              692             1,681 to 1,672
19     clk    694              696             1,358 to 1,356
20     clk    694              703             2,146 to 2,152
21     clk    694              691             2,385 to 2,100
22     clk    693              691             2,098 to 1,305
23     hclk   132              132             444 to 434
=====  =====  ===============  ==============  ====================

The longest ``clk`` chain is 1.32% above the mean of 693.9 flops, within
the 2% that an ECO may take, and the own floorplan check with
``--chain-tolerance eco`` passes its chain item. No chain ends on a
synchronizer's first stage. Scan nets across the band zones' worst cuts fell
from 24, 63 and 38 to 16, 57 and 32 (release 1.1: 16, 56 and 32).

Zone crossings
==============

Nets across the worst cuts that release 1.1 did not have: 12, 11 and 9 at
x = 125, 235 and 333 um, against release 1.2's 12, 11 and 8 and margins of
60, 15 and 14. The third is one over release 1.2's count, from the long
spare clock feeds of the eastern clusters.

Sign-off of the first pass
==========================

The spare tile passed the whole sign-off (SIGNOFF PASS, 28 checks, run
with ``--record``): setup +41.5 ps at SS and hold +9.3 ps at FF in
function, the same as release 1.1's tile, capture hold +9.3 ps, 128 cells
added, none moved, removed or resized, 66 nets routed again (limit 436).
The first pass's top passed the whole sign-off too (SIGNOFF PASS, 30
checks, 27.7 minutes), capture included: setup +18.3 ps at SS in function
(release 1.2: +16.5), now at the reset bypass inputs that the capture fix
delayed, hold +12.9 ps at FF (release 1.2: +13.0, on the same scan path of the
read path, 0.08 ps tighter; its two clocks lie below clock nets that the
change routed again, and the difference was not traced further),
capture setup +794 ps and hold +12.9 ps. The frozen check counted 661 cells
added (limit 800), 44 removed, none moved or resized, and 1,247 nets routed
again against a limit of 1,265 (3% of release 1.2's 42,192). The first
stage of the synchronizer stands 87.3 ps before the mean in capture, inside
that mode's bar of 0.5 ns, and the sign-off's skew figure is 113.7 ps.
Sign-off power is 160.1 mW and IR drop 1.54%. These figures were not
recorded in runs/signoff.csv, because the top changes again.

Pictures
========

``tuberose_scr_spare_pass1.png`` shows the first pass's top with the spare
cells and the other new cells picked out, and ``scr_tile_spare.png`` the
spare tile with its spare cells.

Open
====

* The capture fix breaks the skew of 100 ps. The next pass holds the first
  stage's data input high in test mode, as an RTL patch of release 1.2's
  sources, with the gate standing where the input buffer stands so that the
  function bound keeps its slack, the bench case written apart from the
  patch, and the stage's clock left as release 1.2 had it.
* The top's clock arrival change on the final extraction is 5.5 ps against
  2 ps. The route stage must keep the wires of clock nets that gain only a
  spare buffer's input, and route the new stubs alone.
* Two spare clock feeds were buffered by repair, and one zone gained a
  crossing over release 1.2's count, both from feeds of up to 150 um in the
  east, where every nearer leaf clocks a port register, a memory or a tile.
  The spare nets need ``dont_touch`` and a shorter reach for their feeds.
* Nothing of release 1.3 is handed over, and runs/signoff.csv holds the
  spare tile's figures alone.
* The other own checks of release 1.3 on the first pass: scan shift of the
  spare tile (2 of 2 chains), SRAM enables (12 of 12), the four-state reset
  and flat timing in every mode passed, and the simulation of the activity
  ran. The chain trace of the top stops on the two buffered spare feeds, so
  the top's scan shift did not run. The power ratios check first refused
  its reports: the sum over the parts of the top gave 0.2849 mW of
  sequential power in the idle workload and the timer's report 0.3004 mW.
  The difference, 0.0155 mW, was the 104 spare clock gates of both levels,
  which the check's rule put among the clock cells while the timer, through
  whose gates no clock passes, counts them sequential. With the rule
  following the timer (``flow/checks/power.tcl``) the check passes: full
  write 122.7 mW (release 1.2: 122.1), of which 108.7 mW standard cells,
  idle 3.3% and read 12.0% of it (2.9% and 11.7%). The 40 spare clock
  buffers of the top draw 0.41 mW of clock power in every workload.
* Weaknesses found on the way: the repeater census reads no input driver, so
  it cannot see an untied input of a spare buffer or inverter; the timer
  drops the A to Y arc of XOR2xp5 at the fast corner (a warning of the
  kit's Liberty), so a later change that uses a spare XOR2 through A is
  untimed there; the restitch finds the reset synchronizer's first stage by
  its name alone; and no test fails if the clock-feed rule of the own checks
  stops asking that the gate the feed reaches be a spare cell.
