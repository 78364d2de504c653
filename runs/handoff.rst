=========
Hand-over
=========

Release 1.0 was handed over by ``make handoff`` on the clean build of
commit ``5d9f2b6`` (run R-5d9f2b6, record Release 1.0 sign-off), right after
``make signoff`` on the same checkout, so every view comes from the final
routed databases of both levels, ECO stage included. Figures below are
from that run unless a section names another.

Layout
======

The top's GDS holds the tile's own layout under all eight tile instances,
not a reference by name. The check flattens the ``scr_tile`` cell of the
top's GDS and compares it, layer by layer, with the tile's GDS:

.. code-block:: text

   scr_tile: 8 instances, 54 of 54 layers equal to build/scr_tile/results/6_final.gds
   fakeram7_64x256: no layout, as expected
   fakeram_256x128: no layout, as expected
   fakeregfile_128x64: no layout, as expected
   GDS PASS

On a copy of the top's GDS with the tile cell emptied (an earlier layout),
it failed with ``scr_tile: referenced by name only, with no layout``.

Parasitics
==========

The flow extracts one corner. The platform's extraction rules hold a single
model, the final step writes one SPEF, and the flow's reports read that SPEF
at every corner. It is handed over as it is.

Constraints that stand alone
============================

The project's constraints count the port budgets from the mean clock arrival
at the registers, through the sign-off command's ``at_mean_arrival``, which
takes the register nearest the mean at the corners that the timing session
loads. The handed-over files inline the shared file, no longer source the
sign-off's procedures and give the port delays that register as a reference
pin. The memories' clock pins count as registers, as they do in
``at_mean_arrival`` in these sessions, because their Liberty does not mark
them as macros.

First the hand-over had one file a mode, for a session of the slow and fast
corners together. On the release layout it failed its check in sessions of
one corner: there the project's constraints took another register than the
file's, and the top's worst setup slack differed by 1.542 ps at the slow
corner (16.591 against 18.133 ps, on a path from an input) and 2.312 ps at
the fast corner, against the tolerance of 0.5 ps. The hand-over now has a
file for each kind of session (``LEVEL.MODE.sdc`` for slow and fast
together, ``LEVEL.MODE.CORNER.sdc`` for one corner alone, typical included),
each written in a session of the corners that it is for.

Reference registers, with the mean arrival midway between early and late
(ps) and the register's distance from it:

============  =====  ==========  =================================================  ============  =====
Level         Clock  Session     Reference pin                                      Mean          Off
============  =====  ==========  =================================================  ============  =====
scr_tile      clk    slow, fast  ``edge_data[238]$_DFFE_PP_/CLK``                   215.9, 114.7  0.049
scr_tile      clk    slow        ``edge_data[241]$_DFFE_PP_/CLK``                   215.9         0.000
scr_tile      clk    typical     ``sum_valid$_SDFF_PP0_/CLK``                       151.1         0.000
scr_tile      clk    fast        ``wordline_pattern[6]$_DFFE_PP_/CLK``              114.7         0.000
tuberose_scr  clk    slow, fast  ``g_neighbor_state[2].u_sram.u_macro/clk``         445.8, 265.9  0.360
tuberose_scr  clk    slow        ``u_read_path.rd_out_tdata[195]$_DFFE_PP_/CLK``    445.8         0.001
tuberose_scr  clk    typical     ``u_read_path.seed_data[217]$_DFFE_PP_/CLK``       329.9         0.009
tuberose_scr  clk    fast        ``u_write_input.skid_data[6]$_DFFE_PP_/CLK``       265.9         0.000
tuberose_scr  hclk   slow, fast  ``u_ahb_regs.held_core_ready$_SDFFE_PP0P_/CLK``    152.2, 87.1   0.052
tuberose_scr  hclk   slow        ``u_ahb_regs.held_rd_chunks[0]$_SDFFE_PP0P_/CLK``  152.2         0.001
tuberose_scr  hclk   typical     ``u_ahb_regs.held_rd_chunks[0]$_SDFFE_PP0P_/CLK``  110.2         0.001
tuberose_scr  hclk   fast        ``u_ahb_regs.snap_config[20]$_DFFE_PP_/CLK``       87.1          0.004
============  =====  ==========  =================================================  ============  =====

The 2,407 tile registers and the top's 4,853 ``clk`` and 123 ``hclk``
registers are counted; both modes take the same registers.

Comparison
----------

Each figure comes from a fresh timer session on the routed database and its
SPEF. The project's own constraints were read after the clock tree flag and
with the clocks propagated by the session, as the flow's reports read them.
The handed-over file of the session's corners was read alone. For each
level, mode, session and corner the check compares the worst setup and hold
slack over all paths, over the paths from the inputs and over those to the
outputs: 120 figures, every one equal to the last digit (tolerance
0.5 ps). The worst over all paths, in ps, own and handed-over alike:

