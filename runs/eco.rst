==========
Routed ECO
==========

Stage
=====

Both levels run an ECO step, ``5_4_eco``, between the stock flow's fill
cell step and its metal fill. The step is ``flow/eco.tcl``, started by the
stock flow's ``run`` target, so it sees the flow's variables, corners and
threads. It works on ``5_3_fillcell.odb`` and writes ``5_4_eco.odb``, which
the Makefile copies to ``5_route.odb``, the name under which the flow's
fill step reads the routed design. The final database, GDS, netlist, SPEF,
reports and hand-off views therefore come from the ECO's result.

The step starts from the filled database rather than from ``5_2_route``
because the stock fill cell step reads ``5_2_route.odb`` by that name.
Working after it leaves both stock steps unchanged. The fillers must come
out anyway to give new cells room, and they are placed again at the end.

The step runs in this order:

#. The routed design is extracted with the platform's RC rules, and the
   SPEF is read at the slow and at the fast corner. The functional
   constraints are then read again, because their port budgets count from
   the registers' mean clock arrival, and the SPEF once more after them.
#. The fillers are removed and an incremental global route is opened. It
   takes the platform's routing layers and layer adjustment
   (``FASTROUTE_TCL``, 25%), where the top's own global route step sets 15%.
   The top's ECO routed clean with 25%.
#. ``repair_design`` mends slew, capacitance and fanout.
   ``repair_timing -setup`` works to ``SETUP_SLACK_MARGIN`` (20 ps at the
   top, 0 in the tile) and ``repair_timing -hold`` to ``ECO_HOLD_MARGIN``
   (-1 ps in the tile, 15 ps at the top, see below), both on the extracted
   wires. At the top, ``ECO_EDITS_TCL`` first sizes up clock gates and
   delays early stream port registers (``flow/tuberose_scr/eco_clock.tcl``).
#. Every placed cell that the repair left unchanged is set ``LOCKED``, the
   detailed placer legalizes the rest, and the locked cells are set
   ``PLACED`` again.
#. Every net with a new, resized or moved cell on it, or with a changed set
   of pins, loses its wires. The incremental global route is closed and the
   detailed router routes those nets again.
#. The fillers are placed again, the design is extracted again and slack is
   taken at both corners as in the first step.

If the repair changes no cell, nothing is routed again and the database is
passed on as it was. With ``HOLD_SLACK_MARGIN`` set to -5 ps on the routed
tile, the DEF written from ``5_4_eco.odb`` equalled that of
``5_3_fillcell.odb`` line for line.

``make eco-tile`` and ``make eco-top`` run the flow up to this step, and
``make tile`` and ``make top`` include it.

Report and checks
=================

The step writes ``reports/5_4_eco.txt`` at each level. It counts the cells
added, resized, removed and moved, lists them by library cell, and gives
the worst setup and hold slack at both corners before and after the ECO,
the router violations left, unrouted nets and antenna violations. The
router's own report is ``reports/5_4_eco_drc.rpt``.

The step fails, and writes ``5_4_eco-failed.odb`` in place of its result,
if any of these holds:

* the router leaves a violation, a net stays unrouted, or an antenna
  violation is found, in which case the design is not extracted again;
* the worst setup or hold slack at either corner is negative after the
  repair.

Each check was seen to fail on a bad input, run through the flow's ``run``
target on copies of the routed tile (commit fc0b945):

=================================================  ====================================================
Input                                              Result
=================================================  ====================================================
A 40 by 16 um routing blockage on M3 added to      21,028 router violations and unrouted nets,
the tile's ``5_3_fillcell.odb``                    FLW-0051, exit 2, no ``5_4_eco.odb``
Functional clock of 800 ps (a copy of the SDC)     setup at SS -167.3 ps before, -46.0 ps after,
                                                   FLW-0051, exit 2
=================================================  ====================================================

Results on the present design
=============================

Both levels ran on commit fc0b945 with four threads. The tile ran
``make tile`` from its routed database. The top ran ``make top`` from its
routed database of the same build, with the tile's views held at their
earlier state (make ``-o``), so that the top was neither synthesized nor
laid out again. Slack in the first table is the ECO's own, on its
extraction.

==================  ===========  ===========  ===========  ===========
Slack (ps)          Tile before  Tile after   Top before   Top after
==================  ===========  ===========  ===========  ===========
Setup, SS           32.7         32.7         21.4         21.6
Hold, SS            25.8         28.7         20.7         23.8
Setup, FF           264.6        264.5        257.9        254.8
Hold, FF            5.4          10.5         7.9          10.2
==================  ===========  ===========  ===========  ===========

