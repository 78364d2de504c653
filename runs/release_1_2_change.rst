==================
Release 1.2 change
==================

Release 1.2 adds ``SEED_CTRL`` (the interface description, section Seed
override) as a functional change of release 1.1's routed top. The start is
release 1.1's final database, ``build/tuberose_scr/results/6_final.odb``,
the one that release 1.1 signed off, which ``make signoff`` builds again from
``rtl/``, ``tb/`` and the flow as they stand. The RTL and testbench changes
are ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy in
``build/eco/src``. The figures come from run R-1c64f7d: a clean checkout of
commit ``1c64f7d`` taken through ``make signoff`` and ``make handoff``
(section Sign-off below), unless a table names another. The run's edit,
repair and route reports equal those of the working build, line for line,
and its final DEF equals that build's byte for byte. The commits after
``1c64f7d`` add the report ``make eco-paths`` and change records and
documents. The sources, patches, flow and sign-off configurations of the
release are those of ``1c64f7d``.

Stages
======

=================  ===========================================  ===========================================
Stage              Made by                                      Saved
=================  ===========================================  ===========================================
synthesis          release 1.1's synthesis script and settings  ``build/eco/synth/tuberose_scr.v``
cones              ``scripts/eco_cones.py``                     ``build/eco/cones.tcl``, ``cones.txt``
edit               ``flow/tuberose_scr/eco_edit.tcl``           ``7_1_edit.odb``
repair and route   ``flow/tuberose_scr/eco_route.tcl``          ``7_2_repair.odb``, ``7_3_route.odb``
fill and final     the flow's own ``6_1_fill`` and final steps  ``6_1_fill.odb``, ``6_final.*``
=================  ===========================================  ===========================================

The databases lie in ``build/tuberose_scr_eco/results``. Synthesis of the
patched top gave 16,538 cells and 4,989 registers (16,533 and 4,964 in
release 1.1).

Registers and cones
===================

Synthesis restructures logic far from a change, so the nets of the two
netlists are matched by function: both are simulated over 4,096 random
patterns, with every port, register output and macro output given the same
words in both by its name. Matched by structure alone, 3,191 registers would
have counted as changed. A net that is almost constant over the patterns is
never matched, and is copied instead.

======================================  =====  ====================================
Registers                               Count  Names
======================================  =====  ====================================
new                                     25     ``u_ahb_regs.seed_force``,
                                                ``seed_index[2:0]``, ``write_seed``,
                                                ``snap_config[26:23]``;
                                                ``u_snapshot.seed_force``,
                                                ``seed_index[2:0]``;
                                                ``u_chunk_control.bank_force[2:0]``,
                                                ``bank_index[8:0]``
next state changed                      8      ``u_select.winner[2:0]``,
                                                ``u_ahb_regs.ahb_hrdata[0]``,
                                                ``[4]``, ``[5]``, ``[6]``,
                                                ``u_ahb_regs.changed``
======================================  =====  ====================================

Their cones took 64 gates of the new netlist, three of them inverters that
give the complement of an existing net. The other cone inputs are 21 nets
of release 1.1's logic, 22 register outputs, 10 ports and 12 clock gates.
The 18 cells that computed only the old next state (15 gates and 3 hold
buffers) drive nothing after the edit and were swept. They stand in the
``[frozen]`` table's ``except`` list, which ``scripts/eco_frozen_except.py``
writes from the edit's report and ``make eco-frozen-list`` compares.

Clocks and scan
===============

Every new flop is a scan flop (``SDFHx1``) with its scan enable on the
``scan_en`` net of its neighbours. The four flops of ``SEED_CTRL`` sit
behind a copy of the clock gate that synthesis inferred for their own
enable, fed from an ``hclk`` leaf buffer, with its test enable on
``scan_en``. ``write_seed`` takes an ``hclk`` leaf. The other 20 flops share
the existing gates of their enables, through a leaf buffer copied beside
them (five in all). On the existing leaves the bank registers had raised
the clock slew to 84.2 ps at TT against 60 ps (sign-off ``clocks``).

The new flops join the chains of their clock so that those chains stay
within one flop of each other, as the floorplan check holds them. The first
rule, ahead of the nearest flop of the clock, put 12 into chain 20 (703
flops against 691 in chain 21).

