====================
Release 1.1 sign-off
====================

Release 1.1 comes from a clean checkout of commit ``518684c`` (run
R-518684c; later commits change records and documents only). In one
invocation, ``make signoff`` rebuilt both levels to GDS, the ECO stage
included, ran the sign-off command at each level and every own check, and
ended with ``sign-off: every part passed``. ``make handoff`` and
``signoff run --release`` at each level followed on the same checkout. All
ran at eight flow threads and eight sign-off jobs, one at a time.

The record figures in ``runs/signoff.csv`` came from whole runs of both
levels with ``--record`` on commit ``08eccdd``, whose flow is the same. The
run of ``518684c`` gave every sign-off figure of those runs again, to the
last digit.

Runs
====

================  ==================================================  =======
Part              Result                                              Time
================  ==================================================  =======
Build             both levels to GDS and views                        309 s
Tile sign-off     SIGNOFF PASS, 28 passed, lock and record included   428 s
Top sign-off      SIGNOFF PASS, 30 passed, lock and record included   1,350 s
Own checks        all 12 pass, after the routed netlists' activity    1,064 s
``make handoff``  every view of both levels, its checks pass          148 s
Tile release      SIGNOFF PASS, 28 passed (``--release``)             436 s
Top release       SIGNOFF PASS, 30 passed (``--release``)             1,355 s
================  ==================================================  =======

``make signoff`` took 3,152 s in all. The last lines of the two release
runs:

.. code-block:: text

   SIGNOFF PASS scr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tuberose_scr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
=======

==========================  ==============  ================  ================
Figure                      Tile            Top               Release 1.0
==========================  ==============  ================  ================
Setup slack at SS           +41.5 ps        +16.6 ps          +37.6, +12.3
Hold slack at FF            +9.3 ps         +13.0 ps          +6.5, +12.2
Static IR drop              0.18%           1.51% (10.6 mV)   0.18%, 1.46%
Power (sign-off)            9.55 mW         159.4 mW          10.16, 165.4
Synthesized cells           10,433          16,513            10,433, 16,451
Placed cells                12,264          38,500            13,149, 39,830
Cell area                   2,032.2 um2     5,103.5 um2       2,102, 5,208
Wire length                 67,900 um       1,167,015 um      68,680,
                                                              1,205,900
Coverage, lines/branches    100%, 100%      99.5%, 98.1%      the same
Mutants caught              28 of 30,       28 of 30,         the same
                            17 of 20        20 of 20
==========================  ==============  ================  ================

Placed cells are every cell of the routed level but taps, end caps,
fillers, decaps, memories and tiles, as the sign-off's ``placement`` check
counts them. The top's worst setup path is still the bound of ``rst_n``
into the reset synchronizer. The top's mutant 14 survives, as before
(record Closure).

Own checks, from the same run: scan shift 2 of 2 tile chains and 24 of 24
top chains; flat timing setup +13.5 ps (``rst_n``, +18.1 in release 1.0)
and hold +9.4 ps (+1.6); insertion 524.4 ps (at most 595), skew 63.0 ps
(100), tile insertion 249.8 ps (350), port registers top 27.9 ps and tiles
9.9 ps (30), all at SS; clock-gated flops 99.3% and 95.8%, SLVT 2.5% and
9.2%; tile utilization 52.0%; bump sources, SRAM enables and the
four-state reset pass (``wr_in_tready`` 21 to 24 cycles after the reset);
floorplan check 9 of 9; band zones 68.2%, 69.5% and 69.5%.

Power ratios, typical corner, routed netlists' activity (mW):

.. code-block:: text

   workload   top cells    tiles  memories  total mW  annotated
   idle           3.110    0.037     1.100     4.247     100.0%
   read          13.071    0.057     1.100    14.228     100.0%
   write         31.658   76.344    14.026   122.028     100.0%
     sequential 40.850, combinational 41.920, clock 25.232; 12 memories 37.033 by Liberty, 14.026 by the rule
   full write: 122.028 mW, standard cells 108.002 mW and memories 14.026 mW by the rule
   PASS idle standard-cell power: 2.9% of the write's, at most 15%
   PASS read power: 11.7% of the write's, at most 25%

Hand-over
=========

``make handoff`` built every view of both levels. The merged GDS of the top
has all 54 layers of the tile's own GDS under its eight instances. The
standalone constraints gave the same worst slack as the project's own in
every session, slow and fast together and each corner alone: all 120
figures of both levels are equal (tolerance 0.5 ps). The pins keep their
sides, layers and interface groups, but the flow places each pin from the
placement of its cells, and 1,244 of the top's 1,321 pins stand elsewhere
along their span than in release 1.0 (45 um at most, 7.3 um on average).
The spans of the stream interfaces moved by up to 1.6 um, and ``rst_n``,
``hclk`` and ``hresetn`` changed places among themselves (integration
notes, section Pins). Holding release 1.0's pins would need them as fixed
pins in the flow, which was not done.

The final report's IR analysis of the top no longer warns of unjoined pin
metal at the memories, as it did in release 1.0.