===========================  ==========  =============
Change                       Tile        Top
===========================  ==========  =============
Cells added                  151         875
Cells resized                84          288
Cells moved                  0           10
Nets routed again            470         2,313
Router violations left       0           0
ECO step, wall time          4.7 s       25.3 s
ECO step, peak memory        0.8 GB      1.9 GB
===========================  ==========  =============

Every added cell was a hold buffer (the tile's all ``BUFx2_ASAP7_75t_R``,
the top's 842 of those and 33 ``BUFx4_ASAP7_75t_R``). Hold repair also took
84 buffers of the tile and 286 of the top from ``BUFx2`` to ``BUFx4``, and
two of the top from ``BUFx3`` to ``BUFx2``. Neither level needed setup
repair, and ``repair_design`` found nothing to mend.

The final reports (``reports/6_final.txt``) of the same runs agree:

==========================  ===========  ===========  ===========  ===========
Final report                Tile before  Tile after   Top before   Top after
==========================  ===========  ===========  ===========  ===========
Setup, SS (ps)              32.7         32.7         21.4         21.6
Hold, FF (ps)               5.8          10.9         7.9          10.2
Shift mode hold, FF (ps)    n/a          n/a          7.9          10.2
Cells                       13,149       13,300       42,746       43,621
==========================  ===========  ===========  ===========  ===========

The sign-off command's slack, electrical, routing, DRC and LVS checks
passed on the tile after the ECO (``--only``, commit fc0b945). Its setup
slack was +37.6 ps at SS and its hold slack +11.0 ps at FF, against +37.6
and +6.5 ps in the whole run of commit dda8745 (record Tile sign-off). The
top's sign-off checks were not run on the ECO's result.

Whole chain
===========

``make tile-views`` and ``make top`` then ran from the tile's ECO result on
the same commit. The new views took the top through synthesis and every
layout step again, and after 328 s in all the ECO step stopped the top:

.. code-block:: text

   slack (ps)       before      after
   setup slow        -40.6      -16.0
   hold slow          12.8       25.1
   setup fast        231.9      238.3
   hold fast           3.4        8.4
   FAILED: setup slow slack -16.0 ps

This top had 44,160 cells and missed setup at SS by 141.8 ps at its global
route (``reports/5_1_grt.txt``), where the present top had 42,746 cells and
missed by 14.2 ps. The ECO added 1,227 hold buffers and resized 314 cells,
and its setup repair stopped on two kinds of path. One is the bound of
``rst_n`` to the reset synchronizer (-16.0 ps), the open item of flat
timing. The other runs from the hub's tile data registers into the tile
inputs of ``u_tile_7`` (-11.5 ps), through a chain of 24 small buffers. No
GDS was written for this top.

The miss follows from the tile's new views. The same commit rebuilt both
levels from synthesis to GDS in a build folder of its own, with the top
given the tile's views from before its ECO (make ``-o``), in 252 s. The
tile's final DEF came out byte for byte as before, and the top came out as
the present design did (42,746 cells at global route, 21.4 and 7.9 ps
before its ECO, 21.6 and 10.2 ps after). The tile's hold buffers lengthen
many of its input paths, so its slow view now asks more setup at 172 of its
446 input setup checks,
up to 32.8 ps more (``in_base[7]`` from 11.8 to 44.4 ps, for example), and
less hold at 170. Synthesis and layout of the top start from those views.

Margins of each level
=====================

The whole chain above failed because hold repair in the tile lengthened
its inputs. The router's hold repair pads paths that already meet, even at
a margin of 0 (79 buffers on the routed tile) and at 5 ps (145 buffers,
hold at FF from 5.4 to 9.1 ps). The tile's stage therefore repairs only
below -1 ps, and the step's own check still fails on any negative slack
that is left. At commit ``82cc30c`` it changes nothing in the tile
(``the repair changed nothing, and the routed database is passed on as it
was``), the tile's views stay as they were, and the top is synthesized and
laid out as before.

The top's stage repairs hold to 15 ps, because its input ports read about
10 ps worse in one graph with the tiles' netlists: at 10 ps, 18 input
ports missed flat hold by up to 3.1 ps. Before its repair it sizes up clock
gates whose routed branch has more than 40 ps of slew and puts a buffer
ahead of the clock pins of stream port registers clocked more than 20 ps
before the mean (record Closure). On commit ``82cc30c``, eight threads:

==================  ===========  ===========
Top, slack (ps)     Before       After
==================  ===========  ===========
Setup, SS           32.1         32.0
Hold, SS            18.2         34.3
Setup, FF           266.8        252.2
Hold, FF            6.5          14.5
==================  ===========  ===========

It sized up 2 clock gates, delayed 2 leaf nets and left no router
violation. The figures of the final design are in the records of its
whole sign-off runs.