=======  ======  ==============  ==========
Chains   Clock   Release 1.1     Release 1.2
=======  ======  ==============  ==========
16 to 19 clk     692             694
20, 21   clk     691             694
22       clk     691             693
23       hclk    123             132
=======  ======  ==============  ==========

Placement and zones
===================

Each new cell starts at the mean of what it joins, and moves to the point,
among its pins' places, that adds the fewest nets across the band zones'
worst cuts of release 1.1's route check, and then the least wire. The
placer legalizes the new cells alone with every other cell locked: they
moved 1.15 um on average and 8.09 um at most. The new cells stand in the
hub zone and the west end of the eastern neighbor-state zone (picture
below). The long scan connections that balance the chains reach up to 199 um,
and most of the new nets across the cuts are theirs and their hold buffers'.
Before the chains were balanced, the same placement added 0, 3 and 0 nets.

=============  ======  ======  ======  =======  ===========
Zone           Cut     Tracks  Wires   Margin   New nets
=============  ======  ======  ======  =======  ===========
state_west     125.0   3,349   2,284   60       12
state_east     235.0   3,349   2,329   15       11
chunk          333.0   2,939   2,043   14       8
=============  ======  ======  ======  =======  ===========

Tracks and wires are those of release 1.1's route check at the zone's worst
cut, and the margin is what that cut can take before it reaches 70%. A net
is new at a cut where its guides cross the band there in the changed top
and did not in release 1.1 (own check ``eco-zone-crossings``).

Repair and routing
==================

