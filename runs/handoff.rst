=========
Hand-over
=========

``make handoff`` of commit d1126c7 was run on the routed databases that
Tuberose-SCR, section Targets and results, names: those of commit 8d11499,
whose layout is that of commit dda8745. In the copy of ``build/`` that the
run used, make also found the flow's earlier steps out of date, so every
file under ``results/``, ``views/``, ``checks/`` and ``reports/`` of both
levels and both synthesized netlists were held as old (``make -o``), and no
flow step ran. The target passed in 1 min 59 s, one job at a time on four
threads, with no power report listed.

Layout
======

The top's GDS holds the tile's own layout under all eight tile instances,
not a reference by name, so no fix was needed. The check flattens the
``scr_tile`` cell of the top's GDS and compares it, layer by layer, with the
tile's GDS:

.. code-block:: text

   scr_tile: 8 instances, 54 of 54 layers equal to build/scr_tile/results/6_final.gds
   fakeram7_64x256: no layout, as expected
   fakeram_256x128: no layout, as expected
   fakeregfile_128x64: no layout, as expected
   GDS PASS

On a copy of the top's GDS with the tile cell emptied, it failed with
``scr_tile: referenced by name only, with no layout``.

Parasitics
==========

The flow extracts one corner. The platform's extraction rules hold a single
model, the final step writes one SPEF, and the flow's reports read that SPEF
at the slow and at the fast corner. It is handed over as it is.

Constraints that stand alone
============================

The project's constraints count the port budgets from the mean clock arrival
at the registers, through the sign-off command's ``at_mean_arrival``. The
handed-over files inline the shared file, no longer source the sign-off's
procedures and give the port delays a reference pin instead: the clock pin
of the register whose arrival, midway between early and late, lies nearest
the mean at both corners. One number per mode could not replace it, because
the mean moves with the corner, and because the timer credits the clock path
that the reference register shares with each port register, which a number
does not carry. The memories' clock pins count as registers, as they do in
``at_mean_arrival`` in these sessions, because their Liberty does not mark
them as macros. Mean arrivals are in ps.

=============  =====  =========  =========  =========  =================================================  ========
Level          Clock  Registers  Mean slow  Mean fast  Reference pin                                      Off (ps)
=============  =====  =========  =========  =========  =================================================  ========
scr_tile       clk    2,407      215.9      114.7      ``edge_data[238]$_DFFE_PP_/CLK``                   0.05
tuberose_scr   clk    4,853      400.6      249.0      ``u_read_path.rd_out_tdata[34]$_DFFE_PP_/CLK``     0.16
tuberose_scr   hclk   123        147.0      83.7       ``u_ahb_regs.held_wr_chunks[9]$_SDFFE_PP0P_/CLK``  0.01
=============  =====  =========  =========  =========  =================================================  ========

Comparison
----------

Each figure comes from a fresh timer session on the routed database and its
SPEF, one corner a session. The project's own constraints were read after
the clock tree flag and with the clocks propagated by the session, as the
flow's reports read them. The handed-over files were read alone.

=============  =====  ======  ==========  ============  =========  ===========
Level          Mode   Corner  Setup own   Setup handed  Hold own   Hold handed
=============  =====  ======  ==========  ============  =========  ===========
scr_tile       func   slow    32.736      32.736        25.838     25.798
scr_tile       func   fast    264.804     264.552       5.507      5.354
scr_tile       shift  slow    5,666.762   5,666.817     25.838     25.798
scr_tile       shift  fast    5,814.804   5,814.552     5.507      5.354
tuberose_scr   func   slow    21.352      21.352        20.705     20.705
tuberose_scr   func   fast    257.914     257.890       7.644      7.939
tuberose_scr   shift  slow    781.855     781.855       20.705     20.705
tuberose_scr   shift  fast    896.978     896.978       7.644      7.939
=============  =====  ======  ==========  ============  =========  ===========

Worst slack in ps over all paths. The largest difference is 0.295 ps (top,
hold at the fast corner), within the tolerance of 0.5 ps.

With both corners in one session, as the flow's reports time, all 48 figures
(worst slack over all paths, from the inputs and to the outputs, per level,
mode, corner and check) agreed to the last digit. The top's functional
figures there are those of its final report, 21.4 ps and 7.9 ps. In a
session of one corner ``at_mean_arrival`` takes the register nearest the
mean at that corner alone, at the top's fast corner
``u_read_path.seed_data[236]$_DFFE_PP_/CLK``. The worst slacks above stay
together, but the port paths move by up to 6.8 ps in the tile (setup to the
outputs at the fast corner) and 9.7 ps in the top (hold to the outputs at
the fast corner, 39.9 ps against 49.6 ps). The check shows these figures
without judging them.

The check was seen to fail on the tile's functional file with its reference
pin removed (``set core [list -clock clk]``): 16 of the judged figures missed,
for example ``alone func slow hold all: handed-over -168.712 ps against own
25.838 ps, more than 0.5 ps apart``. Its tests also fail it on a missing
figure and on a line that it cannot read.

Other files
===========

=================  ==========  ==============================================================
File               Level       Result
=================  ==========  ==============================================================
``pin_order.csv``  tile        472 signal pins, all on the south edge on M3 and M5
``pin_order.csv``  top         1,321 signal pins: 590 west and 588 east on M4 and M6, 143
                               south on M3 and M5
``*.lvs.v``        both        supply connections to every cell, tile and memory, with the
                               decaps (76,699 in the top) and taps, without the fillers
``pin_table.rst``  both        the signal pins of each level by interface, side and span
=================  ==========  ==============================================================

The routed netlists leave out every physical cell, the decaps among them,
so they cannot serve LVS. The fillers have no devices and no subcircuit in
the kit's netlists, so only they leave the LVS netlists.

A listed power report that is missing stops the target. With
``HANDOFF_POWER_REPORTS=build/power/tuberose_scr_power.rpt``, which does not
exist, make stopped with ``No rule to make target
'build/power/tuberose_scr_power.rpt'``, and an empty report stopped it with
``power report ... is empty``.

Not checked
===========

The LVS netlists were not compared with the GDS. The typical corner is
handed over as Liberty only, and the comparison of constraints covers the
slow and fast corners that the timing uses. The target was not run from a
clean checkout, only on the copied results described above.
