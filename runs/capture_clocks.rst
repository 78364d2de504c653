===========================
Capture between the clocks
===========================

Cause
=====

The top's constraints cut hold between ``clk`` and ``hclk`` in both
directions, with the reason that the clocks are asynchronous. That holds in
function mode. The capture constraints source the same file and create both
clocks with the shift period of 10 ns and one waveform, so in capture the
two clocks form one synchronous pair, and the cut alone kept the timer from
checking hold between them. Both the sign-off's capture mode and the own
check ``capture-timing`` read the cut.

``flow/checks/clock_crossing.tcl`` (``make metal-check-clock-crossing`` and
``make spare-check-clock-crossing``) times the paths between the clocks flat
over both levels, first under a mode's constraints and then with the two
cuts taken out, which is what the timer would check if both clocks pulsed at
one edge. On release 1.4's routed top, the path from the acknowledge
register into the first stage of its synchronizer reads as follows at FF
with the cuts taken out::

   0.0    0.0   clock hclk (rise edge)
  85.0   85.0   clock network delay (propagated)
   0.0   85.0 ^ u_ahb_regs.snap_ack$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
  34.7  119.7 ^ u_ahb_regs.snap_ack$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
   7.1  126.8 v _20764_/Y (INVx1_ASAP7_75t_R)
   0.1  126.8 v u_snapshot.u_ack_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        126.8   data arrival time
   0.0    0.0   clock clk (rise edge)
 301.1  301.1   clock network delay (propagated)
  10.0  311.1   clock uncertainty
   5.6  316.6   library hold time
       -189.8   slack (VIOLATED)

``hclk`` reaches its registers about 200 ps (FF) to 300 ps (SS) before
``clk`` reaches its own, so every path from ``hclk`` into ``clk`` misses
hold at a common edge. The other direction passes with that gap in hand.

Fix
===

Meeting hold at a common edge would take about 300 ps of delay on each of
the 28 paths, an ECO of the routed top. Instead, a capture cycle must pulse
``clk`` or ``hclk``, never both, which the integration notes now give under
Test beside the other rules for patterns. Under that rule neither clock
takes a value at the edge at which the other launched it, so the cut stands
in capture with that reason, and setup between the clocks keeps its bound
of 1 ns. The cut stays one pair in the shared constraints, with the reason
for each mode beside it. In shift the report found every endpoint between
the clocks to be the data input of a scan flop whose ``SE`` is 1 by case
analysis (28 ``hclk`` to ``clk`` and 37 ``clk`` to ``hclk`` in release 1.4,
36 in release 1.3), so no register takes those inputs while the chains
shift.

A first form (commit ``15dc588``) put one pair of cuts in each mode's file.
The sign-off's timing group on release 1.4 passed with it, but counted 14
exceptions against the 10 recorded in runs/signoff.csv, beyond the record
check's 2%, so commit ``6da045c`` went back to one pair.
Neither form changes the commands of function mode or their order, so the
layouts are built again unchanged.

Before and after
================

Release 1.4's routed top, flat over both levels, from the acknowledge
register into the first stage of its synchronizer, and over all paths from
``hclk`` into ``clk``:

===================================  ==============  ==============  ==========
Constraints                          Hold, SS        Hold, FF        Setup, SS
===================================  ==============  ==============  ==========
commit ``4c390e1``, cut as           not timed       not timed       +861.6 ps
asynchronous
the cuts taken out (both clocks at   -288.8 ps       -189.8 ps       +861.6 ps
one edge)
all 28 ``hclk`` to ``clk`` paths,    -302.4 ps       -199.7 ps       +803.5 ps
cuts taken out
commit ``6da045c``, cut by the       not timed, by   not timed, by   +861.6 ps
capture rule                         the rule        the rule
===================================  ==============  ==============  ==========

The figures of the first three rows are those of both forms of the fix and
of release 1.3 alike (release 1.3: -289.6 and -190.3 ps on the named path).
The ``clk`` to ``hclk`` paths would pass at a common edge by 343.2 ps at SS
and 197.3 ps at FF.

Runs
====

Run R-6da045c: a clean checkout of commit ``6da045c`` went through ``make
signoff`` in one invocation (5,197 s), which rebuilt releases 1.1 to 1.4.
It gave SIGNOFF PASS with ``--release`` for the spare tile (29 passed) and
release 1.4's top (31 passed, the record check included), and all 13 own
checks of release 1.4 passed. The top's figures equal run R-bda7bc5's:
setup +7.7 ps and hold +13.2 ps, 10 exceptions over 396 endpoints. The
same build then went through ``make handoff`` with the hand-over notes of
commit ``a707609`` (170 s): the GDS check found 54 of 54 layers equal, and
the 90 figures of the standalone constraints, capture included, equal the
working constraints'. The handed-over capture files carry the cut with its
reasons.

=================================  ==============  ==============
Capture, release 1.4's top         Run R-bda7bc5   Run R-6da045c
=================================  ==============  ==============
sign-off setup, SS                 +665.3 ps       +665.3 ps
sign-off hold, FF                  +13.2 ps        +13.2 ps
own check, flat setup, SS          +655.6 ps       +655.6 ps
own check, flat hold, FF           +9.4 ps         +9.4 ps
=================================  ==============  ==============

On the same build, ``make signoff-earlier`` then gave SIGNOFF PASS for the
tile and top of release 1.1 (28 and 30 passed), release 1.2's top (31
passed) and release 1.3's top (31 passed), each with its record check, and
release 1.3's capture figures equal those of run R-c19f961: sign-off
capture setup +794.2 ps at SS and hold +13.2 ps at FF, and the own check
``capture-timing`` +791.5 ps and +9.4 ps. Every own check of releases 1.1
to 1.3 passed but one, release 1.3's listed miss ``spare-clock-change``
(3.138 ps at SS against 2 ps, as in run R-c19f961), so ``make
signoff-earlier`` ended with an error after 8,744 s. ``make
handoff-earlier`` then wrote releases 1.1 to 1.3 (425 s): every GDS check
and standalone constraint check passed, release 1.3's top with 90 equal
figures, capture included, and its capture files carry the cut with its
reasons.
``make spare-check-clock-crossing`` gave the release 1.3 figures above. runs/capture_clocks_signoff.txt holds
the verdict lines, the capture items and the crossing report of the run.

Not run or not checked: no test patterns were generated, so no pattern was
seen to keep the rule, and nothing in the block enforces it. The capture
timing of releases 1.1 and 1.2 was not run again.