Repair works on the global route of the edited nets and on the new cells
alone, with every cell and net of release 1.1 held, so that a slow old
driver is buffered and not resized. The data and scan inputs of flops below
an edited clock net are also open to hold repair, because a new sink moves
their clock: a first run left bank_chunk[13]'s scan input 1.8 ps short of
hold at FF. Only the nets whose pins changed are routed again. The fill
goes back into every free site after routing (a run without it left 13,623
n-wells without a tap in the sign-off's LVS).

======================  =========  ===========================
Figure                  Value      Goal
======================  =========  ===========================
``cells_added``         143        at most 400
``cells_removed``       18         swept cells, listed
``cells_resized``       0          none asked
``cells_moved``         0          at most 20
``nets_rerouted``       874        at most 1,262 (3% of 42,067)
======================  =========  ===========================

The repair added 49 cells (44 buffers, 3 delay cells and 2 inverters) and
resized 4 new cells to SLVT, and the router met no violation
or antenna.

Timing of the touched paths
===========================

Worst slack at the data pins of each group, setup at SS and hold at FF, on
the flow's final extraction of each layout (``make eco-paths`` of commit
``631c050``, on the working build whose layout equals run R-1c64f7d's).

==================  =====  ============  ============  ============  ============
Registers           Flops  Setup 1.1     Setup 1.2     Hold 1.1      Hold 1.2
==================  =====  ============  ============  ============  ============
winner and valid    4      +86.5         +95.6         +27.3         +28.7
AHB read data       32     +945.5        +927.4        +35.6         +36.2
changed flag        1      +1,185.2      +1,288.9      +32.4         +51.3
``SEED_CTRL``       4      new           +1,249.5      new           +20.9
write decode        5      +1,061.3      +980.9        +38.0         +40.2
hold register       27     +2,241.5      +2,187.4      +21.1         +17.8
core snapshot       69     +432.9        +432.7        +27.7         +27.7
context banks       210    +134.9        +134.5        +54.8         +51.4
==================  =====  ============  ============  ============  ============

Slack in ps. The groups of release 1.1 have fewer flops (4, 23, 65 and 198
in the last four rows), since the new ones are counted in release 1.2.

Sign-off
========

One invocation of ``make signoff`` on the clean checkout rebuilt release
1.1 and the change, ran the sign-off command at each level, judged the
change with ``--release``, and ran every own check on both routed tops. It
ended with ``sign-off: every part passed`` after 5,500 s, at eight flow
threads and eight sign-off jobs, one run at a time. ``make handoff`` then
wrote the views of release 1.1 and release 1.2.

======================  ==============================================  =======
Part                    Result                                          Time
======================  ==============================================  =======
Build                   release 1.1, both levels to GDS and views        346 s
Tile sign-off           SIGNOFF PASS, 28 passed                         495 s
Top sign-off            SIGNOFF PASS, 30 passed (release 1.1)           1,467 s
Own checks              all 12 pass on release 1.1's top                927 s
Build of the change     patched sources, synthesis, edit, route, final  61 s
Change sign-off         SIGNOFF PASS, 31 passed (``--release``)         1,371 s
Own checks, changed     all 11 pass on the changed top                  833 s
======================  ==============================================  =======

.. code-block:: text

   SIGNOFF PASS scr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tuberose_scr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tuberose_scr-eco: 31 passed; not applicable: antenna, rebuilt, faults
   frozen pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
   mutants all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
   coverage lines 99.529 % (846 of 850), branches 98.138 % (369 of 376)

The change's top has setup slack +16.5 ps at SS and hold +13.0 ps at FF
(release 1.1: +16.6 and +13.0), flat setup +13.4 ps and hold +9.4 ps
(+13.5 and +9.4), static IR drop 1.51% (10.6 mV), and 159.5 mW of write
power in the sign-off. The two setup figures below release 1.1's belong to
the same path as in release 1.1, the reset bound of ``rst_n`` into the
core reset synchronizer, which counts from the registers' mean clock
arrival. The 25 new flops and the five leaf buffers beside them moved that
mean, and the root clock net carries 0.03 fF more, which costs 0.13 ps.
The worst ``hclk`` port register is now ``SEED_CTRL``'s ``force`` flop,
34.3 ps from the ``hclk`` mean at SS against 125 ps.

======================  ==============  ==============
Figure                  Release 1.1     Release 1.2
======================  ==============  ==============
Setup slack at SS       +16.6 ps        +16.5 ps
Hold slack at FF        +13.0 ps        +13.0 ps
Flat setup and hold     +13.5, +9.4 ps  +13.4, +9.4 ps
Insertion, skew         524.4, 63.0 ps  524.4, 62.9 ps
Top port registers      27.9 ps         27.6 ps
Static IR drop          1.51%           1.51%
Full write (own check)  122.0 mW        122.1 mW
Idle and read ratios    2.9%, 11.7%     2.9%, 11.7%
Gated flops, SLVT       95.8%, 9.2%     95.8%, 9.2%
Synthesized cells       16,513          16,518
Placed cells            38,500          38,625
Cell area               5,103.5 um2     5,120.3 um2
Wire length             1,167,015 um    1,172,264 um
======================  ==============  ==============

What failed on the way
======================

* The first RTL form took the override into the write-back's seed and tag.
  Its cone held the seed fabric of all 32 state bits: 207 cells copied, an
  estimated setup of -647.8 ps before repair, and 44 new nets across the
  chunk zone's cut against a margin of 14. The override now enters the
  selection's winner register, whose cone is a few gates.
* Extraction refused the edited database while the edited nets kept their
  old wires (tools notes, Layout). The routing stage takes those wires off
  first and times the repair on the global route.
* The new flops first stood on the existing clock leaves, and the floorplan
  check first found the chains unbalanced (above).
* The patched bench first had 18 runs against the limit of 12. The seed
  cases now run after the registers, framing, order, resets, state and
  modes runs, each from a drained and idle state.
* The sign-off's mutant run left survivor 107 (the snapshot load stuck at 1
  for ``seed_index`` alone). The registers run now drops ``force`` while it
  changes the index a few beats ahead of chunk heads, which writes a chunk
  with neither value on that mutant.

Not done
========

* Survivors 0 (a term of the skid buffer's admission inverted, which only
  adds neighbor-state reads that nothing uses) and 11 (a bit of
  ``rd_out_tuser`` inverted only while ``rd_out_tvalid`` is low) change no
  output that the interface description fixes, so no test was added. Top
  survivor 14 stands as in release 1.1.
* The memories' views are typical only, as in release 1.1, and the LVS
  netlists were not compared with the GDS.

The picture shows the cells of the changed top, wires left out, with the
cells that the change added in green: the ``SEED_CTRL`` logic south of the
hub and the context bank copies north of it.

.. image:: tuberose_scr_change_1_2.png
   :width: 100%