=============  =====  ===========  ======  ==========  =======
Level          Mode   Session      Corner  Setup       Hold
=============  =====  ===========  ======  ==========  =======
scr_tile       func   alone        slow    32.736      25.838
scr_tile       func   alone        typ.    212.665     12.810
scr_tile       func   alone        fast    264.804     5.507
scr_tile       func   slow, fast   slow    32.736      25.798
scr_tile       func   slow, fast   fast    264.552     5.354
scr_tile       shift  alone        slow    5,666.762   25.838
scr_tile       shift  alone        typ.    5,762.666   12.810
scr_tile       shift  alone        fast    5,814.804   5.507
scr_tile       shift  slow, fast   slow    5,666.817   25.798
scr_tile       shift  slow, fast   fast    5,814.552   5.354
tuberose_scr   func   alone        slow    16.591      39.382
tuberose_scr   func   alone        typ.    160.337     25.303
tuberose_scr   func   alone        fast    238.922     12.786
tuberose_scr   func   slow, fast   slow    18.133      39.382
tuberose_scr   func   slow, fast   fast    241.234     12.786
tuberose_scr   shift  alone        slow    798.742     39.382
tuberose_scr   shift  alone        typ.    867.976     25.303
tuberose_scr   shift  alone        fast    904.401     12.786
tuberose_scr   shift  slow, fast   slow    798.742     39.382
tuberose_scr   shift  slow, fast   fast    904.401     12.786
=============  =====  ===========  ======  ==========  =======

These sessions are the flow's timer with the flow's settings, not the
sign-off's: the sign-off gives the top +12.3 ps of setup at SS where the
session of the slow corner gives +16.6 ps. The check compares the two
constraint sets with each other, not with the sign-off.

The check failed on the release layout with the one two-corner file, as
described above, and earlier on the tile's functional file with its
reference pin removed (16 figures missed, for example ``alone func slow
hold all: handed-over -168.712 ps against own 25.838 ps``). Its tests fail
it on a port path 0.6 ps off in a one-corner session, on a missing session,
on a missing figure and on a line that it cannot read.

Power reports
=============

``power/summary.txt`` of the hand-over (typical corner, activity of the
routed netlists in simulation):

.. code-block:: text

   level          workload         mW  of write
   tuberose_scr   idle          4.213      3.3%
   scr_tile       idle          0.005      0.1%
   tuberose_scr   read         14.195     11.1%
   scr_tile       read          0.008      0.1%
   tuberose_scr   write       128.045    100.0%
   scr_tile       write        10.147    100.0%

   tile figures are the mean of the copies in the top
   estimate: the memories' figures rest on the typical-only SRAM views and the specification's rule

The write report of the top, by group:

.. code-block:: text

   group                           mW   share  of write
   sequential                  40.891   31.9%    100.0%
   combinational               45.785   35.8%    100.0%
   clock                       27.344   21.4%    100.0%
   memories by the rule        14.026   11.0%    100.0%
   total                      128.045  100.0%    100.0%

Each report also names its workload's window and activity source, the
parts (top cells, tiles, memories by the rule and, not counted, by
Liberty) and each memory's figure.

Other files
===========

=================  ==========  ==============================================================
File               Level       Result
=================  ==========  ==============================================================
``pin_order.csv``  tile        472 signal pins, all on the south edge on M3 and M5
``pin_order.csv``  top         1,321 signal pins: 590 west and 588 east on M4 and M6, 143
                               south on M3 and M5
``*.lvs.v``        both        supply connections to every cell, tile and memory, with the
                               decaps and taps, without the fillers
``pin_table.rst``  both        the signal pins of each level by interface, side and span
``power/``         both        idle, read and write reports of each level and a summary,
                               from the own power check (record Power)
=================  ==========  ==============================================================

The routed netlists leave out every physical cell, the decaps among them,
so they cannot serve LVS. The fillers have no devices and no subcircuit in
the kit's netlists, so only they leave the LVS netlists.

A listed power report that is missing stops the target. With
``HANDOFF_POWER_REPORTS=build/power/tuberose_scr_power.rpt``, which does not
exist, make stopped with ``No rule to make target
'build/power/tuberose_scr_power.rpt'``, and an empty report stopped it with
``power report ... is empty`` (an earlier layout).

Not checked
===========

The LVS netlists were not compared with the GDS. The Liberty views are not
compared with the flat timing here (record Release 1.0 sign-off gives the flat
timing of both levels).
