==============
Top sign-off
==============

First whole run
===============

The first whole sign-off run of the top used the routed top of commit
40c032f, with the tile of the same commit under each tile instance, and ran
every check in both modes at every corner. It took 28 minutes, most of it
in the DRC deck (1,674 s) and the mutants (1,350 s). Seven checks failed:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 31 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": wr_out_tuser[1]
           fail listed: 1 [[allow]] names that match no finding: unread_input scan_in*
   FAIL  crossings    6 of 7 items passed, 53 s
           fail qualified/u_snapshot.status_*: u_snapshot.config_valid*: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed, 154 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_haddr[4], ahb_haddr[5], ahb_haddr[6], ahb_haddr[7], ahb_hsel and 3 more
   FAIL  slack        35 of 36 items passed, 156 s
           fail setup/func/SS: -0.009497 ns (at least 0), wr_in_tdata[241] to u_write_input.input_data[241]$_DFFE_PP_/D; 1 of 16247 endpoints miss
   FAIL  sdc          22 of 23 items passed, 465 s
           fail limits/shift: set_max_delay: 10 (at most 1)
   FAIL  gatesim      22 of 24 items passed, 579 s
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL register 0x08 read 000064f8, expected 00000404
           fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL register 0x04 read 00000404, expected 00000408
   FAIL  routing      5 of 6 items passed, 835 s
           fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: _05221_ and inst:g_chunk_buffer[0].u_sram.u_macro at 336.232 104.664 um
   PASS  drc          3 of 3 items passed, 1674 s
   SIGNOFF FAIL tuberose_scr (not signed off): 22 passed; failed: gatesim, structure, crossings, routing, slack, electrical, sdc

Causes and fixes, all in commit 14c6453 apart from the bench:

* Structure and crossings. The lists of the sign-off configuration were
  stale. ``scan_in`` is read since the chains are stitched, ``wr_out``
  carries ``kind`` 0 or 1 so that bit 1 of TUSER is 0, and the core's
  ``config_valid`` crosses only as ``status_core_ready``.
* Electrical. Port buffering passed by ``ahb_hsel``, and repair after the
  tree removed the buffers of ``rst_n``, ``scan_in[23]`` and five AHB
  address inputs. Before the tree every input port without a buffer now
  gets one, and every port buffer is kept from repair.
* Slack. The one miss was the port path ``wr_in_tdata[241]``, which shares
  six hold buffers with the path into the skid register. The next layout
  met setup by 17.4 ps (own report at the final stage).
* SDC. In shift mode the bound on ``rst_n`` was the 10 ns core period. The
  bound is now 1 ns in function only, because the shift mode's 4 ns input
  budget cannot fit in 1 ns. In shift the pin is a synchronous test input
  timed by its input delay.
* Routing. The two stacked chunk buffers abutted, and the wire into the
  upper one's lowest pin, 48 nm above the lower one's obstruction, broke the
  M4 spacing. They now stand 1.08 um apart, and the router reports no fault.
* Gate-level simulation. The synthesized netlist fails two runs that the
  routed netlist and the RTL pass. The bench released ``hresetn`` right at
  a rising ``hclk`` edge, and the AHB registers behind clock gates, whose
  gated clock rises a few delta cycles later in zero-delay simulation, took
  the release in the same edge. The bench was changed to release the reset
  after the edge.

============================  ==========  ===========
Figure                        First run   Next layout
============================  ==========  ===========
Setup slack at SS (ps)        -9.5        +17.4 (i)
Hold slack at FF (ps)         +9.1        +8.6 (i)
Router faults                 1           0
Ports without a buffer        8           0 (ii)
Cells at synthesis            16,451
Cell area (um2)               5,323.9
Die area (um2)                87,571
Power, sustained write (mW)   163.37
============================  ==========  ===========

(i) the flow's own final report, not the sign-off command. (ii) constant
outputs aside, counted from the database.

Second run
==========

The second whole run, on commit dda8745, passed 24 checks and failed one
before it was stopped at 732 s, ahead of the DRC deck and the mutants, to
run again on the fixed constraints:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  bench        16 of 16 items passed, 348 s
   FAIL  constrained  18 of 19 items passed, 586 s
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_n
   PASS  routing      6 of 6 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  ir           2 of 2 items passed, 732 s

In shift mode ``rst_n`` had lost its bound but kept its hold exception. Its
shift hold slack at FF was +0.5 ps in the flow's own timing, with no repair
in that mode. The tester holds the core reset inactive while the chains
shift, so the shift mode now sets ``rst_n`` by case analysis, and the hold
exception stays with the function mode's 1 ns bound (commit f9b8760).

Third run
=========

The third whole run, on commit 8d11499, passed every check. It was run with
``--record``, so its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  crossings    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  bench        16 of 16 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  rtl          7 of 7 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 378 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 378 s
   PASS  sdc          23 of 23 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  macros       19 of 19 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tuberose_scr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==========
Figure                        Value
============================  ==========
Setup slack, worst (ps)       +28.2
Hold slack, worst (ps)        +6.7
Static IR drop (%)            1.52
Cells at synthesis            16,451
Cell area (um2)               5,187.6
Die area (um2)                87,571
Signal wire length (um)       1,149,000
Power, sustained write (mW)   163.4
Mutants caught                28 of 30, 20 of 20 in control
============================  ==========

The power counts each tile at the 10.16 mW of its own run, and each memory
at its Liberty power with the specification's figure for its access rate
added on top (37.0 mW more than the specification's rule, record Power), so
it and the IR drop are estimates. The survivors 10 and 14 are argued unreachable from the
ports in the README. The bound of 1.8% for the top's IR drop is its share of
the specification's 3% at 1.25 times the write power, with 0.6% for the
tile, whose own run gave 0.18%.

Rebuild from a clean checkout
=============================

``make signoff`` ran in a clean clone. Its build part (both levels to GDS
and views, about 7 minutes) ran on commit 8d11499, and the rest on commit
d5f803f, which changes only records and documents. The routed top netlist
was byte for byte the one of the runs above. Both sign-off runs gave SIGNOFF
PASS again (tile 439 s, top 1,421 s), and the own checks failed as listed in
signoff/pending and nowhere else:

.. code-block:: text

   signoff-tile passed in 439 s
   signoff-top passed in 1421 s
   scan-shift-tile passed
   scan-shift-top passed
   flat-timing failed
   clock-skew failed
   shares passed
   tile-utilization passed
   bump-sources passed
   sram-enables passed
   reset-four-state passed
   power-ratios passed
   own checks failed: flat-timing clock-skew

The route check of the zones (``make route-check-top``) and the floorplan
check of the placed top are not part of ``make signoff``; their misses are
listed in signoff/pending from runs on commit dda8745.
